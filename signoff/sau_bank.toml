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
