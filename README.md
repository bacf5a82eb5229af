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

![Top level after routing (closure)](runs/img/tme_top_final.png)

## Release 1.0

This is release 1.0 (tag `v1.0`). It is not signed off. Its figures come from
one `make signoff` run from an empty build folder at commit `1b3f4b3`
(`closure`, 3 h 40 min, record `runs/closure.rst`). On that build,
`signoff run --release` ran on every level at `00e14af` and `make handoff` at
`948cd4b`. Between `1b3f4b3` and the release commit only the top's crossing
list, the open rows of `signoff/pending`, the documents, the generated
tables and the run records changed, none of which a build step reads
(`doc/release.rst`).

- `tme_bank` signs off (SIGNOFF PASS in the closing run and in its release
  run).
- `tme_arbiter` passes every check but slack: one output, `res_handle[6]`,
  misses setup by 0.4 ps at SS.
- `tme_top` passes DRC, LVS, slack, clocks, electrical and IR on its own
  layout. In the closing run it failed crossings (136 scan input paths into
  the partitions that its configuration did not list) and two open rows that
  nothing failed under; both are mended in its configuration, and its
  release run fails on `levels` alone, because the arbiter has not passed.
- Of the project's own checks, utilization, channels, SLVT share, SRAM path
  slack, IR share, chains and shift, March C- on the final netlists and the
  four-state check pass. Flat timing (-0.3 ps setup, -3.2 ps hold), the
  partition budget check (72 misses) and the clock levels check (17 of 18
  over 40 ps) fail, mostly because `u_bank0`'s registers are clocked 106 to
  134 ps after the top's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 operation per cycle | 1.00 | bench `+test=workload`, `closure` |
| Arrival to result | at most 13 cycles | 10 in every run | bench, `closure` |
| MBIST, start to done readable over TCK | at most 3,000 cycles | 2,681 (RTL); 2,640 on the final netlists, planted faults each in their own flag only | bench `+test=mbist`, `make mbist-gate`, `closure` |
| Bench runs passing, RTL and netlists | every run | 16 of 16 at the top, gate level at every level | `closure` |
| Line and branch coverage | 90% | 100% at every level | `closure` |
| Mutants caught, all and control (at least 85% and 70%) | per level | bank and arbiter 100% and 100%, top 96.7% and 95.0% | `closure` |
| Setup slack at sign-off, every mode and corner | not negative | bank +3.5 ps, arbiter -0.4 ps (`res_handle[6]`), top +46.5 ps | `closure` |
| Hold slack at sign-off | not negative | bank +1.2 ps, arbiter +4.9 ps, top +11.5 ps | `closure` |
| Clock slew (TT) | at most 60 ps | bank 49.1 ps, arbiter 54.1 ps, top 54.6 ps | `closure` |
| Port register skew | 50 ps | bank 27.7 ps, arbiter 17.7 ps, top 44.8 ps | `closure` |
| Utilization, bank | 56% | 57.4% | `make measure`, `closure` |
| Utilization, arbiter | 62% | 63.8% | `make measure`, `closure` |
| SLVT share of cells | at most 35% per level | bank 20.5%, arbiter 27.0%, top 5.5% | `make measure`, `closure` |
| Channels between partitions | 10 um | 9.95 um (u_bank0 to u_bank2, u_bank1 to u_bank3) | `make measure`, `closure` |
| SRAM path setup slack, func, SS | at least 30 ps | 261.8 ps worst (way 0, `ce_in`) | `make measure`, `closure` |
| Scan chains | at most 200 flops, within one partition | bank 30 of 171 or 172, arbiter 16 of 165 or 166, top 145 chains of 26 to 173 (24,595 flops); shift simulation passes at every level | `closure` |
| Static IR drop | 3% (2% top, 1% partition) | bank 0.43%, arbiter 0.18%, top 1.56% (VDD) and 1.42% (VSS); top and worst partition 1.89% and 1.84% | `closure` |
| DRC, LVS, router violations | none | every level passes DRC and LVS; 0 router violations | `closure` |
| Flat timing with extracted parasitics | no violation | setup -0.3 ps at SS (func, mbist; `req_valid`), hold -3.2 ps at FF (func, mbist; `res_data[35]`) and -3.3 ps (capture); shift passes | `closure` |
| Clock levels (skew between levels) | 40 ps | 38.2 to 199.1 ps; `u_bank0`'s registers 134.1 ps (SS) and 106.0 ps (FF) after the top's | `closure` |
| Sign-off | SIGNOFF PASS | tme_bank PASS; tme_arbiter OPEN (slack, -0.4 ps); tme_top FAIL (crossings and two open rows, since mended, and levels); release runs: bank PASS, arbiter FAIL (slack), top FAIL (levels only) | `closure`, `doc/release.rst` |

After `v1.0`, main reads the change stage's SDC after its first extraction,
so that its port budgets count from the register that sign-off picks. That
change has run once, in a trial on the closing run's arbiter database, and
no `make signoff` has run with it.

Open:

- Arbiter setup -0.4 ps at `res_handle[6]`. The change stage judged its
  outputs against a port reference picked before its extraction, so it saw
  +14.4 ps. With the SDC read after the extraction it sees the miss, but
  repair_timing made no move on it in a trial (`closure`).
- Clock levels: `u_bank0`'s registers come about 60 ps later once routed
  than the tree stage estimated, on top of the 70 ps that its distance
  from the clock port costs, and late against early arrival adds about
  65 ps to every pair. Flat timing and the budget check miss for the same
  reason, and because the partitions' outputs drive 14 to 36 fF against the
  10 fF of their SDCs. A change of the loads and of the minimum input delay
  was written but not built (`closure`; loads measured in `fourth-pass`).
- The change stage routes the whole arbiter again when the router stops
  with `DRT-1231` on `stage7[93]/SE`; the cause was not found
  (`fifth-pass`).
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
