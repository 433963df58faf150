include = "signoff/rob_b0.limits.toml"
# The RTL and bench of B0 are the patched copies that make writes under
# build/eco (rtl/ and bench/tb/), as for A1.
design = "design_b0.json"
# The timing audit searches the paths of each port alone and needs about two
# hours a mode on this block, past the default time-out of one hour.
patience = 4

# The layout is a variable, so that the drop can also be read on the placed
# DEF (-D layout=build/rob_b0/place/rob.def --only power,ir).
[vars]
layout = "build/rob_b0/final/final.def"

[files]
synth = "build/rob_b0/synth/rob.v"
def = "$layout"
gds = "build/rob_b0/final/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]
# The platform's view without its clock-edge energy, made by make, since the
# specification counts each macro at the power given in the limits.
lib = "build/rob/macro/fakeregfile_64x64.lib"

[[mode]]
name = "func"
sdc = ["constraints/rob_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_b0_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# A0'S PLACE IN THE CHIP
[frozen]
start = "build/rob/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "B0 replaces A0 in the chip's floorplan, so its outline, ports and pin shapes are A0's"

# RING PHASES
# At 0.833 ns a ring edge moves only a few picoseconds a ring cycle against
# the core clock, so the reset and crossing runs are repeated at the ends of
# the 1% window, where it moves 40 ps (0.840 ns) and 44 ps (0.826 ns). These
# runs count for coverage and mutants. make bench-b0-phases runs them as well,
# with a check of the phases that they reach.
[[extra_bench]]
top = "rob_tb"
files = ["build/eco/bench/tb/rob_model.sv", "build/eco/bench/tb/rob_tb.sv"]
plusargs = ["+test=core_reset +period_ns=0.840", "+test=ring_reset +period_ns=0.840",
            "+test=crossing +period_ns=0.840", "+test=ring +period_ns=0.840"]

[[extra_bench]]
top = "rob_tb"
files = ["build/eco/bench/tb/rob_model.sv", "build/eco/bench/tb/rob_tb.sv"]
plusargs = ["+test=core_reset +period_ns=0.826", "+test=ring_reset +period_ns=0.826",
            "+test=crossing +period_ns=0.826", "+test=ring +period_ns=0.826"]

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
# Written by scripts/bump_sources.py from the final DEF.
sources.VDD = [["M9", 40.420, 6.055], ["M9", 40.420, 8.055], ["M9", 40.420, 10.055], ["M9", 40.420, 12.055], ["M9", 35.020, 6.055], ["M9", 35.020, 8.055], ["M9", 35.020, 10.055], ["M9", 35.020, 12.055], ["M9", 29.620, 6.055], ["M9", 29.620, 8.055], ["M9", 29.620, 10.055], ["M9", 29.620, 12.055], ["M9", 89.020, 6.055], ["M9", 89.020, 8.055], ["M9", 89.020, 10.055], ["M9", 89.020, 12.055], ["M9", 83.620, 6.055], ["M9", 83.620, 8.055], ["M9", 83.620, 10.055], ["M9", 83.620, 12.055], ["M9", 78.220, 6.055], ["M9", 78.220, 8.055], ["M9", 78.220, 10.055], ["M9", 78.220, 12.055], ["M9", 143.020, 6.055], ["M9", 143.020, 8.055], ["M9", 143.020, 10.055], ["M9", 143.020, 12.055], ["M9", 137.620, 6.055], ["M9", 137.620, 8.055], ["M9", 137.620, 10.055], ["M9", 137.620, 12.055], ["M9", 132.220, 6.055], ["M9", 132.220, 8.055], ["M9", 132.220, 10.055], ["M9", 132.220, 12.055], ["M9", 186.220, 6.055], ["M9", 186.220, 8.055], ["M9", 186.220, 10.055], ["M9", 186.220, 12.055], ["M9", 180.820, 6.055], ["M9", 180.820, 8.055], ["M9", 180.820, 10.055], ["M9", 180.820, 12.055], ["M9", 40.420, 46.055], ["M9", 40.420, 48.055], ["M9", 40.420, 50.055], ["M9", 40.420, 52.055], ["M9", 40.420, 54.055], ["M9", 40.420, 56.055], ["M9", 40.420, 58.055], ["M9", 40.420, 60.055], ["M9", 40.420, 62.055], ["M9", 35.020, 46.055], ["M9", 35.020, 48.055], ["M9", 35.020, 50.055], ["M9", 35.020, 52.055], ["M9", 35.020, 54.055], ["M9", 35.020, 56.055], ["M9", 35.020, 58.055], ["M9", 35.020, 60.055], ["M9", 35.020, 62.055], ["M9", 29.620, 46.055], ["M9", 29.620, 48.055], ["M9", 29.620, 50.055], ["M9", 29.620, 52.055], ["M9", 29.620, 54.055], ["M9", 29.620, 56.055], ["M9", 29.620, 58.055], ["M9", 29.620, 60.055], ["M9", 29.620, 62.055], ["M9", 89.020, 46.055], ["M9", 89.020, 48.055], ["M9", 89.020, 50.055], ["M9", 89.020, 52.055], ["M9", 89.020, 54.055], ["M9", 89.020, 56.055], ["M9", 89.020, 58.055], ["M9", 89.020, 60.055], ["M9", 89.020, 62.055], ["M9", 83.620, 46.055], ["M9", 83.620, 48.055], ["M9", 83.620, 50.055], ["M9", 83.620, 52.055], ["M9", 83.620, 54.055], ["M9", 83.620, 56.055], ["M9", 83.620, 58.055], ["M9", 83.620, 60.055], ["M9", 83.620, 62.055], ["M9", 78.220, 46.055], ["M9", 78.220, 48.055], ["M9", 78.220, 50.055], ["M9", 78.220, 52.055], ["M9", 78.220, 54.055], ["M9", 78.220, 56.055], ["M9", 78.220, 58.055], ["M9", 78.220, 60.055], ["M9", 78.220, 62.055], ["M9", 143.020, 46.055], ["M9", 143.020, 48.055], ["M9", 143.020, 50.055], ["M9", 143.020, 52.055], ["M9", 143.020, 54.055], ["M9", 143.020, 56.055], ["M9", 143.020, 58.055], ["M9", 143.020, 60.055], ["M9", 143.020, 62.055], ["M9", 137.620, 46.055], ["M9", 137.620, 48.055], ["M9", 137.620, 50.055], ["M9", 137.620, 52.055], ["M9", 137.620, 54.055], ["M9", 137.620, 56.055], ["M9", 137.620, 58.055], ["M9", 137.620, 60.055], ["M9", 137.620, 62.055], ["M9", 132.220, 46.055], ["M9", 132.220, 48.055], ["M9", 132.220, 50.055], ["M9", 132.220, 52.055], ["M9", 132.220, 54.055], ["M9", 132.220, 56.055], ["M9", 132.220, 58.055], ["M9", 132.220, 60.055], ["M9", 132.220, 62.055], ["M9", 186.220, 46.055], ["M9", 186.220, 48.055], ["M9", 186.220, 50.055], ["M9", 186.220, 52.055], ["M9", 186.220, 54.055], ["M9", 186.220, 56.055], ["M9", 186.220, 58.055], ["M9", 186.220, 60.055], ["M9", 186.220, 62.055], ["M9", 180.820, 46.055], ["M9", 180.820, 48.055], ["M9", 180.820, 50.055], ["M9", 180.820, 52.055], ["M9", 180.820, 54.055], ["M9", 180.820, 56.055], ["M9", 180.820, 58.055], ["M9", 180.820, 60.055], ["M9", 180.820, 62.055], ["M9", 40.420, 96.055], ["M9", 40.420, 98.055], ["M9", 40.420, 100.055], ["M9", 40.420, 102.055], ["M9", 40.420, 104.055], ["M9", 40.420, 106.055], ["M9", 40.420, 108.055], ["M9", 40.420, 110.055], ["M9", 40.420, 112.055], ["M9", 35.020, 96.055], ["M9", 35.020, 98.055], ["M9", 35.020, 100.055], ["M9", 35.020, 102.055], ["M9", 35.020, 104.055], ["M9", 35.020, 106.055], ["M9", 35.020, 108.055], ["M9", 35.020, 110.055], ["M9", 35.020, 112.055], ["M9", 29.620, 96.055], ["M9", 29.620, 98.055], ["M9", 29.620, 100.055], ["M9", 29.620, 102.055], ["M9", 29.620, 104.055], ["M9", 29.620, 106.055], ["M9", 29.620, 108.055], ["M9", 29.620, 110.055], ["M9", 29.620, 112.055], ["M9", 89.020, 96.055], ["M9", 89.020, 98.055], ["M9", 89.020, 100.055], ["M9", 89.020, 102.055], ["M9", 89.020, 104.055], ["M9", 89.020, 106.055], ["M9", 89.020, 108.055], ["M9", 89.020, 110.055], ["M9", 89.020, 112.055], ["M9", 83.620, 96.055], ["M9", 83.620, 98.055], ["M9", 83.620, 100.055], ["M9", 83.620, 102.055], ["M9", 83.620, 104.055], ["M9", 83.620, 106.055], ["M9", 83.620, 108.055], ["M9", 83.620, 110.055], ["M9", 83.620, 112.055], ["M9", 78.220, 96.055], ["M9", 78.220, 98.055], ["M9", 78.220, 100.055], ["M9", 78.220, 102.055], ["M9", 78.220, 104.055], ["M9", 78.220, 106.055], ["M9", 78.220, 108.055], ["M9", 78.220, 110.055], ["M9", 78.220, 112.055], ["M9", 143.020, 96.055], ["M9", 143.020, 98.055], ["M9", 143.020, 100.055], ["M9", 143.020, 102.055], ["M9", 143.020, 104.055], ["M9", 143.020, 106.055], ["M9", 143.020, 108.055], ["M9", 143.020, 110.055], ["M9", 143.020, 112.055], ["M9", 137.620, 96.055], ["M9", 137.620, 98.055], ["M9", 137.620, 100.055], ["M9", 137.620, 102.055], ["M9", 137.620, 104.055], ["M9", 137.620, 106.055], ["M9", 137.620, 108.055], ["M9", 137.620, 110.055], ["M9", 137.620, 112.055], ["M9", 132.220, 96.055], ["M9", 132.220, 98.055], ["M9", 132.220, 100.055], ["M9", 132.220, 102.055], ["M9", 132.220, 104.055], ["M9", 132.220, 106.055], ["M9", 132.220, 108.055], ["M9", 132.220, 110.055], ["M9", 132.220, 112.055], ["M9", 186.220, 96.055], ["M9", 186.220, 98.055], ["M9", 186.220, 100.055], ["M9", 186.220, 102.055], ["M9", 186.220, 104.055], ["M9", 186.220, 106.055], ["M9", 186.220, 108.055], ["M9", 186.220, 110.055], ["M9", 186.220, 112.055], ["M9", 180.820, 96.055], ["M9", 180.820, 98.055], ["M9", 180.820, 100.055], ["M9", 180.820, 102.055], ["M9", 180.820, 104.055], ["M9", 180.820, 106.055], ["M9", 180.820, 108.055], ["M9", 180.820, 110.055], ["M9", 180.820, 112.055]]
sources.VSS = [["M9", 16.120, 21.055], ["M9", 16.120, 23.055], ["M9", 16.120, 25.055], ["M9", 16.120, 27.055], ["M9", 16.120, 29.055], ["M9", 16.120, 31.055], ["M9", 16.120, 33.055], ["M9", 16.120, 35.055], ["M9", 16.120, 37.055], ["M9", 10.720, 21.055], ["M9", 10.720, 23.055], ["M9", 10.720, 25.055], ["M9", 10.720, 27.055], ["M9", 10.720, 29.055], ["M9", 10.720, 31.055], ["M9", 10.720, 33.055], ["M9", 10.720, 35.055], ["M9", 10.720, 37.055], ["M9", 5.320, 21.055], ["M9", 5.320, 23.055], ["M9", 5.320, 25.055], ["M9", 5.320, 27.055], ["M9", 5.320, 29.055], ["M9", 5.320, 31.055], ["M9", 5.320, 33.055], ["M9", 5.320, 35.055], ["M9", 5.320, 37.055], ["M9", 64.720, 21.055], ["M9", 64.720, 23.055], ["M9", 64.720, 25.055], ["M9", 64.720, 27.055], ["M9", 64.720, 29.055], ["M9", 64.720, 31.055], ["M9", 64.720, 33.055], ["M9", 64.720, 35.055], ["M9", 64.720, 37.055], ["M9", 59.320, 21.055], ["M9", 59.320, 23.055], ["M9", 59.320, 25.055], ["M9", 59.320, 27.055], ["M9", 59.320, 29.055], ["M9", 59.320, 31.055], ["M9", 59.320, 33.055], ["M9", 59.320, 35.055], ["M9", 59.320, 37.055], ["M9", 53.920, 21.055], ["M9", 53.920, 23.055], ["M9", 53.920, 25.055], ["M9", 53.920, 27.055], ["M9", 53.920, 29.055], ["M9", 53.920, 31.055], ["M9", 53.920, 33.055], ["M9", 53.920, 35.055], ["M9", 53.920, 37.055], ["M9", 113.320, 21.055], ["M9", 113.320, 23.055], ["M9", 113.320, 25.055], ["M9", 113.320, 27.055], ["M9", 113.320, 29.055], ["M9", 113.320, 31.055], ["M9", 113.320, 33.055], ["M9", 113.320, 35.055], ["M9", 113.320, 37.055], ["M9", 107.920, 21.055], ["M9", 107.920, 23.055], ["M9", 107.920, 25.055], ["M9", 107.920, 27.055], ["M9", 107.920, 29.055], ["M9", 107.920, 31.055], ["M9", 107.920, 33.055], ["M9", 107.920, 35.055], ["M9", 107.920, 37.055], ["M9", 102.520, 21.055], ["M9", 102.520, 23.055], ["M9", 102.520, 25.055], ["M9", 102.520, 27.055], ["M9", 102.520, 29.055], ["M9", 102.520, 31.055], ["M9", 102.520, 33.055], ["M9", 102.520, 35.055], ["M9", 102.520, 37.055], ["M9", 167.320, 21.055], ["M9", 167.320, 23.055], ["M9", 167.320, 25.055], ["M9", 167.320, 27.055], ["M9", 167.320, 29.055], ["M9", 167.320, 31.055], ["M9", 167.320, 33.055], ["M9", 167.320, 35.055], ["M9", 167.320, 37.055], ["M9", 161.920, 21.055], ["M9", 161.920, 23.055], ["M9", 161.920, 25.055], ["M9", 161.920, 27.055], ["M9", 161.920, 29.055], ["M9", 161.920, 31.055], ["M9", 161.920, 33.055], ["M9", 161.920, 35.055], ["M9", 161.920, 37.055], ["M9", 156.520, 21.055], ["M9", 156.520, 23.055], ["M9", 156.520, 25.055], ["M9", 156.520, 27.055], ["M9", 156.520, 29.055], ["M9", 156.520, 31.055], ["M9", 156.520, 33.055], ["M9", 156.520, 35.055], ["M9", 156.520, 37.055], ["M9", 16.120, 71.055], ["M9", 16.120, 73.055], ["M9", 16.120, 75.055], ["M9", 16.120, 77.055], ["M9", 16.120, 79.055], ["M9", 16.120, 81.055], ["M9", 16.120, 83.055], ["M9", 16.120, 85.055], ["M9", 16.120, 87.055], ["M9", 10.720, 71.055], ["M9", 10.720, 73.055], ["M9", 10.720, 75.055], ["M9", 10.720, 77.055], ["M9", 10.720, 79.055], ["M9", 10.720, 81.055], ["M9", 10.720, 83.055], ["M9", 10.720, 85.055], ["M9", 10.720, 87.055], ["M9", 5.320, 71.055], ["M9", 5.320, 73.055], ["M9", 5.320, 75.055], ["M9", 5.320, 77.055], ["M9", 5.320, 79.055], ["M9", 5.320, 81.055], ["M9", 5.320, 83.055], ["M9", 5.320, 85.055], ["M9", 5.320, 87.055], ["M9", 64.720, 71.055], ["M9", 64.720, 73.055], ["M9", 64.720, 75.055], ["M9", 64.720, 77.055], ["M9", 64.720, 79.055], ["M9", 64.720, 81.055], ["M9", 64.720, 83.055], ["M9", 64.720, 85.055], ["M9", 64.720, 87.055], ["M9", 59.320, 71.055], ["M9", 59.320, 73.055], ["M9", 59.320, 75.055], ["M9", 59.320, 77.055], ["M9", 59.320, 79.055], ["M9", 59.320, 81.055], ["M9", 59.320, 83.055], ["M9", 59.320, 85.055], ["M9", 59.320, 87.055], ["M9", 53.920, 71.055], ["M9", 53.920, 73.055], ["M9", 53.920, 75.055], ["M9", 53.920, 77.055], ["M9", 53.920, 79.055], ["M9", 53.920, 81.055], ["M9", 53.920, 83.055], ["M9", 53.920, 85.055], ["M9", 53.920, 87.055], ["M9", 113.320, 71.055], ["M9", 113.320, 73.055], ["M9", 113.320, 75.055], ["M9", 113.320, 77.055], ["M9", 113.320, 79.055], ["M9", 113.320, 81.055], ["M9", 113.320, 83.055], ["M9", 113.320, 85.055], ["M9", 113.320, 87.055], ["M9", 107.920, 71.055], ["M9", 107.920, 73.055], ["M9", 107.920, 75.055], ["M9", 107.920, 77.055], ["M9", 107.920, 79.055], ["M9", 107.920, 81.055], ["M9", 107.920, 83.055], ["M9", 107.920, 85.055], ["M9", 107.920, 87.055], ["M9", 102.520, 71.055], ["M9", 102.520, 73.055], ["M9", 102.520, 75.055], ["M9", 102.520, 77.055], ["M9", 102.520, 79.055], ["M9", 102.520, 81.055], ["M9", 102.520, 83.055], ["M9", 102.520, 85.055], ["M9", 102.520, 87.055], ["M9", 167.320, 71.055], ["M9", 167.320, 73.055], ["M9", 167.320, 75.055], ["M9", 167.320, 77.055], ["M9", 167.320, 79.055], ["M9", 167.320, 81.055], ["M9", 167.320, 83.055], ["M9", 167.320, 85.055], ["M9", 167.320, 87.055], ["M9", 161.920, 71.055], ["M9", 161.920, 73.055], ["M9", 161.920, 75.055], ["M9", 161.920, 77.055], ["M9", 161.920, 79.055], ["M9", 161.920, 81.055], ["M9", 161.920, 83.055], ["M9", 161.920, 85.055], ["M9", 161.920, 87.055], ["M9", 156.520, 71.055], ["M9", 156.520, 73.055], ["M9", 156.520, 75.055], ["M9", 156.520, 77.055], ["M9", 156.520, 79.055], ["M9", 156.520, 81.055], ["M9", 156.520, 83.055], ["M9", 156.520, 85.055], ["M9", 156.520, 87.055], ["M9", 16.120, 121.055], ["M9", 16.120, 123.055], ["M9", 16.120, 125.055], ["M9", 16.120, 127.055], ["M9", 10.720, 121.055], ["M9", 10.720, 123.055], ["M9", 10.720, 125.055], ["M9", 10.720, 127.055], ["M9", 5.320, 121.055], ["M9", 5.320, 123.055], ["M9", 5.320, 125.055], ["M9", 5.320, 127.055], ["M9", 64.720, 121.055], ["M9", 64.720, 123.055], ["M9", 64.720, 125.055], ["M9", 64.720, 127.055], ["M9", 59.320, 121.055], ["M9", 59.320, 123.055], ["M9", 59.320, 125.055], ["M9", 59.320, 127.055], ["M9", 53.920, 121.055], ["M9", 53.920, 123.055], ["M9", 53.920, 125.055], ["M9", 53.920, 127.055], ["M9", 113.320, 121.055], ["M9", 113.320, 123.055], ["M9", 113.320, 125.055], ["M9", 113.320, 127.055], ["M9", 107.920, 121.055], ["M9", 107.920, 123.055], ["M9", 107.920, 125.055], ["M9", 107.920, 127.055], ["M9", 102.520, 121.055], ["M9", 102.520, 123.055], ["M9", 102.520, 125.055], ["M9", 102.520, 127.055], ["M9", 167.320, 121.055], ["M9", 167.320, 123.055], ["M9", 167.320, 125.055], ["M9", 167.320, 127.055], ["M9", 161.920, 121.055], ["M9", 161.920, 123.055], ["M9", 161.920, 125.055], ["M9", 161.920, 127.055], ["M9", 156.520, 121.055], ["M9", 156.520, 123.055], ["M9", 156.520, 125.055], ["M9", 156.520, 127.055]]
