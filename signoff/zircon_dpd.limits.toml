# Zircon-DPD sign-off limits

kind = "block"
kit = "asap7"

# Planned size; synthesis fails above 1.5 times it
cells = 50000

# The block's share of the 2% per rail; the chip's grid takes the other 1%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"

# SRAM power for the static drop
[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_128x64 = 1.5

# Functional clocks, setup uncertainty 3% of the period
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.010, 0.02667]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.77778
uncertainty_ns = [0.010, 0.05333]

[[timing.clock]]
name = ["obs_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["tx_clk"]
modes = ["func"]
period_ns = 1.33333
uncertainty_ns = [0.010, 0.040]

# Scan shift clock
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Observation input, receiver abutting on the west edge
[[timing.port]]
name = ["obs_*"]
modes = ["func"]
input_ns = [0.0, 0.8]

# Coefficient port, predistorter across the datapath
[[timing.port]]
name = ["coef_*"]
modes = ["func"]
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]
load_ff = 15.0

# Register port and interrupt on axi_clk
[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# One 16-bin measurement at four lanes: 2,048 x 4 cycles plus pipeline fill
[[goal]]
figure = "bench_measure_cycles"
max = 8224

# Outline fixed at RTL freeze: 222.912 x 146.880 um from 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 32741.0
max = 32742.0
