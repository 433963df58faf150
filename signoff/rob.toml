include = "signoff/rob.limits.toml"
design = "design.json"
# The timing audit searches the paths of each port alone and needs about two
# hours a mode on this block, past the default time-out of one hour.
patience = 3

[files]
synth = "build/rob/synth/rob.v"
def = "build/rob/final/final.def"
gds = "build/rob/final/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]
# The platform's view without its clock-edge energy, made by make, since the
# specification counts each macro at the power given in the limits.
lib = "build/rob/macro/fakeregfile_64x64.lib"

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
# by 25 um in x. Each 16 um pad feeds the M9 straps of its net along the
# length that it covers. Written by scripts/bump_sources.py from the final DEF.
sources.VDD = [["M9", 32.320, 17.000], ["M9", 32.320, 19.000], ["M9", 32.320, 21.000], ["M9", 32.320, 23.000], ["M9", 32.320, 25.000], ["M9", 32.320, 27.000], ["M9", 32.320, 29.000], ["M9", 32.320, 31.000], ["M9", 32.320, 33.000], ["M9", 21.520, 17.000], ["M9", 21.520, 19.000], ["M9", 21.520, 21.000], ["M9", 21.520, 23.000], ["M9", 21.520, 25.000], ["M9", 21.520, 27.000], ["M9", 21.520, 29.000], ["M9", 21.520, 31.000], ["M9", 21.520, 33.000], ["M9", 75.520, 17.000], ["M9", 75.520, 19.000], ["M9", 75.520, 21.000], ["M9", 75.520, 23.000], ["M9", 75.520, 25.000], ["M9", 75.520, 27.000], ["M9", 75.520, 29.000], ["M9", 75.520, 31.000], ["M9", 75.520, 33.000], ["M9", 129.520, 17.000], ["M9", 129.520, 19.000], ["M9", 129.520, 21.000], ["M9", 129.520, 23.000], ["M9", 129.520, 25.000], ["M9", 129.520, 27.000], ["M9", 129.520, 29.000], ["M9", 129.520, 31.000], ["M9", 129.520, 33.000], ["M9", 118.720, 17.000], ["M9", 118.720, 19.000], ["M9", 118.720, 21.000], ["M9", 118.720, 23.000], ["M9", 118.720, 25.000], ["M9", 118.720, 27.000], ["M9", 118.720, 29.000], ["M9", 118.720, 31.000], ["M9", 118.720, 33.000], ["M9", 172.720, 17.000], ["M9", 172.720, 19.000], ["M9", 172.720, 21.000], ["M9", 172.720, 23.000], ["M9", 172.720, 25.000], ["M9", 172.720, 27.000], ["M9", 172.720, 29.000], ["M9", 172.720, 31.000], ["M9", 172.720, 33.000], ["M9", 32.320, 67.000], ["M9", 32.320, 69.000], ["M9", 32.320, 71.000], ["M9", 32.320, 73.000], ["M9", 32.320, 75.000], ["M9", 32.320, 77.000], ["M9", 32.320, 79.000], ["M9", 32.320, 81.000], ["M9", 32.320, 83.000], ["M9", 21.520, 67.000], ["M9", 21.520, 69.000], ["M9", 21.520, 71.000], ["M9", 21.520, 73.000], ["M9", 21.520, 75.000], ["M9", 21.520, 77.000], ["M9", 21.520, 79.000], ["M9", 21.520, 81.000], ["M9", 21.520, 83.000], ["M9", 75.520, 67.000], ["M9", 75.520, 69.000], ["M9", 75.520, 71.000], ["M9", 75.520, 73.000], ["M9", 75.520, 75.000], ["M9", 75.520, 77.000], ["M9", 75.520, 79.000], ["M9", 75.520, 81.000], ["M9", 75.520, 83.000], ["M9", 129.520, 67.000], ["M9", 129.520, 69.000], ["M9", 129.520, 71.000], ["M9", 129.520, 73.000], ["M9", 129.520, 75.000], ["M9", 129.520, 77.000], ["M9", 129.520, 79.000], ["M9", 129.520, 81.000], ["M9", 129.520, 83.000], ["M9", 118.720, 67.000], ["M9", 118.720, 69.000], ["M9", 118.720, 71.000], ["M9", 118.720, 73.000], ["M9", 118.720, 75.000], ["M9", 118.720, 77.000], ["M9", 118.720, 79.000], ["M9", 118.720, 81.000], ["M9", 118.720, 83.000], ["M9", 172.720, 67.000], ["M9", 172.720, 69.000], ["M9", 172.720, 71.000], ["M9", 172.720, 73.000], ["M9", 172.720, 75.000], ["M9", 172.720, 77.000], ["M9", 172.720, 79.000], ["M9", 172.720, 81.000], ["M9", 172.720, 83.000], ["M9", 32.320, 117.000], ["M9", 32.320, 119.000], ["M9", 32.320, 121.000], ["M9", 32.320, 123.000], ["M9", 32.320, 125.000], ["M9", 32.320, 127.000], ["M9", 21.520, 117.000], ["M9", 21.520, 119.000], ["M9", 21.520, 121.000], ["M9", 21.520, 123.000], ["M9", 21.520, 125.000], ["M9", 21.520, 127.000], ["M9", 75.520, 117.000], ["M9", 75.520, 119.000], ["M9", 75.520, 121.000], ["M9", 75.520, 123.000], ["M9", 75.520, 125.000], ["M9", 75.520, 127.000], ["M9", 129.520, 117.000], ["M9", 129.520, 119.000], ["M9", 129.520, 121.000], ["M9", 129.520, 123.000], ["M9", 129.520, 125.000], ["M9", 129.520, 127.000], ["M9", 118.720, 117.000], ["M9", 118.720, 119.000], ["M9", 118.720, 121.000], ["M9", 118.720, 123.000], ["M9", 118.720, 125.000], ["M9", 118.720, 127.000], ["M9", 172.720, 117.000], ["M9", 172.720, 119.000], ["M9", 172.720, 121.000], ["M9", 172.720, 123.000], ["M9", 172.720, 125.000], ["M9", 172.720, 127.000]]
sources.VSS = [["M9", 48.520, 17.000], ["M9", 48.520, 19.000], ["M9", 48.520, 21.000], ["M9", 48.520, 23.000], ["M9", 48.520, 25.000], ["M9", 48.520, 27.000], ["M9", 48.520, 29.000], ["M9", 48.520, 31.000], ["M9", 48.520, 33.000], ["M9", 102.520, 17.000], ["M9", 102.520, 19.000], ["M9", 102.520, 21.000], ["M9", 102.520, 23.000], ["M9", 102.520, 25.000], ["M9", 102.520, 27.000], ["M9", 102.520, 29.000], ["M9", 102.520, 31.000], ["M9", 102.520, 33.000], ["M9", 156.520, 17.000], ["M9", 156.520, 19.000], ["M9", 156.520, 21.000], ["M9", 156.520, 23.000], ["M9", 156.520, 25.000], ["M9", 156.520, 27.000], ["M9", 156.520, 29.000], ["M9", 156.520, 31.000], ["M9", 156.520, 33.000], ["M9", 145.720, 17.000], ["M9", 145.720, 19.000], ["M9", 145.720, 21.000], ["M9", 145.720, 23.000], ["M9", 145.720, 25.000], ["M9", 145.720, 27.000], ["M9", 145.720, 29.000], ["M9", 145.720, 31.000], ["M9", 145.720, 33.000], ["M9", 48.520, 67.000], ["M9", 48.520, 69.000], ["M9", 48.520, 71.000], ["M9", 48.520, 73.000], ["M9", 48.520, 75.000], ["M9", 48.520, 77.000], ["M9", 48.520, 79.000], ["M9", 48.520, 81.000], ["M9", 48.520, 83.000], ["M9", 102.520, 67.000], ["M9", 102.520, 69.000], ["M9", 102.520, 71.000], ["M9", 102.520, 73.000], ["M9", 102.520, 75.000], ["M9", 102.520, 77.000], ["M9", 102.520, 79.000], ["M9", 102.520, 81.000], ["M9", 102.520, 83.000], ["M9", 156.520, 67.000], ["M9", 156.520, 69.000], ["M9", 156.520, 71.000], ["M9", 156.520, 73.000], ["M9", 156.520, 75.000], ["M9", 156.520, 77.000], ["M9", 156.520, 79.000], ["M9", 156.520, 81.000], ["M9", 156.520, 83.000], ["M9", 145.720, 67.000], ["M9", 145.720, 69.000], ["M9", 145.720, 71.000], ["M9", 145.720, 73.000], ["M9", 145.720, 75.000], ["M9", 145.720, 77.000], ["M9", 145.720, 79.000], ["M9", 145.720, 81.000], ["M9", 145.720, 83.000], ["M9", 48.520, 117.000], ["M9", 48.520, 119.000], ["M9", 48.520, 121.000], ["M9", 48.520, 123.000], ["M9", 48.520, 125.000], ["M9", 48.520, 127.000], ["M9", 102.520, 117.000], ["M9", 102.520, 119.000], ["M9", 102.520, 121.000], ["M9", 102.520, 123.000], ["M9", 102.520, 125.000], ["M9", 102.520, 127.000], ["M9", 156.520, 117.000], ["M9", 156.520, 119.000], ["M9", 156.520, 121.000], ["M9", 156.520, 123.000], ["M9", 156.520, 125.000], ["M9", 156.520, 127.000], ["M9", 145.720, 117.000], ["M9", 145.720, 119.000], ["M9", 145.720, 121.000], ["M9", 145.720, 123.000], ["M9", 145.720, 125.000], ["M9", 145.720, 127.000]]
