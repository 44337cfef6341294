# The 128-channel derivative's partition: the module trk_lane at four
# engines, laid out as a level of its own. Apart from its files and feed
# points it is judged as the released partition is.
include = ["signoff/trk_lane_32.limits.toml", "signoff/trk_lane_32.sources.toml"]
design = "designs/trk_lane_32.json"

[files]
synth = "build/engines4/trk_lane_32/synth/trk_lane.v"
def = "build/engines4/trk_lane_32/eco/trk_lane_32.def"
gds = "build/engines4/trk_lane_32/gds/trk_lane_32.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# The partition is tested where it stands, in the top's testbench, so the
# top's memories need their models here too.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first placement"

# PORT BUDGETS
# The top registers every partition bus beside the partition, so 60% of the
# period is outside; the deskew handshake has its own split (doc/spec.rst,
# partition boundary budgets).
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dsk_pop"
modes = ["func"]
input_ns = [0.0, 0.613]

[[timing.port]]
name = "dsk_take"
modes = ["func"]
input_ns = [0.0, 0.613]

[[timing.port]]
name = "dsk_join"
modes = ["func"]
input_ns = [0.0, 0.613]

[[timing.port]]
name = "dsk_*"
modes = ["func"]
output_ns = [0.0, 0.663]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[mode]]
name = "func"
sdc = ["constraints/trk_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_lane.shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray_q", "u_fifo.read_gray_q"]
reason = "Gray-coded FIFO pointers, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_up_q"]
reason = "the write side's out-of-reset flag, a level into its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
modes = ["func"]
reason = "lane reset from the PHY side, asynchronous to both clocks"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage_q"]
reason = "FIFO words are read only behind the synchronized write pointer"
