include = "signoff/rob.limits.toml"
design = "design.json"
# Tool time-outs are tripled for a block of this size.
patience = 3

[files]
synth = "build/rob/synth/rob.v"
def = "build/rob/final/final.def"
gds = "build/rob/final/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rob_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_req", "u_ring.cfg_ack", "u_ring.snapshot_req", "u_ring.snapshot_ack"]
reason = "request and acknowledge toggles of the configuration and snapshot handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.sync_stage1", "u_rst_core.sync_stage2"]
reason = "asserted asynchronously, released through the core clock's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_rst_ring.sync_stage1", "u_rst_ring.sync_stage2"]
reason = "asserted asynchronously, released through the ring clock's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_hold"]
to = ["u_ring.cfg_enable", "u_ring.cfg_quota"]
reason = "held in the ring from the request until the acknowledge returns; the core captures it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot_hold"]
to = ["u_ring.free_shadow", "u_ring.head_shadow", "u_ring.held_shadow", "u_ring.listed_shadow", "u_ring.tail_shadow"]
reason = "held in the core from the request until the acknowledge returns; the ring captures it only on the synchronized request"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0, 4.0]
output_ns = [0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
# Feed points of the chip's bumps, 50 um apart in each rail with VSS offset
# by 25 um in x, written by scripts/bump_sources.py from the final DEF.
sources.VDD = [["M9", 32.320, 25.000], ["M9", 21.520, 25.000], ["M9", 75.520, 25.000], ["M9", 129.520, 25.000], ["M9", 118.720, 25.000], ["M9", 172.720, 25.000], ["M9", 32.320, 75.000], ["M9", 21.520, 75.000], ["M9", 75.520, 75.000], ["M9", 129.520, 75.000], ["M9", 118.720, 75.000], ["M9", 172.720, 75.000], ["M9", 32.320, 125.000], ["M9", 21.520, 125.000], ["M9", 75.520, 125.000], ["M9", 129.520, 125.000], ["M9", 118.720, 125.000], ["M9", 172.720, 125.000]]
sources.VSS = [["M9", 48.520, 25.000], ["M9", 102.520, 25.000], ["M9", 156.520, 25.000], ["M9", 145.720, 25.000], ["M9", 48.520, 75.000], ["M9", 102.520, 75.000], ["M9", 156.520, 75.000], ["M9", 145.720, 75.000], ["M9", 48.520, 125.000], ["M9", 102.520, 125.000], ["M9", 156.520, 125.000], ["M9", 145.720, 125.000]]
