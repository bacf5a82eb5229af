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

![Top level after routing (closure-3)](runs/img/tme_top_final.png)

## Status

Every level signs off. One `make signoff` run from an empty build folder
at commit `2cbf4d3` (`closure-3`, 2 h 54 min, record `runs/closure-3.rst`)
gives SIGNOFF PASS at `tme_bank`, `tme_arbiter` and `tme_top`, and the
figures below come from it.

- Of the project's own checks, flat timing passes in every mode and corner,
  as do utilization, channels, SLVT share, SRAM path slack, IR share,
  chains and shift, March C- on the final netlists and the four-state
  check.
- The clock levels check (18 of 18 pairs and corners over 40 ps) and the
  partition budget check (54 misses) fail, and are open in
  `signoff/pending`.

Release 1.0 (tag `v1.0`, commit `f702614`) was made from the earlier
closing run, `closure`, and is described in `doc/release.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 operation per cycle | 1.00 | bench `+test=workload`, `closure-3` |
| Arrival to result | at most 13 cycles | 10 in every run | bench, `closure-3` |
| MBIST, start to done readable over TCK | at most 3,000 cycles | 2,681 (RTL); 2,640 on the final netlists, planted faults each in their own flag only | bench `+test=mbist`, `make mbist-gate`, `closure-3` |
| Bench runs passing, RTL and netlists | every run | 16 of 16 at the top, gate level at every level | `closure-3` |
| Line and branch coverage | 90% | 100% at every level | `closure-3` |
| Mutants caught, all and control (at least 85% and 70%) | per level | bank and arbiter 100% and 100%, top 96.7% and 95.0% | `closure-3` |
| Setup slack at sign-off, every mode and corner | not negative | bank +0.09 ps, arbiter +3.8 ps, top +71.9 ps | `closure-3` |
| Hold slack at sign-off | not negative | bank +6.1 ps, arbiter +8.7 ps, top +10.3 ps | `closure-3` |
| Clock slew (TT) | at most 60 ps | bank 54.9 ps, arbiter 50.9 ps, top 50.7 ps | `closure-3` |
| Port register skew | 50 ps | bank 27.3 ps, arbiter 24.5 ps, top 48.4 ps (capture) | `closure-3` |
| Utilization, bank | 56% | 57.8% | `make measure`, `closure-3` |
| Utilization, arbiter | 62% | 63.9% | `make measure`, `closure-3` |
| SLVT share of cells | at most 35% per level | bank 20.9%, arbiter 26.9%, top 6.7% | `make measure`, `closure-3` |
| Channels between partitions | 10 um | 9.95 um (u_bank0 to u_bank2, u_bank1 to u_bank3) | `make measure`, `closure-3` |
| SRAM path setup slack, func, SS | at least 30 ps | 291.1 ps worst (way 0, `ce_in`) | `make measure`, `closure-3` |
| Scan chains | at most 200 flops, within one partition | bank 30 of 171 or 172, arbiter 16 of 165 or 166, top 145 chains of 26 to 173; shift simulation passes at every level | `closure-3` |
| Static IR drop | 3% (2% top, 1% partition) | bank 0.43%, arbiter 0.21%, top 1.56% (VDD) and 1.42% (VSS); top and worst partition 1.82% and 1.85% | `closure-3` |
| DRC, LVS, router violations | none | every level passes DRC and LVS; 0 router violations | `closure-3` |
| Flat timing with extracted parasitics | no violation | passes: setup +28.0 ps at SS, hold +6.7 ps at FF (func, capture, mbist); shift +4.7 ps hold at SS | `closure-3` |
| Clock levels (skew between levels) | 40 ps | 41.3 to 93.6 ps; partitions' registers within 17.6 ps (SS) and 13.0 ps (FF) of the top's | `closure-3` |
| Partition budgets in flat timing | every group | 54 group, mode and corner misses | `closure-3` |
| Sign-off | SIGNOFF PASS | tme_bank, tme_arbiter and tme_top PASS | `closure-3` |

Open:

- Clock levels: the tree stage now estimates the top's clock wires at
  M7's resistance, and every partition lands within 17.6 ps of the top.
  The check takes late against early arrival, which differs by 68 to 77 ps
  on each tree of about 470 ps at SS, so every pair stays over 40 ps after
  five attempts (`clock-levels`, `closure-3`).
- Budget check: the partitions' outputs come about 30 ps later in flat
  timing than their own runs count, because flat timing launches them on
  the late arrival of the whole clock path and counts from the level's
  mean. The arbiter's scan inputs and `rst_n` come up to 18.9 ps before its
  mean clock against a minimum delay of 0. Flat timing passes on all of
  these paths (`closure-3`).
- The bank's output `cand_handle[55]` meets setup by 0.09 ps, and the
  bank's stages repair setup with no margin. The top's capture port
  register skew is 48.4 ps against 50 ps.
- The change stage routed the whole arbiter again when the router stopped
  with `DRT-1231` on `stage7[93]/SE` in `fifth-pass` and `closure`. It did
  not stop in `closure-2` or `closure-3`; the cause was not found.
- Mutant survivors at the top: 4 (a forwarded bit that the decoder
  corrects and whose flags the bank clears, seen at no port) and 104 (a
  list reset term that matters only in the first cycle of a reset). The
  bank's 15, 28 and 111 are caught by the bank's own bench only
  (`mutants`).
- Hold repair margin of 15 ps costs about 2,900 buffers in the bank and
  1,400 in the arbiter (`buffers`).
- The top's timing views give a minimum clock tree path above the maximum
  at TT and FF, not traced (`doc/integration.rst`).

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
