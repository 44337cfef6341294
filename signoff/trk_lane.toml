include = "signoff/trk_lane.limits.toml"
design = "designs/trk_lane.json"

[files]
synth = "build/trk_lane/synth/trk_lane.v"
def = "build/trk_lane/route/trk_lane.def"
gds = "build/trk_lane/gds/trk_lane.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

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
scheme = "reset"
from = ["lane_rst_n"]
modes = ["func"]
reason = "lane reset from the PHY side, asynchronous to both clocks"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage_q"]
reason = "FIFO words are read only behind the synchronized write pointer"
