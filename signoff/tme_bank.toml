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

[[extra_bench]]
top = "tme_bank_tb"
files = ["model/tme_ref_pkg.sv", "tb/tme_tb_pkg.sv", "tb/tme_bank_tb.sv"]
plusargs = ["+test=slots", "+test=window", "+test=reset", "+test=random +seed=1"]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["cand_*", "bist_fail*"]
output_ns = [0.0, 0.83]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.83]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and scan_en stays low in functional use"
