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

![Top level after routing (release-1.1b)](runs/img/tme_top_final.png)

## Status

Release 1.2, the recovery of area and power at unchanged function, targets
and sign-off, is not released yet. One `make signoff` from an empty build
folder in a fresh clone of commit `94b87f0`, beside the locked limits (run
`release-1.2`, record *Release run of 1.2*, 18:15 to 21:20), gives SIGNOFF
PASS at `tme_bank` (28 checks), `tme_arbiter` (27) and `tme_top` (29), the
lock check included, and every own check passes: flat timing (+4.3 ps
setup at SS, +2.1 ps hold at FF), the budget check and the clock levels
check (banks within 13.1 ps). Four goals of the recovery are missed (table
below), each after fewer than the three attempts that the release asks
for, so no release commit is made from this run and `v1.2` is not tagged;
they stand in `signoff/pending` with their figures and causes.

| Goal of 1.2 | release-1.1b | Goal | `release-1.2` | Met |
|---|---|---|---|---|
| Cells on hold paths (hold repair and the stitcher's delay cells), bank / arbiter / top | 5,702 / 2,021 / 1,449 | at most 40% (2,280 / 808 / 579) | 445 / 242 / 213 | yes |
| Placed standard cells, the bank counted four times | 180,527 | at most 160,000 | 152,814 (4 x 29,919 + 26,986 + 6,152) | yes |
| Logic power at TT under the workload (level power less 4 mW per SRAM, the top less its partitions), bank / arbiter / top | 11.0 / 4.3 / 10.0 mW | at least 10% lower (9.90 / 3.87 / 9.00) | 9.41 / 4.03 / 6.68 mW | bank and top; arbiter 7.0% lower |
| The top's balance buffers | 610 | at most 61 | 39 | yes |
| Flat late mean of clk at the top's registers, func, SS | 494.6 ps | no later | 510.6 ps | no, 16.0 ps later |
| Utilization, bank / arbiter | 57.7% / 63.9% | 56% / 62% on new outlines | 56.1% / 61.2% | bank; arbiter 0.8 points under |
| Setup at sign-off, bank / arbiter | +3.2 / +17.3 ps | no lower | +4.3 / +7.7 ps | bank; arbiter 9.6 ps lower |

Every other target of release 1.1 holds in `release-1.2`: MBIST 2,681
cycles, SRAM paths 270.6 ps, SLVT at most 10.1%, IR share 1.74%, chains at
most 172 flops in one instance, channels 9.98 um, port register skew 36.6
ps at the top (capture at FF), total power 112.4 mW at the top (122.3 in
`release-1.1b`).

Open for 1.2, with cause and next attempt:

- The arbiter's setup, +7.7 ps (goal +17.3 ps), and its logic power, 4.03
  mW (goal 3.87 mW), after one attempt each beyond `trial-1.2` (4.21 mW):
  the default ABC script outside the candidate paths gave 4,832 fewer
  cells but left a path at -8.0 ps after routing, which the change stage
  closed only to +6.4 ps. Its clock tree buffers draw 1.09 mW.
- The arbiter's utilization, 61.2% (goal 62%): its growth setting (10%)
  came from the delay-mapped netlist, which grew 9.5%; the new one grew
  8.2%.
- The top's flat late mean, 510.6 ps (goal 494.6 ps), after two attempts
  (`trial-1.2`, 502.9 ps): the repeater now added at each partition
  branch's end moved the partitions, and the top with them, 20 to 39 ps
  later than in `release-1.1b`.
- The release commit and tag `v1.2`, after the attempts above. On the
  `release-1.2` build, `make handoff` passed every check and `signoff run
  --release` gave SIGNOFF PASS at `tme_bank` and `tme_arbiter` and
  SIGNOFF PASS (30 checks) at `tme_top`.

Weaknesses found in the 1.2 work:

- Setup repair in the change stage can stop on RSZ-0074, a net whose
  global routes do not reach all its pins (the arbiter's
  `u_list/net4101`); the stage then only swaps threshold voltages on the
  failing paths, which closed -8.0 ps there.
- `repair_timing -hold` leaves some endpoints unrepaired (RSZ-0066); the
  change stage mends them with a delay cell at the pin (4 in the arbiter, 5
  in the bank).
- The bank's change stage stopped on `DRT-1231` and routed the whole block
  again; the router then counted 92 violations near the west edge, which
  the sign-off routing and DRC checks do not find. The cause was not traced.


Release 1.1 is signed off. One `make signoff` from an empty build folder
in a fresh clone of commit `ec61886`, beside the locked limits (run
`release-1.1b`, 2 h 52 min, record in `runs/`), gives SIGNOFF
PASS at `tme_bank` (28 checks), `tme_arbiter` (27) and `tme_top` (29),
the lock check included, and every own check passes: flat timing, the
clock levels check and the partition budget check among them. On that
build, `make handoff` and `signoff run --release` on every level ran at
commit `bf8ce71`, which is `ec61886` with the open list emptied
(*Riverview-TME releases*). The figures below come from `release-1.1b`. The
release commit, tagged `v1.1`, differs from `ec61886` only in files that no
build step reads (documents, run records, pictures, generated tables and
the open list).

- The partition budgets hold as a contract between the levels: port delays
  count from each level's reference register at the edge the timer takes,
  and the allowance is held pair by pair (*Riverview-TME implementation plan*, section Budgets; run
  `budget-contract`). Every output keeps at least 20 ps of its share in
  flat timing.
- The change stage corrects the top's clock on the extraction: a partition
  whose registers come after the top's loses one delay step, and the test
  clock feed is balanced; hold repair counts the top's inputs from the flat
  design's mean (runs `eco-trial` and `hold-trial`).

Release 1.0 (commit `f702614`) was made from the earlier run `closure` and
was not signed off; both releases are described in *Riverview-TME releases*.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 operation per cycle | 1.00 | bench `+test=workload`, `release-1.1b` |
| Arrival to result | at most 13 cycles | 10 in every run | bench, `release-1.1b` |
| MBIST, start to done readable over TCK | at most 3,000 cycles | 2,681 (RTL); 2,640 on the final netlists, planted faults each in their own flag only | bench `+test=mbist`, `make mbist-gate`, `release-1.1b` |
| Bench runs passing, RTL and netlists | every run | 16 of 16 at the top, gate level at every level | `release-1.1b` |
| Line and branch coverage | 90% | 100% at every level | `release-1.1b` |
| Mutants caught, all and control (at least 85% and 70%) | per level | bank and arbiter 100% and 100%, top 96.7% and 95.0% | `release-1.1b` |
| Setup slack at sign-off, every mode and corner | not negative | bank +3.2 ps, arbiter +17.3 ps, top +55.0 ps | `release-1.1b` |
| Hold slack at sign-off | not negative | bank +5.0 ps, arbiter +11.2 ps, top +10.0 ps | `release-1.1b` |
| Clock slew (TT) | at most 60 ps | bank 54.6 ps, arbiter 53.5 ps, top 54.9 ps | `release-1.1b` |
| Port register skew | 50 ps | bank 22.3 ps, arbiter 10.8 ps, top 42.1 ps (capture at FF), 31.0 ps in func at SS | `release-1.1b` |
| Utilization, bank | 56% | 57.7% | `make measure`, `release-1.1b` |
| Utilization, arbiter | 62% | 63.9% | `make measure`, `release-1.1b` |
| SLVT share of cells | at most 35% per level | bank 21.1%, arbiter 27.5%, top 6.9% | `make measure`, `release-1.1b` |
| Channels between partitions | 10 um | 9.95 um (u_bank0 to u_bank2, u_bank1 to u_bank3) | `make measure`, `release-1.1b` |
| SRAM path setup slack, func, SS | at least 30 ps | 241.9 ps worst (way 0, `ce_in`) | `make measure`, `release-1.1b` |
| Scan chains | at most 200 flops, within one partition | bank 30, arbiter 16, top 145 chains of 26 to 173 flops; shift simulation passes at every level | `release-1.1b` |
| Static IR drop | 3% (2% top, 1% partition) | bank 0.43%, arbiter 0.18%, top 1.56% (VDD) and 1.42% (VSS); top and worst partition 1.87% and 1.85% | `release-1.1b` |
| DRC, LVS, router violations | none | every level passes DRC and LVS; 0 router violations | `release-1.1b` |
| Flat timing with extracted parasitics | no violation | passes: setup +3.2 ps at SS, hold +5.0 ps at FF; +7.4 ps hold at SS in shift and capture | `release-1.1b` |
| Partition budgets in flat timing | every group, outputs 10 ps inside their share | passes every group, mode and corner; every output at least 20 ps inside its share (`u_bank1` candidates 120.0 of 130 ps) | `release-1.1b` |
| Clock levels, pair by pair | 40 ps bank to arbiter and partition to top, 60 ps otherwise; banks within 20 ps | passes all 160 checks: banks within 12.3 ps at SS (14.0 at FF), widest pair top to `u_bank1` 43.3 of 60 ps | `release-1.1b` |
| Sign-off | SIGNOFF PASS | tme_bank, tme_arbiter and tme_top PASS; `signoff run --release` PASS at every level (29, 28 and 30 checks) | `release-1.1b` |

Open: no item. The open list (`signoff/pending`) held only the clock levels
and budget rows, which this run passes, so it is gone. Weaknesses, each
written down where it was found:

- The 25 ps delay step at the partitions' clk pins is wider than the 20 ps
  bank envelope, so one step that the placement estimate decides can take
  the banks out of it; the change stage corrects it on the extraction, and
  only after routing (`release-1.1`, `release-1.1b`). The flow after
  release 1.1 steps by 13.5 ps.
- The change stage's test clock feed loop repeats the tree stage's loop
  (the `duplicates` tool flags it); they were left apart so that the
  release run's flow files stay as built. The flow after release 1.1 has
  one shared procedure (`flow/clock_balance.tcl`).
- The flat reference offset that the change stage measures (11.3 ps, from
  midway arrivals at SS) is smaller than the offset of the reference
  registers' early arrivals (16.1 ps on `eco-trial`); the second round's
  10 ps hold margin covers the gap, and flat hold keeps 7.4 ps.
- The change stage routed the whole arbiter again when the router stopped
  with `DRT-1231` on `stage7[93]/SE` in `fifth-pass` and `closure`. It did
  not stop in any later run; the cause was not found.
- Mutant survivors at the top: 4 (a forwarded bit that the decoder
  corrects and whose flags the bank clears, seen at no port) and 104 (a
  list reset term that matters only in the first cycle of a reset). The
  bank's 15, 28 and 111 are caught by the bank's own bench only
  (`mutants`).
- Hold repair margin of 15 ps costs about 2,900 buffers in the bank and
  1,400 in the arbiter (`buffers`).
- The SRAM is the kit's `fakeram_256x128`, with a typical view only and no
  layout, so SRAM timing, power and IR are estimates; the kit has no LVS
  deck, so sign-off traces metal and vias to the cells' pins and extracts
  no device.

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
| `signoff/` | sign-off configurations, locked limits, bump feed points, and the open list `pending` when an item is open |
| `scripts/` | CI, the floorplan check and the project's own checks |
| `doc/` | interface, plan, partition ports, integration notes, hand-off views, test access, review table |
| `runs/` | run table, run records, recorded figures and layout pictures |
