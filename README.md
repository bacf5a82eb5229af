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

![Top level after routing](runs/img/tme_top_final.png)

## Status

This is the first full pass. Both partitions are routed, streamed to GDS and
run through the whole sign-off in every mode and corner. The top level is
routed with no router violation and streamed to GDS, and its whole sign-off run was still going when these figures were taken (what it had judged is in `runs/first-pass.rst`). Nothing is signed off. Partition figures come from the RTL and
flow of commit `a426dc2`, the top's from `bd0e63a` (records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 operation per cycle | 1.00 | bench `+test=workload` |
| Arrival to result | at most 13 cycles | 10 in every run | bench, all runs |
| MBIST, start to done readable over TCK | at most 3,000 cycles | 2,681 | bench `+test=mbist` |
| Bench runs passing, RTL and netlists | 12 of 12 | 12 of 12; gate level from random starts passes at both partitions | `first-pass` |
| Line and branch coverage | 90% | 99.8% and 99.4% (top), 100% (partitions) | CI, `first-pass` |
| Mutants caught, all and control (at least 26 of 30, 14 of 20) | per level | top 29 and 19, bank 28 and 19, arbiter 30 and 20 (bench of this commit) | `first-pass` |
| Setup slack at sign-off, every mode and corner | not negative | bank +3.9 ps, arbiter +8.7 ps, top not judged yet (before repair at global route -889.9 ps) | `first-pass` |
| Hold slack at sign-off | not negative | bank +11.5 ps, arbiter +11.6 ps, top not judged yet (-308.6 ps at global route) | `first-pass` |
| Utilization, bank | 56% | 57.4% (routed, with fill left out) | `first-pass` |
| Utilization, arbiter | 62% | 63.9% | `first-pass` |
| SLVT share of cells | at most 35% per level | bank 20.8%, arbiter 26.9%, top 7.2% | `first-pass` |
| Scan chains | at most 200 flops, within one partition | bank 30 of 171 or 172, arbiter 16 of 165 or 166; shift simulation passes | `first-pass` |
| Static IR drop | 3% (2% top, 1% partition) | partitions within 1%; top not judged yet | `first-pass` |
| Router violations, DRC, LVS | none | partitions 0, DRC and LVS pass; top 0 router violations, LVS 36 shorts | `first-pass` |
| Clock and data slew | 60 ps clock, 320 ps data | bank 73 ps clock on 11 pins, 453 ps data on 33; arbiter 65 ps clock on 14 | `first-pass` |
| Flat timing with extracted parasitics | no violation | not run: it reads every level's whole sign-off run, and the top's had not finished | `first-pass` |
| SRAM path setup slack | at least 30 ps | worst 330.0 ps (bank, its sign-off parasitics) | `first-pass` |
| Sign-off | SIGNOFF PASS | FAIL at the partitions, top not finished; rows in `signoff/pending` | `first-pass` |

Open:

- The top's repair after global routing was left out in this pass, because
  `repair_design` had not finished one pass over its 8,434 nets after 20
  minutes. Its long nets inside the result stage and its `scan_en` tree are
  therefore unbuffered, and its timing is far from met.
- At the top, LVS finds 36 shorts where the top's wires cross the
  partitions' margins, which the abstracts leave open so that their pins can
  be reached.
- At the top, the crossing check finds the partitions' `scan_out` pins
  without any timing arc in the partitions' views (they are constant with
  `scan_en` low) and asks for an entry for each; none is written yet.
- The clock and data slews above need a repair on the routed databases; no
  engineering change order has run yet.
- Cell counts: 4 x 34,906 + 33,820 + the top's own, of which about 45,000
  are repair, hold and clock buffers. Without them the design is about
  118,000 cells against the 111,000 planned.
- The partitions' databases predate the last clock tree changes, which only
  touch the top, so `make` rebuilds them from the clock tree stage.
- At the top, OpenSTA's `check_setup` reports the 26 tck-domain registers
  behind the clock mux as seeing both clocks, although no path is timed
  from `clk` into them in func mode.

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
| `make views` | the hand-off views of every level (LEF, Liberty and SPEF per corner) |
| `make early` | sign-off's constraint checks on every level before routing |
| `make signoff` | every level to GDS, the sign-off command on each, then `make own-checks` |
| `make own-checks` | utilization, channels, SLVT share, SRAM path slack, IR share, scan chains and shift, flat timing, clock levels, four-state check |
| `make measure-fails`, `chain-report-fails`, `scan-shift-fails`, `flat-timing-fails`, `clock-levels-fails`, `xcheck-fails`, `check-floorplan-fails` | each own check on its bad input, where it must fail |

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
| `doc/` | interface, plan, partition ports, integration notes, review table |
| `runs/` | run table, run records, recorded figures and layout pictures |
