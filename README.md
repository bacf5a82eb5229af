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

Both partitions are signed off: their whole sign-off runs, every mode at
SS, TT and FF, end in SIGNOFF PASS (`second-pass`, scripts of commit
`94e6a4e`). The top is built on them, routed with no router violation,
changed in two rounds on its own extraction and streamed to GDS
(`third-pass`, scripts of commit `4e8116e`). Its whole sign-off run ends
in SIGNOFF FAIL: DRC, LVS, crossings and func timing pass; capture mode's
port register skew (51.0 ps against 50) failed with no pending row, and
shift and capture hold from input ports, two data slew pins, a port with
no buffer and the static IR drop are open (`signoff/pending`). Flat timing
misses hold between levels. RTL is
frozen at `a426dc2`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 operation per cycle | 1.00 | bench `+test=workload` |
| Arrival to result | at most 13 cycles | 10 in every run | bench, all runs |
| MBIST, start to done readable over TCK | at most 3,000 cycles | 2,681 | bench `+test=mbist` |
| Bench runs passing, RTL and netlists | every run | 15 of 15 (partitions), 16 of 16 (top); gate level passes at every level | `second-pass`, `third-pass` |
| Line and branch coverage | 90% | 100% at both partitions, 99.8% and 99.4% at the top | `second-pass`, CI |
| Mutants caught, all and control (at least 85% and 70%) | per level | arbiter 30 of 30 and 20 of 20, bank 28 of 30 and 19 of 20, top 29 of 30 and 19 of 20 | `second-pass`, `first-pass` |
| Setup slack at sign-off, every mode and corner | not negative | bank +3.2 ps, arbiter +6.0 ps, top +55.3 ps | `second-pass`, `third-pass` |
| Hold slack at sign-off | not negative | bank +4.9 ps, arbiter +6.9 ps, top func +5.6 ps at FF; top shift and capture -106.2 ps from input ports | `second-pass`, `third-pass` |
| Clock slew (TT) | at most 60 ps | bank 51.0 ps, arbiter 56.1 ps, top 53.1 ps | `second-pass`, `third-pass` |
| Utilization, bank | 56% | 57.5% | `make measure`, `third-pass` |
| Utilization, arbiter | 62% | 63.8% | `make measure`, `third-pass` |
| SLVT share of cells | at most 35% per level | bank 20.6%, arbiter 27.1%, top 7.2% | `make measure`, `third-pass` |
| Channels between partitions | 10 um | 9.95 um (u_bank0 to u_bank2, u_bank1 to u_bank3) | `make measure`, `third-pass` |
| SRAM path setup slack, func, SS | at least 30 ps | 354.7 ps worst (u_sram way 1, ce_in) | `make measure`, `third-pass` |
| Scan chains | at most 200 flops, within one partition | bank 30 of 171 or 172, arbiter 16 of 165 or 166, top 145 chains of 26 to 173 (24,595 flops); shift simulation passes at every level | `second-pass` |
| Static IR drop | 3% (2% top, 1% partition) | bank 0.41%, arbiter 0.18%; top 4.96% (VDD), 4.98% (VSS); top and worst partition 5.30% and 5.39% (`make measure-ir-share`) | `second-pass`, `third-pass` |
| DRC, LVS, router violations | none | every level passes DRC and LVS; 0 router violations | `second-pass`, `third-pass` |
| Flat timing with extracted parasitics | no violation | setup +4.5 ps worst (capture, SS); hold -14.7 ps in func at FF (ingress to u_bank0), -70.7 ps in capture at SS | `third-pass` |
| Clock levels (skew between levels) | 40 ps | 42 to 162 ps between the banks, the arbiter and the top (placement estimate) | `third-pass` |
| Sign-off | SIGNOFF PASS | tme_bank PASS, tme_arbiter PASS, tme_top FAIL (clocks; ir, slack, electrical open) | `second-pass`, `third-pass` |

Open:

- Top, shift and capture hold from the scan_in and tap ports into the
  `u_bist_tdr` registers, about 100 ps at SS: in those modes the tck
  registers run on `clk` through the clock mux, about 110 ps late, and the
  flow repairs hold only with the func constraints.
- Top, two ingress gate outputs over the 320 ps slew limit after the
  change stage's second round (330.8 and 324.2 ps at SS), and
  `scan_in[142]` drives an SI pin with no port buffer.
- Top, capture mode at SS: port register skew of 51.0 ps against 50 ps at
  the same `u_bist_tdr` registers behind the clock mux; the run's only
  FAIL (its pending row was added after the run).
- Top, static IR drop of 4.96% against 2%. The four banks are the worst
  nodes, and the worst cells (3.1%) lie in the channels between the banks
  of each pair; the cause is not yet found.
- Flat timing misses hold at FF by 14.7 ps (TNS -215.8 ps) on ingress to
  `u_bank0` paths: the bank's clock comes 116 ps after the ingress
  registers' at FF, since the partitions' clock feed is mostly wire, whose
  delay shrinks less from SS to FF than the top tree's cells. The top's
  tree is balanced to the partitions at SS only. Capture mode misses by
  70.7 ps at SS on the same kind of port paths as above.
- Clock levels: the registers' insertion delay spreads over 100 ps between
  the banks at SS (placement estimate of the routed databases), against the
  40 ps allowance of the cross-partition budgets.
- Mutant survivors: bank 15 and 28 (all draw) and 111 (control), top 4.
  Simulation of the whole top with each of bank 15 and 28 in place (8 seeds,
  about 1.9 million results) showed no difference at the ports, and top 4
  flips one bit of a word that the SEC-DED decoder then corrects, so we
  believe none can be seen at the top's ports. A bench that drives the bank
  alone could catch 28 (a free-way mask on a slot that is no post). This
  rests on reasoning and simulation, not on a proof.
- The change stage routes the whole block again, because the detailed
  router reported hundreds of thousands of violations on kept wires
  (`eco`); each round therefore moves wires everywhere.
- Cell counts: 4 x 35,208 + 33,828 + 7,391 placed cells, of which about
  64,000 are repair, hold and clock buffers. Without buffers the design is
  about 118,000 cells against the 111,000 planned.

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
