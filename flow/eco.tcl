# Timing ECO on the routed design

# The ECO runs once in func on the routed database, then in shift on func's result once per corner
# (ECO_MODE, ECO_CORNER). In run 019 the routed design met every floor in func, and sign-off then read shift
# hold at FF at -3.9 ps, from scan_in[7] to the SI pin of u_coef/write_pointer[0], since the last shift
# repair had been at global route.
set eco_mode func
if {[info exists ::env(ECO_MODE)]} {
  set eco_mode $::env(ECO_MODE)
}
if {$eco_mode ni {func shift}} {
  error "eco: ECO_MODE is $eco_mode, not func or shift"
}
set eco_tag 9_eco
if {$eco_mode eq "shift"} {
  set eco_tag 9_eco_shift_$::env(ECO_CORNER)
}

source flow/openroad.tcl
source flow/hold_guard.tcl
source flow/report.tcl
source flow/timing_report.tcl
# Load one corner in shift
# The port budgets take the register nearest the mean clock arrival, and with several corners loaded that
# register is chosen at one corner and kept at the others. In run 019's shift session with three corners it
# was u_capture/words[221], which read the scan_in[7] path at +2.6 ps at FF, where sign-off, with one corner
# per session, chose a lane register and read -3.9 ps. Each shift session therefore loads one corner.
if {$eco_mode eq "shift"} {
  set corners_all [list $::env(ECO_CORNER)]
}
load_libraries $corners_all
if {$eco_mode eq "func"} {
  read_db $build_dir/8_route.odb
} else {
  read_db $build_dir/9_eco_unrouted.odb
}
set ::clock_tree_built 1
read_sdc_deferred constraints/$eco_mode.sdc
set_flow_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Time the routed wires
# flow/extract.tcl wrote the SPEF in a session of its own. The kit has one set of extraction rules, so one
# SPEF serves all three corners.
foreach corner $corners_all {
  read_spef -corner $corner $build_dir/eco_before.spef
}

# Set the port budgets, then free scan_en
# In shift, the budgets are set with scan_en held as the constraints hold it, as sign-off sets them, and
# scan_en is then freed so that the clock gates pass scan_clk to the gated registers and SRAM pins. A net
# that the func session changed has no wire and no SPEF entry, and is timed without parasitics.
set_port_budgets
unset_case_analysis [get_ports scan_en]
report_corner_slacks $report_dir/${eco_tag}_before.txt $corners_all

# Count the endpoints to mend, under the floors of flow/eco_floors.tcl
source flow/eco_floors.tcl
set failing [failing_endpoints]
puts "eco: $failing endpoints over all corners have setup under $setup_floor_ps ps or hold under $hold_floor_ps ps in $eco_mode before the ECO"

# Lock the placed cells
# Only the cells that repair adds or resizes may then move in legalization.
set locked {}
set masters [dict create]
set origins [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set origins [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Repair slew and capacitance on the routed wires
# The sign-off timing of run 006's routed design found 37 pins over the 320 ps slew limit at SS, most of
# them on the test_mode net, which reaches every clock mux and reset synchronizer bypass across the die.
# As at global route, its case analysis is lifted while repair buffers it.
# It is switched off: in run 008 it buffered 10 nets with 20 cells, and routing the 30 touched nets again took
# the detailed router over the whole block at 25 to 33 minutes a pass, with 231 markers left after its first
# pass. It comes back once the ECO route is confined to the touched nets.
set eco_repair_design 0
global_route -start_incremental

# Hold the routed wires aside
# While the incremental global route is open, every timing update routes the changed nets again and takes
# their wires off, the nets of a cell swapped in place to another threshold flavour too (run 009 lost the
# five nets of one such flop). The wires are detached here and put back after repair.
set held_wires [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set wire [$net getWire]
  $wire detach
  dict set held_wires [$net getName] [list $net $wire [llength [$net getITerms]]]
}
puts "eco: [dict size $held_wires] wires held aside"
if {$eco_mode eq "func"} {
  unset_case_analysis [get_ports test_mode]
  if {$eco_repair_design} {
    repair_design -slew_margin 10 -verbose
  }
  puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations with test_mode free"
  report_check_types -max_slew -max_capacitance -violators > $report_dir/9_eco_electrical.txt
  set_case_analysis 0 [get_ports test_mode]
}

# Repair setup to its floor, then hold with a margin for the rerouted wires, keeping the setup floor
if {$failing > 0} {
  repair_timing -setup -setup_margin $setup_floor_ps -repair_tns 100 -max_utilization 85 -verbose
  hold_guard 1
  if {[catch {repair_timing -hold -hold_margin [expr {$hold_floor_ps + 2}] -setup_margin $setup_floor_ps -max_buffer_percent 5 -max_utilization 85 -verbose} message]} {
    puts "eco: hold repair stopped: $message"
  }
  hold_guard 0
}

# Legalize the new and resized cells
foreach inst $locked {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne [dict get $masters $name]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the nets whose pins were added, resized or moved
# A cell swapped to another threshold flavour in place keeps its pin shapes, so its nets keep their wires.
# In run 009 one such swap sent five nets back to the router, whose first pass then walked the whole block.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name]} {
    set master [[$inst getMaster] getName]
    set old_master [dict get $masters $name]
    if {$master eq $old_master} continue
    set same_cell [expr {[regsub {_ASAP7_75t_(L|R|SL)$} $master {}] eq [regsub {_ASAP7_75t_(L|R|SL)$} $old_master {}]}]
    if {$same_cell && [$inst getLocation] eq [dict get $origins $name]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# Put the held wires back
# A net that lost or gained pins, or is gone, does not get its old wire back.
set restored 0
dict for {name held} $held_wires {
  lassign $held net wire pins
  set current [$block findNet $name]
  if {$current eq "NULL" || [dict exists $touched $name] || [llength [$current getITerms]] != $pins} {
    odb::dbWire_destroy $wire
    if {$current ne "NULL"} {
      dict set touched $name $current
    }
    continue
  }
  $wire attach $current
  incr restored
}
puts "eco: $restored wires put back"

# Keep the nets that the func session left for the router
if {$eco_mode eq "shift" && [file exists $build_dir/eco_route_needed]} {
  set channel [open $build_dir/eco_route_needed]
  foreach name [split [string trim [read $channel]] "\n"] {
    set net [$block findNet $name]
    if {$name ne "" && $net ne "NULL"} {
      dict set touched $name $net
    }
  }
  close $channel
}
puts "eco: [dict size $touched] nets to route again after the $eco_mode session"

# Save the repaired design for the routing sessions
# Ending the incremental global route takes the wires off every net that changed while it was open, so with
# only swaps in place it is left open and nothing is routed. The router runs in sessions of its own
# (flow/eco_route.tcl), so that a router stop can be met with a fresh session.
file delete -force $build_dir/eco_route_needed
if {[dict size $touched] > 0} {
  global_route -end_incremental -congestion_report_file $report_dir/${eco_tag}_congestion.rpt
  set marker [open $build_dir/eco_route_needed w]
  puts $marker [join [lsort [dict keys $touched]] "\n"]
  close $marker
}
write_db $build_dir/9_eco_unrouted.odb.tmp
file rename -force $build_dir/9_eco_unrouted.odb.tmp $build_dir/9_eco_unrouted.odb
puts "eco: repaired design saved after the $eco_mode session, [dict size $touched] nets for the router"
