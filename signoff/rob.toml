include = "signoff/rob.limits.toml"
design = "design.json"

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
