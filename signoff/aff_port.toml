include = "signoff/aff_port.limits.toml"
design = "bench/aff_port.json"
patience = 2

[files]
synth = "build/flow/aff_port/synth.v"
def = "build/flow/aff_port/final.def"
gds = "build/flow/aff_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aff_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aff_port.shift.sdc"]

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
name = "lnk_*"
modes = ["func"]
input_ns = [0.0, 0.460]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "wn_*"
modes = ["func"]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.470]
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
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between the falling-edge SRAM launch registers and the rising-edge flops of each scan chain"
