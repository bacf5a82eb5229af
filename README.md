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

![Top level after placement](runs/img/tme_top_place.png)

## Status

This is the trial netlist: the whole design at full size, tested, and every
level synthesized and placed at 1.0 GHz on its floorplan. Nothing is routed
yet and nothing is signed off. Figures come from the RTL and flow of commit `2f370ac`
(runs named in the table).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 operation per cycle | 1.00 | bench `+test=workload` |
| Arrival to result | at most 13 cycles | 10 in every run | bench, all runs |
| MBIST, start to done readable over TCK | at most 3,000 cycles | 2,681 | bench `+test=mbist` |
| Bench runs passing | 12 of 12 | 12 of 12 | `make bench` |
| Line and branch coverage | 90% | passes | signoff coverage, `top-mutants` |
| Mutants caught, all and control | 85%, 70% | 96.7%, 95% | signoff mutants, `top-mutants` |
| Setup WNS at SS after placement, bank | within 50 ps of the period | +0.9 ps | `trial-placement` |
| Setup WNS at SS after placement, arbiter | within 50 ps | -38.3 ps | `trial-placement` |
| Setup WNS at SS after placement, top | within 50 ps | +60.1 ps (partitions as views) | `trial-placement` |
| Utilization, bank | 56% | 53.8% (placed) | `trial-placement` |
| Utilization, arbiter | 62% | 60.4% (placed) | `trial-placement` |
| SLVT share, bank, arbiter, top | at most 35% | 25.1%, 23.8%, 10.2% | `trial-placement` |
| Scan chains | at most 200 flops, within one partition | not stitched yet | planned |
| Static IR drop | 3% (2% top, 1% partition) | not run | planned |
| Flat timing with extracted parasitics | no violation | not run | planned |
| SRAM path setup slack | at least 30 ps | not run | planned |
| DRC, LVS, sign-off | SIGNOFF PASS | not run | planned |

Open, besides everything after placement:

- The arbiter's path from the candidate pins through the age tournament to
  the list's valid bits misses by 38 ps after placement, before clock trees
  and wires, and needs an RTL change before routing.
- The testbench does not yet play the 17 counterexample cases of the
  pipeline model (`tests/cases/model_counterexamples.txt`).
- The outlines are larger than planned and the partitions sit below their
  utilization targets (bank 53.8% of 56%, arbiter 60.4% of 62%).
- At the top, the tck-domain flops behind the clock mux see two clocks in
  `check_setup`, and the partitions' unstitched `scan_out` pins are
  unconstrained.
- Two mutants survive because their change cannot reach the ports
  (`runs/top-mutants.rst`).

The runs are in `runs/`. The reasons for the design's sizes and budgets are
in `doc/plan.rst`.

## Tools

The project needs these installed tools: the sign-off command `signoff`
(the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
`read_slang`, Verilator, KLayout, and for `make model` the Debian package
`rumur`.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: everything below that CI runs (`make ci`) |
| `make bench` | the twelve testbench runs on the RTL through `signoff` |
| `make model` | the two Murphi models of the matching protocol and pipeline |
| `make synth-tme_bank`, `place-tme_bank` | one level through synthesis or placement (also `tme_arbiter`, `tme_top`) |
| `make early` | sign-off's constraint checks on every level before routing |
| `make all` | every level through placement |

Build results go to `build/`, which may be a link to a cache folder.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model, Murphi models, directed cases |
| `constraints/` | SDC per level and mode |
| `flow/` | synthesis settings and the Tcl stages after synthesis |
| `signoff/` | sign-off configurations, locked limits, open items |
| `scripts/` | CI and the project's own floorplan check |
| `doc/` | interface, plan, partition ports, integration notes, review table |
| `runs/` | run table, run records and layout pictures |
