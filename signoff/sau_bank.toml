# Bank partition sign-off
include = "signoff/sau_bank.limits.toml"
design = "designs/sau_bank.json"

[files]
synth = "build/flow/sau_bank/synth.v"
odb = "build/flow/sau_bank/final.odb"
gds = "build/flow/sau_bank/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/sau_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sau_bank_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched by the flow after synthesis"

# Port budgets, version 2, derived in the floorplan document
[[timing.port]]
name = ["xb_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rt_*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Link control inputs, rebudgeted in version 2
# These entries stand ahead of "l2_*" and "*", because the first entry that matches a port binds it.
[[timing.port]]
name = ["l2_req_ready", "l2_rsp_valid", "l2_rsp_id"]
modes = ["func"]
input_ns = [-0.03, 0.72]

[[timing.port]]
name = ["l2_req_ready", "l2_rsp_valid", "l2_rsp_id"]
modes = ["shift"]
input_ns = [-0.03, 4.5]

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.77]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
