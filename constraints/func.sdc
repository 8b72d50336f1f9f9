# Zircon-DPD functional mode

# Clocks
create_clock -name core_clk -period 888.89 [get_ports core_clk]
create_clock -name axi_clk -period 1777.78 [get_ports axi_clk]
create_clock -name obs_clk -period 2000.00 [get_ports obs_clk]
create_clock -name tx_clk -period 1333.33 [get_ports tx_clk]

# Uncertainty, 3% of each period for setup
set_clock_uncertainty -setup 26.67 [get_clocks core_clk]
set_clock_uncertainty -setup 53.33 [get_clocks axi_clk]
set_clock_uncertainty -setup 60.00 [get_clocks obs_clk]
set_clock_uncertainty -setup 40.00 [get_clocks tx_clk]
set_clock_uncertainty -hold 10.00 [get_clocks {core_clk axi_clk obs_clk tx_clk}]

# Core and register clocks
# The two clocks enter on separate pins and are timed on coincident edges, so the 15 ps pin-to-pin skew that the
# chip holds is added to the uncertainty in both directions.
set_clock_uncertainty -setup 68.33 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 41.67 -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 25.00 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 25.00 -from [get_clocks axi_clk] -to [get_clocks core_clk]

# Test inputs
# Functional mode holds the clock muxes on the functional clocks and the scan flops on their data inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10%, since their only view is typical
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 15 [get_ports {coef_valid coef_index* coef_data*}]

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Port budgets from the mean clock arrival at the registers
# Each budget is set against the register whose clock arrival is nearest the mean, and that register is chosen
# once, when the budget is set, on the parasitics that the session holds then. A flow session after the tree
# sets ::port_budgets_deferred, reads this file, estimates or reads its parasitics and then calls
# apply_port_budgets. Read before any parasitics, the choice fell on a register 26 ps later than the mean at FF
# in trial 015's shift session, whose repair then passed scan_in hold paths that read -14.9 ps once routed.
source /opt/signoff/sdc.tcl
proc ::apply_port_budgets {} {

  # Observation input
  set obs_clock [at_mean_arrival obs_clk]
  set obs_inputs [get_ports {obs_data* obs_valid obs_marker}]
  set_input_delay {*}$obs_clock -max 800 $obs_inputs
  set_input_delay {*}$obs_clock -min 0 $obs_inputs

  # Coefficient port
  set tx_clock [at_mean_arrival tx_clk]
  set_input_delay {*}$tx_clock -max 667 [get_ports coef_ready]
  set_input_delay {*}$tx_clock -min 0 [get_ports coef_ready]
  set coef_outputs [get_ports {coef_valid coef_index* coef_data*}]
  set_output_delay {*}$tx_clock -max 667 $coef_outputs
  set_output_delay {*}$tx_clock -min 0 $coef_outputs

  # Register port and interrupt
  set axi_clock [at_mean_arrival axi_clk]
  set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
  set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid irq}]
  set_input_delay {*}$axi_clock -max 800 $axi_inputs
  set_input_delay {*}$axi_clock -min 0 $axi_inputs
  set_output_delay {*}$axi_clock -max 800 $axi_outputs
  set_output_delay {*}$axi_clock -min 0 $axi_outputs
}
if {![info exists ::port_budgets_deferred] || !$::port_budgets_deferred} {
  apply_port_budgets
}

# Reset inputs
# Each reset is asynchronous and enters only reset synchronizers, so it is bounded by one core_clk period from the
# pin instead of an input delay. Release is retimed by the synchronizer, so the removal check is dropped.
set reset_inputs [get_ports {core_rst_n axi_rst_n obs_rst_n tx_rst_n}]
set_max_delay 888.89 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Scan ports
# The chains are idle in this mode, so the scan ports carry no functional data. They keep a bound of one core_clk
# period from and to the pins, and no hold check.
set_max_delay 888.89 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 888.89 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]

# Observation FIFO crossings
# Only Gray pointers into bit_sync and FIFO words that those pointers qualify cross between obs_clk and core_clk,
# so each path is bounded by one core_clk period and needs no hold check.
set_max_delay 888.89 -ignore_clock_latency -from [get_clocks obs_clk] -to [get_clocks core_clk]
set_max_delay 888.89 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks obs_clk]
set_false_path -hold -from [get_clocks obs_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks obs_clk]

# Coefficient FIFO crossings
# The same scheme holds between core_clk and tx_clk, bounded by one core_clk period without a hold check.
set_max_delay 888.89 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_max_delay 888.89 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
