include = "signoff/rob_c0.limits.toml"
# C0 carries A1's function at A1's period: its RTL and bench are the patched
# copies that make writes under build/eco (rtl/ and bench/tb/), and its
# design description is A1's.
design = "design_a1.json"
# The timing audit searches the paths of each port alone and needs about two
# hours a mode on this block, past the default time-out of one hour.
patience = 4

# The layout is a variable, so that the drop can also be read on the placed
# DEF (-D layout=build/rob_c0/place/rob.def --only power,ir).
[vars]
layout = "build/rob_c0/final/final.def"

[files]
synth = "build/rob_c0/synth/rob.v"
def = "$layout"
gds = "build/rob_c0/final/final.gds"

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

# A0'S NEIGHBOURS
# C0's outline is its own and smaller, so pin shapes and outline are not
# kept; each port keeps its edge and its order along that edge.
[frozen]
start = "build/rob/final/final.def"
keep = ["ports", "pin_order"]
reason = "the chip's neighbours see C0's ports on A0's edges and in A0's order, spread over C0's shorter edges"

# CROSSINGS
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
from = ["u_ring.cfg_hold_retire_one"]
to = ["u_ring.cfg_retire_one"]
reason = "the holding copy of the retire limit loads with cfg_hold and is held in the ring from the request until the acknowledge returns; the core captures it only on the synchronized request"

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
# Feed points of the chip's bumps: one staggered array, 50 um a net with VSS
# offset by 25 um in x and y, as the integration notes require. Each 16 um
# pad feeds the M9 straps of its net along the length that it covers.
# Written by scripts/bump_sources.py from C0's floorplan DEF, whose M9
# straps the later stages keep.
sources.VDD = [["M9", 35.020, 4.410], ["M9", 35.020, 6.410], ["M9", 35.020, 8.410], ["M9", 29.620, 4.410], ["M9", 29.620, 6.410], ["M9", 29.620, 8.410], ["M9", 24.220, 4.410], ["M9", 24.220, 6.410], ["M9", 24.220, 8.410], ["M9", 83.620, 4.410], ["M9", 83.620, 6.410], ["M9", 83.620, 8.410], ["M9", 78.220, 4.410], ["M9", 78.220, 6.410], ["M9", 78.220, 8.410], ["M9", 72.820, 4.410], ["M9", 72.820, 6.410], ["M9", 72.820, 8.410], ["M9", 132.220, 4.410], ["M9", 132.220, 6.410], ["M9", 132.220, 8.410], ["M9", 126.820, 4.410], ["M9", 126.820, 6.410], ["M9", 126.820, 8.410], ["M9", 121.420, 4.410], ["M9", 121.420, 6.410], ["M9", 121.420, 8.410], ["M9", 175.420, 4.410], ["M9", 175.420, 6.410], ["M9", 175.420, 8.410], ["M9", 35.020, 42.410], ["M9", 35.020, 44.410], ["M9", 35.020, 46.410], ["M9", 35.020, 48.410], ["M9", 35.020, 50.410], ["M9", 35.020, 52.410], ["M9", 35.020, 54.410], ["M9", 35.020, 56.410], ["M9", 35.020, 58.410], ["M9", 29.620, 42.410], ["M9", 29.620, 44.410], ["M9", 29.620, 46.410], ["M9", 29.620, 48.410], ["M9", 29.620, 50.410], ["M9", 29.620, 52.410], ["M9", 29.620, 54.410], ["M9", 29.620, 56.410], ["M9", 29.620, 58.410], ["M9", 24.220, 42.410], ["M9", 24.220, 44.410], ["M9", 24.220, 46.410], ["M9", 24.220, 48.410], ["M9", 24.220, 50.410], ["M9", 24.220, 52.410], ["M9", 24.220, 54.410], ["M9", 24.220, 56.410], ["M9", 24.220, 58.410], ["M9", 83.620, 42.410], ["M9", 83.620, 44.410], ["M9", 83.620, 46.410], ["M9", 83.620, 48.410], ["M9", 83.620, 50.410], ["M9", 83.620, 52.410], ["M9", 83.620, 54.410], ["M9", 83.620, 56.410], ["M9", 83.620, 58.410], ["M9", 78.220, 42.410], ["M9", 78.220, 44.410], ["M9", 78.220, 46.410], ["M9", 78.220, 48.410], ["M9", 78.220, 50.410], ["M9", 78.220, 52.410], ["M9", 78.220, 54.410], ["M9", 78.220, 56.410], ["M9", 78.220, 58.410], ["M9", 72.820, 42.410], ["M9", 72.820, 44.410], ["M9", 72.820, 46.410], ["M9", 72.820, 48.410], ["M9", 72.820, 50.410], ["M9", 72.820, 52.410], ["M9", 72.820, 54.410], ["M9", 72.820, 56.410], ["M9", 72.820, 58.410], ["M9", 132.220, 42.410], ["M9", 132.220, 44.410], ["M9", 132.220, 46.410], ["M9", 132.220, 48.410], ["M9", 132.220, 50.410], ["M9", 132.220, 52.410], ["M9", 132.220, 54.410], ["M9", 132.220, 56.410], ["M9", 132.220, 58.410], ["M9", 126.820, 42.410], ["M9", 126.820, 44.410], ["M9", 126.820, 46.410], ["M9", 126.820, 48.410], ["M9", 126.820, 50.410], ["M9", 126.820, 52.410], ["M9", 126.820, 54.410], ["M9", 126.820, 56.410], ["M9", 126.820, 58.410], ["M9", 121.420, 42.410], ["M9", 121.420, 44.410], ["M9", 121.420, 46.410], ["M9", 121.420, 48.410], ["M9", 121.420, 50.410], ["M9", 121.420, 52.410], ["M9", 121.420, 54.410], ["M9", 121.420, 56.410], ["M9", 121.420, 58.410], ["M9", 175.420, 42.410], ["M9", 175.420, 44.410], ["M9", 175.420, 46.410], ["M9", 175.420, 48.410], ["M9", 175.420, 50.410], ["M9", 175.420, 52.410], ["M9", 175.420, 54.410], ["M9", 175.420, 56.410], ["M9", 175.420, 58.410], ["M9", 35.020, 92.410], ["M9", 35.020, 94.410], ["M9", 35.020, 96.410], ["M9", 35.020, 98.410], ["M9", 35.020, 100.410], ["M9", 35.020, 102.410], ["M9", 35.020, 104.410], ["M9", 35.020, 106.410], ["M9", 35.020, 108.410], ["M9", 29.620, 92.410], ["M9", 29.620, 94.410], ["M9", 29.620, 96.410], ["M9", 29.620, 98.410], ["M9", 29.620, 100.410], ["M9", 29.620, 102.410], ["M9", 29.620, 104.410], ["M9", 29.620, 106.410], ["M9", 29.620, 108.410], ["M9", 24.220, 92.410], ["M9", 24.220, 94.410], ["M9", 24.220, 96.410], ["M9", 24.220, 98.410], ["M9", 24.220, 100.410], ["M9", 24.220, 102.410], ["M9", 24.220, 104.410], ["M9", 24.220, 106.410], ["M9", 24.220, 108.410], ["M9", 83.620, 92.410], ["M9", 83.620, 94.410], ["M9", 83.620, 96.410], ["M9", 83.620, 98.410], ["M9", 83.620, 100.410], ["M9", 83.620, 102.410], ["M9", 83.620, 104.410], ["M9", 83.620, 106.410], ["M9", 83.620, 108.410], ["M9", 78.220, 92.410], ["M9", 78.220, 94.410], ["M9", 78.220, 96.410], ["M9", 78.220, 98.410], ["M9", 78.220, 100.410], ["M9", 78.220, 102.410], ["M9", 78.220, 104.410], ["M9", 78.220, 106.410], ["M9", 78.220, 108.410], ["M9", 72.820, 92.410], ["M9", 72.820, 94.410], ["M9", 72.820, 96.410], ["M9", 72.820, 98.410], ["M9", 72.820, 100.410], ["M9", 72.820, 102.410], ["M9", 72.820, 104.410], ["M9", 72.820, 106.410], ["M9", 72.820, 108.410], ["M9", 132.220, 92.410], ["M9", 132.220, 94.410], ["M9", 132.220, 96.410], ["M9", 132.220, 98.410], ["M9", 132.220, 100.410], ["M9", 132.220, 102.410], ["M9", 132.220, 104.410], ["M9", 132.220, 106.410], ["M9", 132.220, 108.410], ["M9", 126.820, 92.410], ["M9", 126.820, 94.410], ["M9", 126.820, 96.410], ["M9", 126.820, 98.410], ["M9", 126.820, 100.410], ["M9", 126.820, 102.410], ["M9", 126.820, 104.410], ["M9", 126.820, 106.410], ["M9", 126.820, 108.410], ["M9", 121.420, 92.410], ["M9", 121.420, 94.410], ["M9", 121.420, 96.410], ["M9", 121.420, 98.410], ["M9", 121.420, 100.410], ["M9", 121.420, 102.410], ["M9", 121.420, 104.410], ["M9", 121.420, 106.410], ["M9", 121.420, 108.410], ["M9", 175.420, 92.410], ["M9", 175.420, 94.410], ["M9", 175.420, 96.410], ["M9", 175.420, 98.410], ["M9", 175.420, 100.410], ["M9", 175.420, 102.410], ["M9", 175.420, 104.410], ["M9", 175.420, 106.410], ["M9", 175.420, 108.410]]
sources.VSS = [["M9", 10.720, 17.410], ["M9", 10.720, 19.410], ["M9", 10.720, 21.410], ["M9", 10.720, 23.410], ["M9", 10.720, 25.410], ["M9", 10.720, 27.410], ["M9", 10.720, 29.410], ["M9", 10.720, 31.410], ["M9", 10.720, 33.410], ["M9", 5.320, 17.410], ["M9", 5.320, 19.410], ["M9", 5.320, 21.410], ["M9", 5.320, 23.410], ["M9", 5.320, 25.410], ["M9", 5.320, 27.410], ["M9", 5.320, 29.410], ["M9", 5.320, 31.410], ["M9", 5.320, 33.410], ["M9", 59.320, 17.410], ["M9", 59.320, 19.410], ["M9", 59.320, 21.410], ["M9", 59.320, 23.410], ["M9", 59.320, 25.410], ["M9", 59.320, 27.410], ["M9", 59.320, 29.410], ["M9", 59.320, 31.410], ["M9", 59.320, 33.410], ["M9", 53.920, 17.410], ["M9", 53.920, 19.410], ["M9", 53.920, 21.410], ["M9", 53.920, 23.410], ["M9", 53.920, 25.410], ["M9", 53.920, 27.410], ["M9", 53.920, 29.410], ["M9", 53.920, 31.410], ["M9", 53.920, 33.410], ["M9", 48.520, 17.410], ["M9", 48.520, 19.410], ["M9", 48.520, 21.410], ["M9", 48.520, 23.410], ["M9", 48.520, 25.410], ["M9", 48.520, 27.410], ["M9", 48.520, 29.410], ["M9", 48.520, 31.410], ["M9", 48.520, 33.410], ["M9", 107.920, 17.410], ["M9", 107.920, 19.410], ["M9", 107.920, 21.410], ["M9", 107.920, 23.410], ["M9", 107.920, 25.410], ["M9", 107.920, 27.410], ["M9", 107.920, 29.410], ["M9", 107.920, 31.410], ["M9", 107.920, 33.410], ["M9", 102.520, 17.410], ["M9", 102.520, 19.410], ["M9", 102.520, 21.410], ["M9", 102.520, 23.410], ["M9", 102.520, 25.410], ["M9", 102.520, 27.410], ["M9", 102.520, 29.410], ["M9", 102.520, 31.410], ["M9", 102.520, 33.410], ["M9", 97.120, 17.410], ["M9", 97.120, 19.410], ["M9", 97.120, 21.410], ["M9", 97.120, 23.410], ["M9", 97.120, 25.410], ["M9", 97.120, 27.410], ["M9", 97.120, 29.410], ["M9", 97.120, 31.410], ["M9", 97.120, 33.410], ["M9", 161.920, 17.410], ["M9", 161.920, 19.410], ["M9", 161.920, 21.410], ["M9", 161.920, 23.410], ["M9", 161.920, 25.410], ["M9", 161.920, 27.410], ["M9", 161.920, 29.410], ["M9", 161.920, 31.410], ["M9", 161.920, 33.410], ["M9", 156.520, 17.410], ["M9", 156.520, 19.410], ["M9", 156.520, 21.410], ["M9", 156.520, 23.410], ["M9", 156.520, 25.410], ["M9", 156.520, 27.410], ["M9", 156.520, 29.410], ["M9", 156.520, 31.410], ["M9", 156.520, 33.410], ["M9", 151.120, 17.410], ["M9", 151.120, 19.410], ["M9", 151.120, 21.410], ["M9", 151.120, 23.410], ["M9", 151.120, 25.410], ["M9", 151.120, 27.410], ["M9", 151.120, 29.410], ["M9", 151.120, 31.410], ["M9", 151.120, 33.410], ["M9", 10.720, 67.410], ["M9", 10.720, 69.410], ["M9", 10.720, 71.410], ["M9", 10.720, 73.410], ["M9", 10.720, 75.410], ["M9", 10.720, 77.410], ["M9", 10.720, 79.410], ["M9", 10.720, 81.410], ["M9", 10.720, 83.410], ["M9", 5.320, 67.410], ["M9", 5.320, 69.410], ["M9", 5.320, 71.410], ["M9", 5.320, 73.410], ["M9", 5.320, 75.410], ["M9", 5.320, 77.410], ["M9", 5.320, 79.410], ["M9", 5.320, 81.410], ["M9", 5.320, 83.410], ["M9", 59.320, 67.410], ["M9", 59.320, 69.410], ["M9", 59.320, 71.410], ["M9", 59.320, 73.410], ["M9", 59.320, 75.410], ["M9", 59.320, 77.410], ["M9", 59.320, 79.410], ["M9", 59.320, 81.410], ["M9", 59.320, 83.410], ["M9", 53.920, 67.410], ["M9", 53.920, 69.410], ["M9", 53.920, 71.410], ["M9", 53.920, 73.410], ["M9", 53.920, 75.410], ["M9", 53.920, 77.410], ["M9", 53.920, 79.410], ["M9", 53.920, 81.410], ["M9", 53.920, 83.410], ["M9", 48.520, 67.410], ["M9", 48.520, 69.410], ["M9", 48.520, 71.410], ["M9", 48.520, 73.410], ["M9", 48.520, 75.410], ["M9", 48.520, 77.410], ["M9", 48.520, 79.410], ["M9", 48.520, 81.410], ["M9", 48.520, 83.410], ["M9", 107.920, 67.410], ["M9", 107.920, 69.410], ["M9", 107.920, 71.410], ["M9", 107.920, 73.410], ["M9", 107.920, 75.410], ["M9", 107.920, 77.410], ["M9", 107.920, 79.410], ["M9", 107.920, 81.410], ["M9", 107.920, 83.410], ["M9", 102.520, 67.410], ["M9", 102.520, 69.410], ["M9", 102.520, 71.410], ["M9", 102.520, 73.410], ["M9", 102.520, 75.410], ["M9", 102.520, 77.410], ["M9", 102.520, 79.410], ["M9", 102.520, 81.410], ["M9", 102.520, 83.410], ["M9", 97.120, 67.410], ["M9", 97.120, 69.410], ["M9", 97.120, 71.410], ["M9", 97.120, 73.410], ["M9", 97.120, 75.410], ["M9", 97.120, 77.410], ["M9", 97.120, 79.410], ["M9", 97.120, 81.410], ["M9", 97.120, 83.410], ["M9", 161.920, 67.410], ["M9", 161.920, 69.410], ["M9", 161.920, 71.410], ["M9", 161.920, 73.410], ["M9", 161.920, 75.410], ["M9", 161.920, 77.410], ["M9", 161.920, 79.410], ["M9", 161.920, 81.410], ["M9", 161.920, 83.410], ["M9", 156.520, 67.410], ["M9", 156.520, 69.410], ["M9", 156.520, 71.410], ["M9", 156.520, 73.410], ["M9", 156.520, 75.410], ["M9", 156.520, 77.410], ["M9", 156.520, 79.410], ["M9", 156.520, 81.410], ["M9", 156.520, 83.410], ["M9", 151.120, 67.410], ["M9", 151.120, 69.410], ["M9", 151.120, 71.410], ["M9", 151.120, 73.410], ["M9", 151.120, 75.410], ["M9", 151.120, 77.410], ["M9", 151.120, 79.410], ["M9", 151.120, 81.410], ["M9", 151.120, 83.410], ["M9", 10.720, 117.410], ["M9", 10.720, 119.410], ["M9", 10.720, 121.410], ["M9", 5.320, 117.410], ["M9", 5.320, 119.410], ["M9", 5.320, 121.410], ["M9", 59.320, 117.410], ["M9", 59.320, 119.410], ["M9", 59.320, 121.410], ["M9", 53.920, 117.410], ["M9", 53.920, 119.410], ["M9", 53.920, 121.410], ["M9", 48.520, 117.410], ["M9", 48.520, 119.410], ["M9", 48.520, 121.410], ["M9", 107.920, 117.410], ["M9", 107.920, 119.410], ["M9", 107.920, 121.410], ["M9", 102.520, 117.410], ["M9", 102.520, 119.410], ["M9", 102.520, 121.410], ["M9", 97.120, 117.410], ["M9", 97.120, 119.410], ["M9", 97.120, 121.410], ["M9", 161.920, 117.410], ["M9", 161.920, 119.410], ["M9", 161.920, 121.410], ["M9", 156.520, 117.410], ["M9", 156.520, 119.410], ["M9", 156.520, 121.410], ["M9", 151.120, 117.410], ["M9", 151.120, 119.410], ["M9", 151.120, 121.410]]
