# Top-level sign-off
include = "signoff/sau.limits.toml"
design = "designs/sau.json"
patience = 4

[files]
synth = "build/flow/sau/synth.v"
odb = "build/flow/sau/final.odb"
gds = "build/flow/sau/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "sau_bank"
lef = "build/flow/sau_bank/views/sau_bank.lef"
gds = "build/flow/sau_bank/final.gds"
lib = { slow = "build/flow/sau_bank/views/sau_bank_SS.lib", typical = "build/flow/sau_bank/views/sau_bank_TT.lib", fast = "build/flow/sau_bank/views/sau_bank_FF.lib" }

[[macro]]
name = "sau_pack"
lef = "build/flow/sau_pack/views/sau_pack.lef"
gds = "build/flow/sau_pack/final.gds"
lib = { slow = "build/flow/sau_pack/views/sau_pack_SS.lib", typical = "build/flow/sau_pack/views/sau_pack_TT.lib", fast = "build/flow/sau_pack/views/sau_pack_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sau_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sau_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched by the flow after synthesis"
