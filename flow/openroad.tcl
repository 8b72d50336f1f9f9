# OpenROAD session setup

source flow/setup.tcl
set_thread_count $threads

# Read the technology, cells and macros, with Liberty for each corner.
proc load_libraries {corners} {
  global lef_files vt_list platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner $vt_list] {
      read_liberty -corner $corner $lib
    }
  }
  foreach lef $lef_files {
    read_lef $lef
  }
}

# Set layer and wire parasitics, with clock wires estimated on their own layer.
proc set_flow_parasitics {} {
  global platform_dir clock_wire_layer
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
}

# Read a mode's constraints with its port budgets held back
# Each port budget is set against the register whose clock arrival is nearest the mean, chosen once, when the
# budget is set. A session after the tree reads its constraints with this, estimates or reads its parasitics,
# and then calls set_port_budgets, so that the choice is made on the session's own wires, as the sign-off
# timer makes it on the extracted ones. In trial 015 the shift session's constraints were read before any
# parasitics: the choice fell on a register 26 ps later than the mean at FF, and the repair passed scan_in
# hold paths that read -14.9 ps once routed.
proc read_sdc_deferred {file} {
  set ::port_budgets_deferred 1
  read_sdc $file
  set ::port_budgets_deferred 0
  set ::port_budgets_pending 1
}

proc set_port_budgets {} {
  if {![info exists ::port_budgets_pending] || !$::port_budgets_pending} {
    error "set_port_budgets: no constraints were read with read_sdc_deferred"
  }
  array unset ::clock_arrival::chosen
  ::apply_port_budgets
  set ::port_budgets_pending 0
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts "ports: budgets of $clock against $pin"
  }
}
