# Zircon-DPD clock tree settings

# Tree cells
# SLVT buffers keep the insertion delay within 350 ps at SS, where LVT buffers gave about 410 ps at the latest
# sink. The root takes the strongest buffer, since each mux drives a whole tree.
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL

# Sink clusters
set clock_sink_cluster_size 20
set clock_sink_cluster_diameter 50

# Functional clocks, each a tree of its own behind its clock_mux
set clock_trees {core_clk axi_clk obs_clk tx_clk}

# Clock muxes and gates
# The wrappers instantiate LVT cells, and the tree stage swaps them for their SLVT twins with the same footprint.
set clock_cell_pattern {^(ICGx[0-9]+|AO22x2)_ASAP7_75t_L$}
set clock_cell_flavour SL

# Gated branches
# A gate's registers are moved in steps of one tree level or one buffer when their mean arrival at SS is
# further than this from the mean of the ungated registers of the same clock. A buffer ahead of a gate adds
# about 15 ps at SS, so 6 ps keeps each branch within about half a step.
set gate_balance_tolerance_ps 6.0

# Clock gate copies
# A gate with more registers than this is split into copies, each for a compact group of its registers.
set gate_clone_max_sinks 140

# SRAM clock lead
# Each SRAM gate is taken off the tree before it is built and then tapped where the SRAM clock pin leads the
# wrapper's input registers at FF. The lead is made of buffer stages and grows about 1.6 times at SS, where it
# counts against the 80 ps skew. A 30 ps aim put the SRAM pins 50 ps ahead of their registers at SS and gave
# core_clk 103 ps of skew (run 006); 12 ps gave 88.5 ps (run 007, trial C). Hold repair covers the SRAM inputs.
set sram_lead_corner ff
set sram_lead_ps 12.0

# Register clock balance
# The axi_clk tree is much shallower than the core_clk tree, so a buffer chain at its root makes up the
# difference of the mean arrivals.
set balance_reference core_clk
set balance_clock axi_clk
set balance_buffer BUFx2_ASAP7_75t_SL
set balance_tolerance_ps 20.0
