# Shift-mode hold repair on global-route parasitics, the second session of the global-route stage

# The repair stage mends shift-mode hold on placement estimates with 10 ps of margin. In run 009 that read
# +10.0 ps at FF there and +0.7 ps on the routed design, on the observation FIFO word into the capture entry
# register, whose two ends sit on the obs_clk and core_clk trees and both run on scan_clk in shift mode. The
# trees' difference moves once their wires are routed and once the global-route stage rebalances them, so
# shift hold is repaired again here, on the rebalanced trees and the global-route parasitics.

source flow/openroad.tcl
source flow/hold_guard.tcl
source flow/report.tcl
source flow/timing_report.tcl
load_libraries $corners_all
read_db $build_dir/7_groute_func.odb
set ::clock_tree_built 1
read_sdc_deferred constraints/shift.sdc
set_flow_parasitics
set_dont_use $dont_use_cells

# Time the global routes saved with the database
if {![grt::have_routes]} {
  error "groute_shift_hold: 7_groute_func.odb holds no global route"
}
set layer_adjustments {M2 0.6 M3 0.45 M4 0.3 M5 0.15 M6 0.15 M7 0.1}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-M6
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -global_routing

# Free scan_en
# With scan_en held at 1 the timer passes no clock edge through a clock gate, so shift repair would leave out
# the gated registers and the SRAM pins, which sign-off times. Freed, the gates pass scan_clk. The port
# budgets are set before, with scan_en held as the constraints hold it, as the hold-margin check and sign-off
# set them.
set_port_budgets
unset_case_analysis [get_ports scan_en]
report_corner_slacks $report_dir/7_groute_shift_before.txt $corners_all

# Add hold margin where shift crosses between the functional trees
# In shift the crossings' capture registers take scan_clk through one tree and their data from a register on
# another, and the two trees' difference moves once their wires are routed. The observation FIFO word into
# the capture entry register lost 9.3 ps from global route to the routed design in run 009 (+10.0 to
# +0.7 ps at FF) and 10.2 ps in run 018 (u_obs_capture/storage[293] into u_capture/entry[33], +13.0 to +2.8
# ps), against the 5 ps hold margin of the plan. The repair below therefore runs twice. The first run times
# the crossings' capture registers (the entry registers, the coefficient output registers and the first
# stages of the Gray pointer synchronizers) with 10 ps more hold uncertainty on their clock pins, with their
# SI pins left out, since a chain hop between two such registers stays on one tree. The second run times
# every endpoint with the mode's own 10 ps (shift_hold_uncertainty_ps), SI pins included, as the
# constraints and sign-off do, and the stage's report is read so.
set shift_crossing_captures {u_capture/entry* u_coef/coef_data* u_coef/coef_index* */u_*_sync/first_stage*}
set shift_crossing_extra_hold_ps 10
set shift_hold_uncertainty_ps 10.0
set crossing_pins {}
set crossing_scan_pins {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  foreach pattern $shift_crossing_captures {
    if {[string match $pattern $name]} {
      lappend crossing_pins {*}[get_pins -of_objects $cell -filter "is_clock==1"]
      lappend crossing_scan_pins {*}[get_pins -of_objects $cell -filter "lib_pin_name==SI"]
      break
    }
  }
}
if {![llength $crossing_pins] || ![llength $crossing_scan_pins]} {
  error "groute_shift_hold: no clock or SI pin of the crossings' capture registers was found"
}
puts "groute_shift_hold: [llength $crossing_pins] crossing capture registers get $shift_crossing_extra_hold_ps ps more hold uncertainty in the first repair"

# Repair hold at every corner
# The margin matches the functional repair's at this stage less the 4 ps that run 009 lost from global
# route to the routed design at FF.
set shift_hold_margin_ps 12
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
global_route -start_incremental
proc shift_hold_repair {} {
  global shift_hold_margin_ps
  hold_guard 1
  if {[catch {repair_timing -hold -hold_margin $shift_hold_margin_ps -max_buffer_percent 5 -max_utilization 85 -verbose} message]} {
    # Only the buffer ceiling (RSZ-0060) may end the repair early
    if {![string match *RSZ-0060* $message]} {
      error "groute_shift_hold: hold repair failed: $message"
    }
    puts "groute_shift_hold: hold repair stopped: $message"
  }
  hold_guard 0
}
set_clock_uncertainty -hold [expr {$shift_hold_uncertainty_ps + $shift_crossing_extra_hold_ps}] $crossing_pins
set_false_path -hold -to $crossing_scan_pins
shift_hold_repair
set cells_first [llength [$block getInsts]]
puts "groute_shift_hold: [expr {$cells_first - $cells_before}] cells added with the crossings' extra uncertainty"
unset_path_exceptions -hold -to $crossing_scan_pins
set_clock_uncertainty -hold $shift_hold_uncertainty_ps $crossing_pins
shift_hold_repair
puts "groute_shift_hold: [expr {[llength [$block getInsts]] - $cells_first}] cells added with the mode's uncertainty"
puts "groute_shift_hold: [expr {[llength [$block getInsts]] - $cells_before}] cells added with a margin of $shift_hold_margin_ps ps"
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_groute_congestion_shift.rpt
estimate_parasitics -global_routing

# Report and save the stage
report_corner_slacks $report_dir/7_groute_shift.txt $corners_all
write_db $build_dir/7_groute.odb.tmp
file rename -force $build_dir/7_groute.odb.tmp $build_dir/7_groute.odb
