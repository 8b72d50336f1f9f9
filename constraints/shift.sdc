# Zircon-DPD scan shift mode

# Clock
# Every tree carries scan_clk through its clock_mux in this mode.
create_clock -name scan_clk -period 10000.00 [get_ports scan_clk]
set_clock_uncertainty -setup 300.00 [get_clocks scan_clk]
set_clock_uncertainty -hold 10.00 [get_clocks scan_clk]

# Test inputs
# Shift mode holds the clock muxes on scan_clk and every scan flop on its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Scan ports, 20% of the scan_clk period from the mean clock arrival
# As in func, an input may change and an output may be strobed right at the clock edge, so every port's
# minimum delay is 0 and its hold check can fail.
# The register nearest the mean is chosen when the budgets are set: a flow session after the tree defers them
# (::port_budgets_deferred) until its parasitics are estimated or read, as in the functional constraints.
source /opt/signoff/sdc.tcl
proc ::apply_port_budgets {} {
  set scan_clock [at_mean_arrival scan_clk]
  set_input_delay {*}$scan_clock -max 2000 [get_ports scan_in*]
  set_input_delay {*}$scan_clock -min 0 [get_ports scan_in*]
  set_output_delay {*}$scan_clock -max 2000 [get_ports scan_out*]
  set_output_delay {*}$scan_clock -min 0 [get_ports scan_out*]

  # Functional ports
  # Every register shifts on scan_clk in this mode, so the tester drives and strobes these ports on it too.
  set functional_inputs [get_ports {obs_data* obs_valid obs_marker coef_ready s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
  set functional_outputs [get_ports {coef_valid coef_index* coef_data* s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid irq}]
  set_input_delay {*}$scan_clock -max 2000 $functional_inputs
  set_input_delay {*}$scan_clock -min 0 $functional_inputs
  set_output_delay {*}$scan_clock -max 2000 $functional_outputs
  set_output_delay {*}$scan_clock -min 0 $functional_outputs
}
if {![info exists ::port_budgets_deferred] || !$::port_budgets_deferred} {
  apply_port_budgets
}

# Reset inputs
# The resets stay asynchronous in this mode and reach the logic through the synchronizers' bypass, so they keep
# the functional bound of one core_clk period from the pin and no removal check.
set reset_inputs [get_ports {core_rst_n axi_rst_n obs_rst_n tx_rst_n}]
set_max_delay 888.89 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
