include = "signoff/aff_release.limits.toml"
design = "bench/aff_release.json"
patience = 3

[files]
synth = "build/flow/aff_release/synth.v"
def = "build/flow/aff_release/final.def"
gds = "build/flow/aff_release/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aff_release.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aff_release.shift.sdc"]

# The bench runs the whole design, whose ports hold the SRAMs
[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Port budgets of the partition budgets document
[[timing.port]]
name = "wn*"
modes = ["func"]
input_ns = [0.0, 0.4288]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rdd*"
modes = ["func"]
input_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rd*"
modes = ["func"]
output_ns = [0.0, 0.5088]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "sc_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.485]
output_ns = [0.0, 5.485]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[allow]]
what = "unread_input"
names = ["window[5]"]
reason = "the release keeps W - 1, which fits in five bits for every window up to 32"
