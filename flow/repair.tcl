# Post-tree repair stage

source flow/openroad.tcl
source flow/hold_guard.tcl
source flow/report.tcl
source flow/clock_report.tcl
source flow/timing_report.tcl
source flow/zircon_dpd/clock.tcl
load_libraries $corners_all
read_db $build_dir/$::env(REPAIR_FROM).odb

# Time with the built tree
# The port budgets follow the mean arrival of the built tree, so the constraints are read with the flag set,
# and the budgets are set once the placement parasitics are estimated.
set ::clock_tree_built 1
read_sdc_deferred constraints/func.sdc
source flow/spares.tcl
set_flow_parasitics
set_dont_use $dont_use_cells
estimate_parasitics -placement
set_port_budgets

# Free the scan enable
# Functional mode holds scan_en low, which leaves every shift path untimed. Freeing it here lets hold repair
# see the chains on their functional trees, while the sign-off modes keep their case analysis.
unset_case_analysis [get_ports scan_en]
report_stage 6_repair_before

# Repair slew, capacitance and fanout
# test_mode reaches every clock mux and reset synchronizer bypass, and repair leaves a net under case analysis
# alone (run 008 signed off with slews up to 467 ps on it). Its case analysis is lifted while repair buffers it.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

# Repair setup at the slow corner
# Global route has to end near +25 ps, and its own repair starts from what this stage leaves. A margin of
# 20 ps keeps most of that work on placement estimates, where it costs no rerouting.
set setup_margin_ps 20
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_utilization 80 -verbose
estimate_parasitics -placement

# Repair hold at every corner
# The 10 ps margin covers the difference between placement estimates and extracted wires. Most misses are
# scan paths between neighbouring flops of different branches, each needing one or two small buffers, so
# the ceiling is set by count at 15% of the instances, about 3% of the cell area. Reaching it (RSZ-0060)
# leaves the rest for the routed repair instead of stopping the stage.
set hold_margin_ps 10
set hold_buffer_percent 15
hold_guard 1
if {[catch {repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent -max_utilization 80 -verbose} message]} {
  # Only the buffer ceiling (RSZ-0060) may end the repair early
  if {![string match *RSZ-0060* $message]} {
    error "repair: hold repair failed: $message"
  }
  puts "repair: hold repair stopped: $message"
}
hold_guard 0
estimate_parasitics -placement

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Save the functional repair
# The shift-mode hold repair (flow/shift_hold.tcl) reads this database in a session of its own and writes
# 6_repair.odb.
write_db $build_dir/6_repair_func.odb.tmp
file rename -force $build_dir/6_repair_func.odb.tmp $build_dir/6_repair_func.odb

# Report the stage
report_stage 6_repair_func
report_corner_slacks $report_dir/6_repair_corners.txt $corners_all
report_clock_trees $report_dir/6_repair_clock.txt $clock_trees $corners_all
report_sram_leads $report_dir/6_repair_sram.txt $sram_lead_corner
# The hold-repair report by path class is written on the routed design only (make check_hold_repair): its
# estimate here took 17 minutes in run 008.
