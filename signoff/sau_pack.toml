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
