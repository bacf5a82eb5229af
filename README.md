# Riverview-TME

Riverview-TME is the MPI tag-matching engine for one 800 Gb/s port of the NIC.
It takes one 96-bit request per 1.0 GHz cycle (message arrivals, posted
receives and configuration), matches each arrival against the oldest posted
receive with the same context, tag and source, and returns one 40-bit result
per request, in order, ten cycles later. It is built in ASAP7 as a top level,
`tme_top`, holding four copies of the bin bank `tme_bank` (four 256x128 SRAMs
each, one per way of every bin) and one match arbiter `tme_arbiter` (the
16-entry any-tag list and the tournament across the banks), with a March C-
memory BIST reached over TCK and full scan.

![Top level after routing (release-1.1)](runs/img/tme_top_final.png)

## Status

The partitions sign off; the top does not yet. One `make signoff` from an
empty build folder at commit `a962d47`, beside the locked limits (run
`release-1.1`, 2 h 38 min, record `runs/release-1.1.rst`), gives SIGNOFF
PASS at `tme_bank` and `tme_arbiter` and SIGNOFF FAIL at `tme_top` on one
check, the port register skew in capture mode. The figures below come from
it. Release 1.1 was not made from this run.

- The partition budgets now hold as a contract between the levels: port
  delays count from each level's reference register at the edge the timer
  takes, and the allowance is held pair by pair (`doc/plan.rst`, Budgets;
  run `budget-contract`). Every output keeps at least 20 ps of its share in
  flat timing, and flat timing passes in every mode and corner.
- The clock levels check (12 of 160 misses) and the budget check (8
  misses) fail at SS only, and the top's capture port skew is 74.2 ps
  against 50. All three come from the top's clock tree: the south banks
  took one 25 ps delay step too many, and the registers behind the test
  clock mux landed 41 ps early. The change stage now corrects both on the
  extraction; on a copy of this build (run `eco-trial`) the top then signs off
  (capture port skew 31.1 ps), the clock levels and budget checks pass,
  and flat timing misses hold by 8.9 ps on one port path at SS. A clean run at the fix
  commit is still to be made.

