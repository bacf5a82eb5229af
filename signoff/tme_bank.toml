include = "signoff/tme_bank.limits.toml"
design = "designs/tme_bank.json"

[files]
synth = "build/flow/tme_bank/1_synth.v"
odb = "build/flow/tme_bank/6_final.odb"
gds = "build/flow/tme_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tme_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tme_bank/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tme_bank/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tme_bank/mbist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[timing.port]]
name = ["bc_*", "dec_*", "bist_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["cand_*", "bist_fail*"]
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.83]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and scan_en stays low in functional use"
