# Checks of the top that do not follow its layout or configuration, shared by
# the released top, the derivative and their ECO levels.

# MEMORIES
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.v"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite: only htrans[1] tells a transfer (NONSEQ, SEQ) from IDLE and BUSY, which both get the zero-wait OKAY"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_ahb.request_q", "u_host.u_bridge.acknowledge_q", "u_host.u_bridge.core_ready_q"]
reason = "register bridge handshake: request, acknowledge and core-ready levels, each into its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset from the chip, synchronized to core_clk"

[[crossing]]
scheme = "other"
from = ["lane_rst_n*"]
modes = ["func"]
reason = "lane resets from the PHYs pass straight to the partitions' lane_rst_n pins; each partition synchronizes its own to both of its clocks, which its own run checks"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_ahb.write_q", "u_host.u_ahb.write_data_q", "u_host.u_ahb.address_q"]
reason = "the access held by the AHB side while its request is up; the core side takes it behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_registers.read_data_q"]
reason = "read data held by the core side while its acknowledge is up; the AHB side takes it behind the synchronized acknowledge"

# CLOCKS
# The partitions' timing views cannot show their internal test clock mux, so
# in shift each lane_clk port carries a copy of the 10 ns test clock.
[[timing.clock]]
name = "lane_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PORT BUDGETS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# hresetn is AHB-Lite's reset, released in step with hclk, and takes the
# AHB inputs' budget.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[mode]]
name = "func"
sdc = ["constraints/grafton_trk.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grafton_trk.shift.sdc"]