Release 1.0 (commit `f702614`) was made from the earlier closing run,
`closure`, and is described in `doc/release.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 operation per cycle | 1.00 | bench `+test=workload`, `release-1.1` |
| Arrival to result | at most 13 cycles | 10 in every run | bench, `release-1.1` |
| MBIST, start to done readable over TCK | at most 3,000 cycles | 2,681 (RTL); 2,640 on the final netlists, planted faults each in their own flag only | bench `+test=mbist`, `make mbist-gate`, `release-1.1` |
| Bench runs passing, RTL and netlists | every run | 16 of 16 at the top, gate level at every level | `release-1.1` |
| Line and branch coverage | 90% | 100% at every level | `release-1.1` |
| Mutants caught, all and control (at least 85% and 70%) | per level | bank and arbiter 100% and 100%, top 96.7% and 95.0% | `release-1.1` |
| Setup slack at sign-off, every mode and corner | not negative | bank +3.2 ps, arbiter +17.3 ps, top +55.1 ps | `release-1.1` |
| Hold slack at sign-off | not negative | bank +5.0 ps, arbiter +11.2 ps, top +10.0 ps | `release-1.1` |
| Clock slew (TT) | at most 60 ps | bank 54.6 ps, arbiter 53.5 ps, top 54.9 ps | `release-1.1` |
| Port register skew | 50 ps | bank 22.3 ps, arbiter 10.8 ps, top 74.2 ps in capture (miss), 31.0 ps in func | `release-1.1` |
| Utilization, bank | 56% | 57.7% | `make measure`, `release-1.1` |
| Utilization, arbiter | 62% | 63.9% | `make measure`, `release-1.1` |
| SLVT share of cells | at most 35% per level | bank 21.1%, arbiter 27.5%, top 6.9% | `make measure`, `release-1.1` |
| Channels between partitions | 10 um | 9.95 um (u_bank0 to u_bank2, u_bank1 to u_bank3) | `make measure`, `release-1.1` |
| SRAM path setup slack, func, SS | at least 30 ps | 241.9 ps worst (way 0, `ce_in`) | `make measure`, `release-1.1` |
| Scan chains | at most 200 flops, within one partition | bank 30, arbiter 16, top 145 chains of 26 to 173 flops; shift simulation passes at every level | `release-1.1` |
| Static IR drop | 3% (2% top, 1% partition) | bank 0.43%, arbiter 0.18%, top 1.56% (VDD) and 1.42% (VSS); top and worst partition 1.87% and 1.85% | `release-1.1` |
| DRC, LVS, router violations | none | every level passes DRC and LVS; 0 router violations | `release-1.1` |
| Flat timing with extracted parasitics | no violation | passes: setup +3.2 ps at SS, hold +5.0 ps at FF; shift +22.8 ps hold at SS with every register clocked | `release-1.1` |
| Partition budgets in flat timing | every group, outputs 10 ps inside their share | 8 misses (south banks' scan inputs, up to 1.8 ps early); every output at least 20 ps inside its share | `release-1.1` |
| Clock levels, pair by pair | 40 ps bank to arbiter and partition to top, 60 ps otherwise; banks within 20 ps | 12 misses at SS: banks spread 36.2 ps, `u_bank2` to the arbiter 40.4 ps; FF passes | `release-1.1` |
| Sign-off | SIGNOFF PASS | tme_bank and tme_arbiter PASS, tme_top FAIL (clocks) | `release-1.1` |

Open:

- Top port register skew in capture (74.2 ps against 50), clock levels and
  budget check, from the top's clock tree as above; rows `clock-levels`
  and `budget-check` in `signoff/pending`. The `eco-trial` fix leaves flat
  hold at -8.9 ps at SS in shift and capture on `trst_n` into
  `u_bist_tdr/u_trst_sync/stage1`, whose clock the feed buffers moved 44 ps
  later; its first round repairs hold with no margin.
- The 25 ps delay step at the partitions' clk pins is wider than the 20 ps
  bank envelope, so one step that the placement estimate decides can take
  the banks out of it; the change stage catches it on the extraction, and
  only after routing.
- The change stage routed the whole arbiter again when the router stopped
  with `DRT-1231` on `stage7[93]/SE` in `fifth-pass` and `closure`. It did
  not stop in `closure-2`, `closure-3` or `release-1.1`; the cause was not
  found.
- Mutant survivors at the top: 4 (a forwarded bit that the decoder
  corrects and whose flags the bank clears, seen at no port) and 104 (a
  list reset term that matters only in the first cycle of a reset). The
  bank's 15, 28 and 111 are caught by the bank's own bench only
  (`mutants`).
- Hold repair margin of 15 ps costs about 2,900 buffers in the bank and
  1,400 in the arbiter (`buffers`).
- The hand-off views and the `--release` runs were not made on
  `release-1.1`, since the top does not sign off.

The runs are in `runs/`. The reasons for the design's sizes and budgets are
in `doc/plan.rst`.

## Tools

The project needs these installed tools: the sign-off command `signoff`
(the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and
for `make model` the Debian package `rumur`.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: everything below that CI runs (`make ci`) |
| `make bench` | the twelve testbench runs on the RTL through `signoff` |
| `make model` | the two Murphi models of the matching protocol and pipeline |
| `make place-tme_bank`, `route-tme_bank`, `final-tme_bank` | one level through placement, detailed routing or GDS (also `tme_arbiter`, `tme_top`) |
| `make views` | the timing and abstract views of every level (LEF, Liberty and SPEF per corner) |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, final netlist and mode SDCs of every level, checked, into `build/handoff/` (`doc/handoff.rst`) |
| `make early` | sign-off's constraint checks on every level before routing |
| `make signoff` | every level to GDS (partitions side by side), the sign-off command on each (`--record`, into `runs/signoff.csv`), then `make own-checks`; step times in `build/signoff/make_signoff.times` |
| `make own-checks` | utilization, channels, SLVT share, SRAM path slack, IR share, scan chains and shift, March C- on the final netlists (`mbist-gate`), flat timing, partition budgets against it (`budget-check`), clock levels, four-state check |
| `make chain-table`, `budget-table` | the generated chain table of `doc/test_chains.rst` and budget tables of `doc/partitions.rst` |
| `make measure-fails`, `chain-report-fails`, `scan-shift-fails`, `mbist-gate-fails`, `flat-timing-fails`, `flat-groups-fails`, `budget-check-fails`, `clock-levels-fails`, `xcheck-fails`, `check-floorplan-fails`, `handoff-fails` | each own check on its bad input, where it must fail |

Build results go to `build/`, which may be a link to a cache folder.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model, Murphi models, directed cases and bad inputs |
| `constraints/` | SDC per level and mode |
| `flow/` | synthesis settings and the Tcl stages after synthesis |
| `signoff/` | sign-off configurations, locked limits, bump feed points, open items |
| `scripts/` | CI, the floorplan check and the project's own checks |
| `doc/` | interface, plan, partition ports, integration notes, hand-off views, test access, review table |
| `runs/` | run table, run records, recorded figures and layout pictures |
