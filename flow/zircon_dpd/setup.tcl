# Zircon-DPD block settings

set design_name zircon_dpd

# Libraries
# LVT comes first, so flops, ties and clock buffers are LVT. SLVT is left to timing repair.
set vt_list {LVT RVT SLVT}
set synth_vt_list {LVT}
set macro_masters {fakeram_256x64 fakeram7_128x64}

# Cells kept from synthesis and repair
# DFFHQx4 has no scan twin, so flops must map to DFFHQNx* for the scan swap.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* ICG*}

# Corners
set corner_setup ss
set corners_place {ss}
set corners_all {ss tt ff}

# Synthesis
set synth_clock_period_ps 888.89
set synth_driver_cell BUFx4_ASAP7_75t_L
set synth_load_ff 3.898
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4
set clock_wire_layer M5

# Placement
set place_density 0.60
set tap_distance 25
set macro_halo 2.0

# Scan
set scan_chain_count 8
set scan_flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$}
set lockup_cell DLLx1_ASAP7_75t_L

# Clock trees in chain order
# A chain passes only between trees that functional mode times together or bounds, so core_clk is split in two
# around tx_clk. A clock named twice gives each place half of its flops.
set scan_domains {obs_clk core_clk tx_clk core_clk axi_clk}
