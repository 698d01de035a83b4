include = "signoff/mrigal_aff.limits.toml"
design = "bench/mrigal_aff.json"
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

# Crossings between clk and pclk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ctl_req_q", "u_apb.sts_req_q", "u_control.ctl_ack_q", "u_control.sts_ack_q"]
reason = "request and acknowledge of the four-phase control and status handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset, asserted asynchronously and released through a synchronizer in the clk domain and in the APB domain's view of it"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "the APB reset, asserted asynchronously and released through its synchronizer in the pclk domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.ctl_data_q"]
to = ["u_control.cmd_q"]
reason = "the control request's opcode and payload, held stable while the request is high and captured on the synchronized rising request"

[[crossing]]
scheme = "qualified"
from = ["u_control.sts_window", "u_control.sts_owed", "u_control.sts_locked", "u_control.sts_link_en", "u_control.sts_last_tag", "u_control.sts_flits", "u_control.sts_in_reset", "u_control.sts_held", "u_control.sts_error", "u_control.ctl_refused_q"]
reason = "the status snapshot and the control write's result, held stable while the acknowledge is high and captured on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB addresses are word aligned, and no register has a writable bit above bit 16"
