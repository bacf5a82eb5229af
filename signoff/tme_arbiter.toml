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
name = ["cand*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = ["bc_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["dec*", "res_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.83]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and scan_en stays low in functional use"
