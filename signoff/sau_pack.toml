# Pack partition sign-off
include = "signoff/sau_pack.limits.toml"
design = "designs/sau_pack.json"

[files]
synth = "build/flow/sau_pack/synth.v"
odb = "build/flow/sau_pack/final.odb"
gds = "build/flow/sau_pack/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sau_pack_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sau_pack_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched by the flow after synthesis"

# Port budgets, version 1, derived in the floorplan document from the longest top routes
[[timing.port]]
name = ["pk_in_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.57]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pk_out_*"
modes = ["func"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.57]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.77]
output_ns = [0.0, 0.83]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
