include = ["signoff/tme_top.limits.toml", "signoff/tme_top_bumps.toml"]
design = "design.json"

[files]
synth = "build/flow/tme_top/1_synth.v"
odb = "build/flow/tme_top/6_final.odb"
gds = "build/flow/tme_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tme_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tme_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tme_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tme_top/mbist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "tme_bank"
lef = "build/flow/tme_bank/views/tme_bank.lef"
gds = "build/flow/tme_bank/6_final.gds"
lib = { slow = "build/flow/tme_bank/views/tme_bank_slow.lib", typical = "build/flow/tme_bank/views/tme_bank_typical.lib", fast = "build/flow/tme_bank/views/tme_bank_fast.lib" }

[[macro]]
name = "tme_arbiter"
lef = "build/flow/tme_arbiter/views/tme_arbiter.lef"
gds = "build/flow/tme_arbiter/6_final.gds"
lib = { slow = "build/flow/tme_arbiter/views/tme_arbiter_slow.lib", typical = "build/flow/tme_arbiter/views/tme_arbiter_typical.lib", fast = "build/flow/tme_arbiter/views/tme_arbiter_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and scan_en and test_mode stay low in functional use"

[[coverage.exclude]]
module = "tme_mbist"
text = ["default: state_next = CLEAR;"]
reason = "state codes 6 and 7 are never loaded: reset gives CLEAR and every arm of the state machine names a listed state"

[[allow]]
what = "constant_output"
names = ["res_data[32]"]
reason = "bit 32 lies in the zero field of both result formats of the interface, bits 32 to 28 of a match result and 34 to 32 of a configuration result"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_tdr.run", "u_mbist.done", "u_mbist.ready"]
reason = "the MBIST run bit into the core clock, and done and ready back into tck, each through a two-stage synchroniser (tme_sync)"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_arbiter.scan_in", "u_bank*.scan_in"]
modes = ["func", "capture", "mbist"]
reason = "scan data into the partitions' chains with scan_en low, where no partition register selects its scan input; the partitions' timing views keep their scan arcs for shift mode, so these modes have no setup check from scan_in to clk, and shift mode times the paths"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail"]
to = ["u_bist_tdr.data"]
reason = "the fail flags are held while done is high, and the test data register reads them only through done's synchroniser output (fail | ~done_sync); otherwise every flag reads as failed"
