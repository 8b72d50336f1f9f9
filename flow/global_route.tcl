# Global route stage

source flow/openroad.tcl
source flow/hold_guard.tcl
source flow/report.tcl
source flow/clock_report.tcl
source flow/timing_report.tcl
source flow/zircon_dpd/clock.tcl
load_libraries $corners_all
read_db $build_dir/6_repair.odb
set ::clock_tree_built 1
read_sdc_deferred constraints/func.sdc
set_flow_parasitics
set_dont_use $dont_use_cells

# Free the scan enable, as in the repair stage
unset_case_analysis [get_ports scan_en]

# Buffer the test mode net
# test_mode reaches every clock mux and reset synchronizer bypass, and repair leaves a net under case analysis
# alone, which left slews up to 680 ps on it. The case analysis is lifted while repair buffers it. Until run
# 008 this repair ran before any estimate (EST-0027, wire load models) and found nothing.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports test_mode]
detailed_placement
estimate_parasitics -placement

# Routing layers
# The clock layer range reaches only the tree's upper nets. Leaf nets route on M2 to M4 like signal nets
# (runs/run008_clock_skew_study.rst), and the rebalance below measures them as routed here.
set clock_route_layers M5-M6
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_route_layers

# Reserve the lower layers for pin access
# With 0.25 on every layer, M2 and M3 took 39% and 37% of their tracks and M7 0.4%, and the detailed
# router left 20,448 violations after its first pass, most of them end-of-line and short markers on M2
# and M3. Larger adjustments there move the long wires up to M4 to M7.
set layer_adjustments {M2 0.6 M3 0.45 M4 0.3 M5 0.15 M6 0.15 M7 0.1}
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Give the clock nets double spacing
# The width tables of M5 and M6 allow no double width, so the rule widens only the spacing.
create_ndr -name clock_double_spacing -spacing {M5 0.048 M6 0.064}
assign_ndr -ndr clock_double_spacing -all_clocks

# Route with the clock nets first
# In resistance-aware mode the router takes the clock nets ahead of the signal nets. On trial 013b's repair
# database the register tree's root net then took 139.7 um, as in a route of the clock nets alone (141.9 um),
# against 188.1 um in the plain route, and the worst setup slack read -26.1 ps against -124.2 ps.
pin_access
global_route -resistance_aware -congestion_report_file $report_dir/7_groute_congestion.rpt -verbose
estimate_parasitics -global_routing

# Set the port budgets on the first global route's parasitics, against the registers nearest the mean then
set_port_budgets
report_stage 7_groute_first
report_clock_trees $report_dir/7_groute_clock_first.txt $clock_trees $corners_all
report_sram_leads $report_dir/7_groute_sram_first.txt $sram_lead_corner

# Rebalance the clock trees on the routed estimate
source flow/rebalance.tcl
report_clock_trees $report_dir/7_groute_clock.txt $clock_trees $corners_all
report_sram_leads $report_dir/7_groute_sram.txt $sram_lead_corner

# Repair with the routed wires
# Run 008 left 29 slew misses here, nearly all on the test_mode net, since its case analysis kept repair off it;
# on the extracted routed wires they read up to 467 ps against 320. The case analysis is lifted again and
# the slews are repaired to 20% under their limit.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports test_mode]
# Setup is repaired to the routed goal plus what detailed route takes. Runs 012 and 013 ended this stage near
# +0.5 ps, and detailed route then took 9.5 ps off the worst endpoint (run 012), which left the routed margin
# to the ECO. The routed goal is release 1.0's +15.4 ps.
set setup_margin_ps 25
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_utilization 85
# Hold is repaired with 16 ps of margin. The plan keeps 5 ps of hold slack at every corner for the chip's
# flat timing. Run 009 repaired here with 12 ps, read 8.5 ps at FF after the stage and 4.1 ps on the routed
# design (a core_clk to axi_clk register pair). Mending that on the routed design re-runs the detailed router
# over the whole block. The nets of full and half adders are held during the repair (flow/hold_guard.tcl).
# Hold buffers may not take setup under the stage's setup margin: without that limit, trial 015b's hold
# repair (4,649 buffers) took setup at SS from +25.5 to +12.8 ps.
set hold_margin_ps 16

# Leave the scan inputs to the shift session
# A scan flop's SI hold does not depend on scan_en, so this session's 16 ps margin repaired the chains too:
# 3,950 of trial 015's 7,646 hold cells at global route, 288.0 um2, were on scan shift paths. Left to the
# shift session's 12 ps (trial 017), the scan paths took 42.0 um2, and func timing of every SI pin read
# +12.0 ps at FF afterwards, the shift session's margin.
set_false_path -hold -to [get_pins -hierarchical */SI]
hold_guard 1
if {[catch {repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $setup_margin_ps -max_buffer_percent 15 -max_utilization 85} message]} {
  # Only the buffer ceiling (RSZ-0060) may end the repair early
  if {![string match *RSZ-0060* $message]} {
    error "groute: hold repair failed: $message"
  }
  puts "groute: hold repair stopped: $message"
}
hold_guard 0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_groute_congestion_repair.rpt
estimate_parasitics -global_routing

# Report and save the functional repair
# The shift-mode hold repair (flow/groute_shift_hold.tcl) reads this database in a session of its own and
# writes 7_groute.odb.
report_stage 7_groute_func
report_corner_slacks $report_dir/7_groute_corners.txt $corners_all
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $report_dir/7_groute_paths.txt
write_db $build_dir/7_groute_func.odb.tmp
file rename -force $build_dir/7_groute_func.odb.tmp $build_dir/7_groute_func.odb
