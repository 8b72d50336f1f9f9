# Shift-mode hold repair, the second session of the repair stage

# The functional constraints leave the synchronizers' first stages untimed, since every crossing into them is
# asynchronous there. In shift mode every tree carries scan_clk, so the same crossings become hold paths
# between trees whose arrivals differ by up to 200 ps. Run 008 signed off with shift-mode hold misses of
# 108.7 ps at SS (8 endpoints), 86.8 ps at TT (20) and 78.1 ps at FF (138), all on synchronizer first stages.
# The repair runs in a session that reads only the shift constraints, ahead of global route, so that the
# router places the delay cells with the rest.

source flow/openroad.tcl
source flow/hold_guard.tcl
source flow/timing_report.tcl
load_libraries $corners_all
read_db $build_dir/6_repair_func.odb
set ::clock_tree_built 1
read_sdc_deferred constraints/shift.sdc

# Free scan_en
# With scan_en held at 1 the timer passes no clock edge through a clock gate, so shift repair would leave out
# the gated registers and the SRAM pins, which sign-off times. Freed, the gates pass scan_clk. The port
# budgets are set before, with scan_en held as the constraints hold it, as the hold-margin check and sign-off
# set them.
set_flow_parasitics
set_dont_use $dont_use_cells
estimate_parasitics -placement
set_port_budgets
unset_case_analysis [get_ports scan_en]
report_corner_slacks $report_dir/6_repair_shift_before.txt $corners_all

# Repair hold at every corner
# On run 008's repair database the placement estimate read these misses 9 to 11 ps worse than sign-off did
# on the routed design (-119.7 against -108.7 ps at SS, -87.1 against -78.1 at FF), so a 10 ps margin leaves
# about 20 ps on the routed wires. A 20 ps margin there inserted 3,181 buffers (+1.2% of area), nearly all on
# chain paths that the functional repair had left between 10 and 20 ps.
set shift_hold_margin_ps 10
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
hold_guard 1
if {[catch {repair_timing -hold -hold_margin $shift_hold_margin_ps -max_buffer_percent 5 -max_utilization 80 -verbose} message]} {
  # Only the buffer ceiling (RSZ-0060) may end the repair early
  if {![string match *RSZ-0060* $message]} {
    error "shift_hold: hold repair failed: $message"
  }
  puts "shift_hold: hold repair stopped: $message"
}
hold_guard 0
puts "shift_hold: [expr {[llength [$block getInsts]] - $cells_before}] cells added with a margin of $shift_hold_margin_ps ps"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Save the stage
write_db $build_dir/6_repair.odb.tmp
file rename -force $build_dir/6_repair.odb.tmp $build_dir/6_repair.odb

# Report the stage in shift mode
report_corner_slacks $report_dir/6_repair_shift.txt $corners_all
