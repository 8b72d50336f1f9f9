include = ["signoff/zircon_dpd.limits.toml", "signoff/zircon_dpd.sources.toml"]
design = "design.json"
patience = 4

# axi_clk is core_clk divided by two in the transmitter's clock unit, edge-aligned, and timed both ways
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/zircon_dpd/synth.v"
odb = "build/zircon_dpd/final.odb"
gds = "build/zircon_dpd/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Shift mode times every port against scan_clk at 20% of its period, with a minimum of 0 as in func
[[timing.port]]
name = ["obs_*", "coef_*", "s_axi_*", "irq", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]


# Crossings between obs_clk, core_clk and tx_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_obs_capture.write_gray", "u_obs_capture.write_pointer[3]", "u_capture.read_gray", "u_capture.read_pointer[3]", "u_coef.write_gray", "u_coef.read_gray"]
reason = "Gray pointers of the observation and coefficient FIFOs, each through a two-stage bit_sync; synthesis merges the top pointer bit with the top Gray bit"

[[crossing]]
scheme = "qualified"
from = ["u_obs_capture.storage"]
to = ["u_capture.entry"]
reason = "observation FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_coef.g_entry[*].entry"]
to = ["u_coef.coef_data", "u_coef.coef_index"]
reason = "coefficient FIFO words, loaded into the output register only behind the synchronized write pointer"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n", "obs_rst_n", "tx_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a reset_sync in every domain that it clears"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n", "obs_rst_n", "tx_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the reset ports drive the flops directly during scan"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after placement, so the RTL's scan ports are unconnected until then"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word, so the two low byte-address bits select nothing"

# Hand-off views of the release, committed from its run and rebuilt by make views
[[rebuilt]]
committed = "views/zircon_dpd_*.lib"
built = "build/zircon_dpd/views/zircon_dpd_*.lib"

[[rebuilt]]
committed = "views/zircon_dpd.lef"
built = "build/zircon_dpd/views/zircon_dpd.lef"

[[rebuilt]]
committed = "views/zircon_dpd_*.sdc"
built = "build/zircon_dpd/views/zircon_dpd_*.sdc"

[[rebuilt]]
committed = "views/zircon_dpd_spare_cells.txt"
built = "build/zircon_dpd/views/zircon_dpd_spare_cells.txt"
