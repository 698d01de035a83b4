include = "signoff/mrigal_aff.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/mrigal_aff/synth.v"
def = "build/flow/mrigal_aff/final.def"
gds = "build/flow/mrigal_aff/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mrigal_aff.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrigal_aff.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "aff_port"
lef = "build/flow/aff_port/aff_port.lef"
gds = "build/flow/aff_port/final.gds"
lib = { slow = "build/flow/aff_port/aff_port_ss.lib", typical = "build/flow/aff_port/aff_port_tt.lib", fast = "build/flow/aff_port/aff_port_ff.lib" }

[[macro]]
name = "aff_release"
lef = "build/flow/aff_release/aff_release.lef"
gds = "build/flow/aff_release/final.gds"
lib = { slow = "build/flow/aff_release/aff_release_ss.lib", typical = "build/flow/aff_release/aff_release_tt.lib", fast = "build/flow/aff_release/aff_release_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Scan ports in functional mode, which the specification leaves to the team
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
