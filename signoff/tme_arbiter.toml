include = "signoff/tme_arbiter.limits.toml"
design = "designs/tme_arbiter.json"

[files]
synth = "build/flow/tme_arbiter/1_synth.v"
odb = "build/flow/tme_arbiter/6_final.odb"
gds = "build/flow/tme_arbiter/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tme_arbiter/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tme_arbiter/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tme_arbiter/capture.sdc"]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["cand*"]
input_ns = [0.0, 0.32]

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
