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

## Status

![Top level after routing (port-leaves)](runs/img/port-leaves_tme_top_final.png)

Release 1.2, the recovery of area and power at unchanged function, targets
and sign-off, is not released: there is no release commit and no tag
`v1.2`.

The latest results come from run `port-leaves` (record *The top with its
early port register leaves delayed*), at commit `f8a2ece`, beside the
locked limits. It ran the make targets that `make signoff` runs, side by
side, in the clone of run `scan-branch` on a copy of that run's build
folder. The flow reruns a stage when the content of its inputs changes:
the partitions' databases, GDS and views came out equal byte for byte to
those of `scan-branch` (and so of `release-1.2e`), and the top was built
again from its stitch stage. Every level gives SIGNOFF PASS:

| Level | Checks passed | Setup | Hold |
|---|---|---|---|
| `tme_bank` | 28 | +4.3 ps | +2.1 ps |
| `tme_arbiter` | 27 | +16.5 ps | +1.8 ps |
| `tme_top` | 29 | +65.0 ps | +6.9 ps |

Every own check passes (`make own-checks` after the top's sign-off):
utilization, channels, SLVT share, SRAM path slack and IR share, the scan
chains and their shift, the memory test on the final netlists, flat timing
in every mode, the scan enable check, the clock levels check, the budget
check and the four-state check.

Against `scan-branch`, whose top failed sign-off on two checks, the top
now:

- hangs its chain end gates on the `scan_en` port buffer's output, so the
  port meets no logic;
- puts a slew buffer half way to a driver more than 50 um from its loads;
- delays, in its change stage, the leaf net of any port register more
  than 30 ps before the mean of its registers at SS
  (`flow/tme_top/eco_steps.tcl`). Port register skew is 34.3 ps at SS
  (53.6 ps in `scan-branch`).

The last step also moved the arbiter's `bc_valid`, whose launching
register shares a delayed leaf net, so the budget check passes: the pin
is 2.3 ps before the arbiter's early mean at FF against its minimum of
-13 ps (26.2 ps before in `scan-branch`).

`scan_en` is timed in shift at every level, with its 2 ns budget and a
minimum of 0, at SS and FF, and meets it at every level and flat: at the
top its worst path, from `scan_en` through a bank's chain end gate to
`scan_out[13]`, keeps +243.1 ps at SS, and flat timing in shift +216.0 ps.
The partitions' `scan_en` pins take a branch of their own from the top's
port. The settling figures are in *Riverview-TME test access*, section
Scan.

The goals of 1.2 were judged on run `release-1.2c`, one `make signoff`
from an empty build folder in a fresh clone of commit `2c2065a` (record
*Release run of 1.2 (second)*), which gave SIGNOFF PASS at every level
with `scan_en` held by case analysis. The figures below come from that
run unless a column names another.

| Goal of 1.2 | release-1.1b | Goal | `release-1.2` | `release-1.2c` | Met in `release-1.2c` |
|---|---|---|---|---|---|
| Cells on hold paths (hold repair and the stitcher's delay cells), bank / arbiter / top | 5,702 / 2,021 / 1,449 | at most 40% (2,280 / 808 / 579) | 445 / 242 / 213 | 445 / 208 / 180 | yes |
| Placed standard cells, the bank counted four times | 180,527 | at most 160,000 | 152,814 | 152,709 (4 x 29,919 + 26,931 + 6,102) | yes |
| Logic power at TT under the workload (level power less 4 mW per SRAM, the top less its partitions), bank / arbiter / top | 11.0 / 4.3 / 10.0 mW | at least 10% lower (9.90 / 3.87 / 9.00) | 9.41 / 4.03 / 6.68 mW | 9.41 / 4.01 / 6.48 mW | bank and top; arbiter 7.3% lower |
| The top's balance buffers | 610 | at most 61 | 39 | 46 | yes |
| Flat late mean of clk at the top's registers, func, SS | 494.6 ps | no later | 510.6 ps | 485.4 ps | yes |
| Utilization, bank / arbiter | 57.7% / 63.9% | 56% / 62% on new outlines | 56.1% / 61.2% | 56.1% / 62.3% | yes |
| Setup at sign-off, bank / arbiter | +3.2 / +17.3 ps | no lower | +4.3 / +7.7 ps | +4.3 / +17.0 ps | bank; arbiter 0.3 ps lower |

Open for 1.2, each in `signoff/pending` with its figure and cause:

- The arbiter's setup, +17.0 ps against its release-1.1b +17.3 ps, after
  three attempts (`release-1.2`, +7.7 ps; the change stage's setup floor
  with threshold voltages alone, +12.3 ps on `release-1.2`'s extraction;
  `release-1.2c`, the floor with a setup repair that leaves buffer removal
  out, +17.0 ps). The worst path is the output `dec0_valid`, whose
  register the tree stage's balance clocks 13 ps after the register that
  the output shares count from. Next: leave the output registers' leaf
  nets out of the balance.
- The arbiter's logic power, 4.01 mW against 3.87 mW (7.3% lower where
  10% is asked), after three attempts (`trial-1.2`, 4.21 mW;
  `release-1.2`, 4.03 mW; `BUFx4` leaf buffers, 3.88 mW estimated on
  `release-1.2`'s database, whose tree missed the arbiter's setup in the
  stopped run `release-1.2b`). Its tree buffers draw 1.09 mW and its flops
  1.89 mW.
- The release commit and tag `v1.2` are not made. On the
  `release-1.2c` build, `make handoff` and `signoff run --release` were
  started at each level and stopped when the machine's disk filled, so
  they give no outcome; they were not repeated.

The targets of release 1.1 in `release-1.2c`, every one met but the
partition budgets and the timing of `scan_en`, with the figures of
`port-leaves` where a row names that run; in `port-leaves` every target is met:

| Target | Limit | `release-1.2c` | `release-1.1b` |
|---|---|---|---|
| Throughput | 1 operation per cycle | 1.00 | 1.00 |
| Arrival to result | at most 13 cycles | 10 in every run | 10 |
| MBIST, start to done readable over TCK | at most 3,000 cycles | 2,681 (RTL); 2,640 on the final netlists, planted faults each in their own flag only | 2,681; 2,640 |
| Bench runs passing, RTL and netlists | every run | 16 of 16 at the top, gate level at every level | the same |
| Line and branch coverage | 90% | 100% at every level | 100% |
| Mutants caught, all and control (at least 85% and 70%) | per level | bank and arbiter 100% and 100%, top 96.7% and 95.0% | bank and arbiter 100% and 100%, top 96.7% and 95.0% |
| Setup slack at sign-off, every mode and corner | not negative | bank +4.3 ps, arbiter +17.0 ps, top +56.1 ps; `port-leaves`: bank +4.3 ps, arbiter +16.5 ps, top +65.0 ps | +3.2, +17.3, +55.0 ps |
| Hold slack at sign-off | not negative | bank +2.1 ps, arbiter +1.9 ps, top +10.6 ps; `port-leaves`: bank +2.1 ps, arbiter +1.8 ps, top +6.9 ps | +5.0, +11.2, +10.0 ps |
| Clock slew (TT) | at most 60 ps | bank 49.2 ps, arbiter 38.7 ps, top 53.3 ps; `port-leaves`: bank 49.2 ps, arbiter 41.4 ps, top 53.6 ps | 54.6, 53.5, 54.9 ps |
| Port register skew | 50 ps | bank 40.6 ps (SS) and 34.4 ps (FF), arbiter 14.2 ps (SS), top 37.3 ps (func, SS) and 32.8 ps (capture, FF); `port-leaves`: bank 40.6 ps (SS), arbiter 14.5 ps (SS), top 34.3 ps (SS), 31.6 ps (TT) and 30.9 ps (FF) | bank 22.3, arbiter 10.8, top 42.1 ps |
| Utilization, bank and arbiter | 56% and 62% | 56.1% and 62.3% | 57.7% and 63.9% |
| SLVT share of cells | at most 35% per level | bank 2.0%, arbiter 6.0%, top 1.7%; `port-leaves`: bank 2.0%, arbiter 6.5%, top 3.1% | 21.1%, 27.5%, 6.9% |
| Channels between partitions | 10 um | 9.98 um | 9.95 um |
| SRAM path setup slack, func, SS | at least 30 ps | 270.6 ps | 241.9 ps |
| Scan chains | at most 200 flops, within one partition | 145 chains at the top of 26 to 173 flops; chain report and shift simulation pass at every level | 145 chains of 26 to 173 flops |
| Static IR drop | 3% (2% top, 1% partition) | top 1.48% (VDD) and 1.34% (VSS); top and worst partition 1.74% and 1.58%; `port-leaves`: top 1.48% and 1.34%, top and worst partition 1.74% and 1.58% | top 1.56% and 1.42%; 1.87% and 1.85% |
| DRC, LVS, router violations | none | every level passes sign-off's DRC, LVS and routing checks | pass |
| 2 ns each way on scan ports in shift, `scan_en` included | every path from `scan_en` timed and met | not met: `scan_en` held by case analysis, so not timed; `port-leaves`: met at every level and flat, worst slack from `scan_en` at SS and FF: bank +510.6 and +1,147.8 ps, arbiter +1,262.0 and +1,661.5 ps, top +243.1 ps (`scan_out[13]`, through a bank) and +522.6 ps, flat +216.0 and +495.0 ps; hold from `scan_en` at FF +35.5, +34.0, +64.8 and +51.8 ps | not timed |
| Flat timing with extracted parasitics | no violation | setup +4.3 ps at SS, hold +2.1 ps at FF, +15.3 ps at SS in shift and capture; `port-leaves`: every mode passes, setup +4.3 ps at SS (func, capture, mbist) and +216.0 ps at SS in shift, hold +2.1 ps at FF | +3.2 ps, +5.0 ps, +7.4 ps |
| Partition budgets in flat timing | every group | fails one group: arbiter `bc_` inputs 2.1 ps early at FF, four modes; `port-leaves`: passes every group, the nearest the arbiter's `bc_valid`, 2.3 ps before its early mean at FF against -13 ps | passes |
| Clock levels, pair by pair | 40 ps bank to arbiter and partition to top, 60 ps otherwise; banks within 20 ps | passes: banks within 9.4 ps at SS, widest pair top to a partition 34.3 of 60 ps; `port-leaves` passes: banks within 6.7 ps, widest pair 38.3 of 60 ps (top to `u_arbiter`, shift, SS) | passes: 12.3 ps, 43.3 of 60 ps |
| Sign-off | SIGNOFF PASS | tme_bank, tme_arbiter and tme_top PASS; `port-leaves`: tme_bank, tme_arbiter and tme_top PASS | PASS, `--release` included |

Weaknesses found in the 1.2 work:

- The flow repairs the paths from `scan_en` for hold, in functional
  operation with the same minimum delay as in shift, but not for setup,
  which only sign-off and the own check `scan-enable` judge in shift. Its
  tree is buffered for slew: in the bank it reaches a clock gate's test
  enable 1,780.6 ps after the pin at SS. At the top the partitions' own
  branch from the port is laid out for its timing only by its place in
  the netlist; in `port-leaves` the path through a bank to `scan_out`
  kept +243.1 ps at SS.
- The tree stage's balance delays a port register on an early leaf net to
  the tree's mean like any other register, which costs its output path
  (the arbiter's `dec0_valid`, 13 ps after the reference register).
- The change stage steps each partition against the top's registers at SS
  only; the arbiter's `bc_` budget at FF is not part of that balance. In
  `port-leaves` `bc_valid` meets it (2.3 ps before the arbiter's early
  mean at FF, against -13 ps) because its launching register shares a
  leaf net that the top's port register step delayed, not through a
  repair aimed at the budget.
- The top's port register step judges at SS alone, and only the early
  side: the late side is left to the tree stage (the latest port register
  is 34.3 ps after the mean at SS in `port-leaves`). It takes as port
  registers every register on a timed path from an input or to an output
  (170 at the top, where sign-off counts 139 in func).
- The change stage's last extraction in `port-leaves` read one pin,
  `u_ingress/g_copy[4].copy_match[13]/SI`, at 320.3 ps of slew at SS; the
  stage does not repair after its last round, and sign-off's extraction
  passes it.
- Setup repair in the change stage can stop on RSZ-0074, a net whose
  global routes do not reach all its pins. Leaving buffer removal out
  cured the arbiter's first round in `release-1.2c`, but its second round
  stopped on a register's output net (`res_list`) after the whole block
  had been routed again; the stage then swaps threshold voltages on the
  paths under the floor.
- `repair_timing -hold` leaves some endpoints unrepaired (RSZ-0066); the
  change stage mends them with a delay cell at the pin (1 in the arbiter,
  5 in the bank).
- The partitions' change stages stopped on `DRT-1231` and routed the whole
  block again; the router then counted violations (92 in the bank, 184 in
  the arbiter) that sign-off's routing check and DRC deck do not find. The
  cause was not traced.
- Mutant survivors at the top: 4 (a forwarded bit that the decoder
  corrects and whose flags the bank clears, seen at no port) and 104 (a
  list reset term that matters only in the first cycle of a reset). The
  bank's 15, 28 and 111 are caught by the bank's own bench only
  (`mutants`).
- The SRAM is the kit's `fakeram_256x128`, with a typical view only and no
  layout, so SRAM timing, power and IR are estimates; the kit has no LVS
  deck, so sign-off traces metal and vias to the cells' pins and extracts
  no device.

Release 1.1 (tag `v1.1`, commit `a349639`) is the latest release. It was
signed off from run `release-1.1b`, one `make signoff` from an empty build
folder in a fresh clone of commit `ec61886`; the release commit differs
from `ec61886` only in files that no build step reads. Release 1.0 (tag
`v1.0`, commit `f702614`) was made from the earlier run `closure` and was
not signed off. Both are described in *Riverview-TME releases*.

The runs are in `runs/`. The reasons for the design's sizes and budgets are
in *Riverview-TME implementation plan*.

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
| `make own-checks` | utilization, channels, SLVT share, SRAM path slack, IR share, scan chains and shift, March C- on the final netlists (`mbist-gate`), flat timing, partition budgets against it (`budget-check`), settling of `scan_en` in shift (`scan-enable`), clock levels, four-state check |
| `make chain-table`, `budget-table` | the generated chain table of `doc/test_chains.rst` and budget tables of `doc/partitions.rst` |
| `make measure-fails`, `chain-report-fails`, `scan-shift-fails`, `mbist-gate-fails`, `flat-timing-fails`, `flat-groups-fails`, `budget-check-fails`, `scan-enable-fails`, `clock-levels-fails`, `xcheck-fails`, `check-floorplan-fails`, `handoff-fails` | each own check on its bad input, where it must fail |

Build results go to `build/`, which may be a link to a cache folder.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model, Murphi models, directed cases and bad inputs |
| `constraints/` | SDC per level and mode |
| `flow/` | synthesis settings and the Tcl stages after synthesis |
| `signoff/` | sign-off configurations, locked limits, bump feed points, and the open list `pending` when an item is open |
| `scripts/` | CI, the floorplan check and the project's own checks |
| `doc/` | interface, plan, partition ports, integration notes, hand-off views, test access, review table |
| `runs/` | run table, run records, recorded figures and layout pictures |
