# Routing session of the timing ECO
#
# flow/eco.tcl repairs the routed design and saves it unrouted where it changed (9_eco_unrouted.odb). This
# session routes it. In run 018 the router stopped seven minutes into its first pass with DRT-1231, a pin
# without access point, on the SE pin of a flop whose net the ECO had not touched: a kept wire ended at a pin
# that had lost its access point beside the changed cells. A second attempt in the same session passed that
# pin but left 24 violations after more than 60 passes. So each attempt is a session of its own: when the
# router stops on such pins, this session adds their nets to eco_strip_nets.txt and ends without a database,
# and the next session takes the wires off every net listed there and routes again. The Makefile runs up to
# four sessions.

source flow/openroad.tcl
source flow/report.tcl
source flow/timing_report.tcl
load_libraries $corners_all
read_db $build_dir/9_eco_unrouted.odb
set ::clock_tree_built 1
read_sdc_deferred constraints/func.sdc
set_flow_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Take the wires off the nets that earlier attempts named
set strip_file $build_dir/eco_strip_nets.txt
set stripped {}
if {[file exists $strip_file]} {
  set channel [open $strip_file]
  set stripped [lsort -unique [split [string trim [read $channel]] "\n"]]
  close $channel
}
foreach name $stripped {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: $strip_file names net $name, which the design does not hold"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_route: [llength $stripped] nets stripped after earlier router stops"

# Route
if {[file exists $build_dir/eco_route_needed] || [llength $stripped] > 0} {
  # The router walks the whole design even for a few nets (run 006: 5 minutes for a tenth of its first pass on
  # 6 threads), so it takes the 14 threads of the routing stage, fixed for the same reason.
  set_thread_count 14
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-M6
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report_dir/9_eco_drc.rpt -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {![llength $pins]} {
      error "eco_route: detailed route failed: $message"
    }
    set channel [open $strip_file a]
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]] eq "NULL"} {
        error "eco_route: the router names pin $pin, which the design does not hold"
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        error "eco_route: the router names pin $pin, which has no signal net"
      }
      if {[$net getName] in $stripped} {
        error "eco_route: the router stops again on $pin, whose net [$net getName] was stripped already"
      }
      puts $channel [$net getName]
      puts "eco_route: attempt stopped on $pin without access point; its net [$net getName] is stripped in the next attempt"
    }
    close $channel
    exit
  }
  puts "eco_route: [detailed_route_num_drvs] violations after detailed routing"
}

# Check that every net keeps its wire
set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open_nets
    puts "eco_route: [$net getName] has no wire"
  }
}
if {$open_nets > 0} {
  error "eco_route: $open_nets nets have no wire"
}

# Save the stage
write_db $build_dir/9_eco.odb.tmp
file rename -force $build_dir/9_eco.odb.tmp $build_dir/9_eco.odb

# Report the mended design
source flow/eco_floors.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_after.spef
foreach corner $corners_all {
  read_spef -corner $corner $build_dir/eco_after.spef
}
set_port_budgets
unset_case_analysis [get_ports scan_en]
report_stage 9_eco
report_corner_slacks $report_dir/9_eco_after.txt $corners_all
puts "eco: [failing_endpoints] endpoints over all corners have setup under $setup_floor_ps ps or hold under $hold_floor_ps ps after the ECO"
