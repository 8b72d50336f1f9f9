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

# Repair hold at every corner
# The margin matches the functional repair's at this stage less the 4 ps that run 009 lost from global
# route to the routed design at FF.
set shift_hold_margin_ps 12
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
global_route -start_incremental
hold_guard 1
if {[catch {repair_timing -hold -hold_margin $shift_hold_margin_ps -max_buffer_percent 5 -max_utilization 85 -verbose} message]} {
  # Only the buffer ceiling (RSZ-0060) may end the repair early
  if {![string match *RSZ-0060* $message]} {
    error "groute_shift_hold: hold repair failed: $message"
  }
  puts "groute_shift_hold: hold repair stopped: $message"
}
hold_guard 0
puts "groute_shift_hold: [expr {[llength [$block getInsts]] - $cells_before}] cells added with a margin of $shift_hold_margin_ps ps"
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_groute_congestion_shift.rpt
estimate_parasitics -global_routing

# Report and save the stage
report_corner_slacks $report_dir/7_groute_shift.txt $corners_all
write_db $build_dir/7_groute.odb.tmp
file rename -force $build_dir/7_groute.odb.tmp $build_dir/7_groute.odb
