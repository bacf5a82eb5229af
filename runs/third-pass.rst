Third pass: the top's change stage in rounds
============================================

Scripts of commit ``4e8116e``. The partitions are those of ``second-pass``
(their change stage runs one round, as before, and does nothing new on
them: they have no region groups and no net over the slew limit by
extraction). The top was taken again from its routed database
(``5_2_route``, unchanged since ``second-pass``) through the change stage,
fill, GDS and views, 8 threads.

Causes of the second pass's top misses
--------------------------------------

Read on the second pass's ``5_3_eco`` database with its own extraction
(SS, TT, FF):

- Hold -15.3 ps, ``u_result/line[232]`` to ``line[198]/SI`` at FF: the
  capture clock arrived 50 ps after the launch clock. The capture leaf was
  a clock driver copy of the change stage (``balance_5893576_eco10``), 46 ps
  of its own delay. The copies are created at the centre of their far
  sinks, but they joined no region group, so legalization put them in the
  strips outside the regions: ``balance_5843571_eco8`` stood at
  (261.0, 259.9) um, its ten sinks at y = 202 to 216 um. The long leaf wire
  also gave 11 clock pins over 60 ps at TT (worst 66.8 ps).
- Data slew 416 ps at ``wire2827/A``: a ``scan_en`` net of 40 loads
  (``net4972``, 62.5 fF) whose routed wire sums 6.0 kOhm (single
  resistances up to 577 Ohm) from its driver at x = 317 um to loads at
  x = 231 to 279 um. ``repair_design`` in the change stage estimates new
  wires and did not change this net; its slew grew from 378 to 416 ps after
  routing again.

Changes (``flow/eco.tcl``)
--------------------------

- Clock driver copies, and the new buffers below, join the region group
  that holds most of the cells they drive, so that they stay beside them.
  Buffers that ``repair_design`` and ``repair_timing`` add still join no
  group: with every unchanged cell locked, giving them the group stopped
  legalization (DPL-0017 on ``u_ingress/_1759_``), so they go to the strips
  as in every earlier stage.
- A data net with a pin over the slew limit in the extracted timing gets a
  ``BUFx16f`` at the centre of its loads, which takes them over, so that
  the long wire carries one input pin.
- Rounds: ``eco_rounds`` (top 2, default 1). Each round works on the
  extraction of the routing before it; rounds after the first repair hold
  with ``eco_hold_margin`` (top 5 ps).

Top change stage, 2,465 s
-------------------------

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Detailed route
     - Own extraction after it
   * - before
     -
     -
     - setup +44.4 ps, hold -0.7 ps, 68 slew pins over 320 ps at SS (worst 378.2 ps)
   * - 1
     - 14 clock copies, 18 nets buffered at their loads, repair_design
       29 resized and 28 buffers, 176 hold buffers; 265 cells changed
     - whole block, 0 violations
     - setup +19.2 ps, hold +5.7 ps, 3 clock pins over 55 ps at TT
   * - 2
     - 2 clock copies, 2 nets buffered at their loads, repair_design
       5 resized and 6 buffers, no hold miss at 5 ps; 15 cells changed
     - whole block, 0 violations
     - setup +42.6 ps, hold +5.6 ps, no clock pin over 55 ps at TT,
       2 slew pins over 320 ps at SS (``u_ingress/_1715_/Y`` 330.8 ps,
       ``u_ingress/_1659_/Y`` 324.2 ps)

After the stage: 7,391 cells (4,720 buffers), 535 SLVT (7.2%),
utilization 60.1%, 1,409 flops (``5_3_eco.rpt``).

In round 2, ``repair_design`` printed EST-0027 (no estimated parasitics,
wire load models used) after the extraction: its own estimates of the new
nets are therefore rough, and the round's reroute is judged only by the
extraction after it.

Sign-off run on the second pass's top (not recorded)
----------------------------------------------------

A whole run on the second pass's GDS (``--out`` of its own, 6 cores) was
stopped in DRC when the new build was ready. What it found before that:

- LVS passes: the shorts of the first pass are gone with the abstracts'
  pin windows (the pending row was removed).
- Crossings: 19 unlisted, the MBIST run bit into ``clk``, done and ready
  into ``tck``, and the 16 fail flags into the test data register. The
  synchronisers were in the design but had no entry; entries added.
- Shift and capture hold: 23 endpoints (28 at FF) from input ports into
  ``u_bist_tdr`` registers, worst -103.9 ps at SS (``scan_in[142]`` to
  ``u_bist_tdr/data[2]``; the others from ``tap_*`` ports). In these modes
  the tck registers run on ``clk`` through the clock mux, about 110 ps
  after the register that sign-off refers the input delay to, and the
  ports' minimum input delay is 0. The flow repairs hold with the func
  constraints, where these ports are timed against ``tck`` or with 400 ps.
- Static IR drop 4.96% (VDD) and 4.98% (VSS) against 2%, 121 mW in all.
  In ``ir/VDD.voltage.csv`` each partition is one node, at its centre
  (``u_bank3`` at (467.0, 68.2) um, 34.7 mV), and the four bank nodes are
  the four worst. The worst standard cells, 21.5 mV (3.1%), are fill and
  logic in the 10 um channel between the two banks of each pair (around
  y = 136 um). The partitions alone drop 0.41% and 0.18%. Whether the
  top's grid over the channels and its joins to the banks' M6 pins, or the
  single node for each partition, make the rest is not yet found.

Own checks on this build
------------------------

``make measure`` (the routed ``6_final`` databases; SRAM slack with the
bank's sign-off parasitics), all PASS::

  PASS utilization tme_bank: 57.5 %, target 56 % within 2 points
  PASS utilization tme_arbiter: 63.8 %, target 62 % within 2 points
  PASS utilization tme_top: 60.1 %, no limit at this level
  PASS slvt tme_bank: 20.6 % of 35208 cells, limit 35 %
  PASS slvt tme_arbiter: 27.1 % of 33828 cells, limit 35 %
  PASS slvt tme_top: 7.2 % of 7391 cells, limit 35 %
  PASS channel u_bank0 to u_bank2: 9.95 um, limit 10 um
  PASS channel u_bank1 to u_bank3: 9.95 um, limit 10 um
  PASS sram_slack tme_bank: 4 SRAMs, worst 354.7 ps, limit 30 ps

The IR share (``measure-ir-share``) reads the top's sign-off run and is
given below with it.

``make flat-timing`` (every level's netlist and sign-off parasitics, each
bank copy by its own path, ``sta``), 12 failures::

  flat func SS: setup 6.0 ps (TNS 0.0), hold 22.1 ps (TNS 0.0), no negative slack
  flat func FF: setup 187.8 ps (TNS 0.0), hold -14.7 ps (TNS -215.8), negative slack: hold -14.7 ps
  flat shift SS: setup 2443.0 ps (TNS 0.0), hold -11.5 ps (TNS -19.3), negative slack: hold -11.5 ps
  flat shift FF: setup 2613.3 ps (TNS 0.0), hold -21.6 ps (TNS -55.8), negative slack: hold -21.6 ps
  flat capture SS: setup 4.5 ps (TNS 0.0), hold -70.7 ps (TNS -91.9), negative slack: hold -70.7 ps
  flat capture FF: setup 188.6 ps (TNS 0.0), hold -21.6 ps (TNS -321.0), negative slack: hold -21.6 ps
  flat mbist SS: setup 6.0 ps (TNS 0.0), hold 22.1 ps (TNS 0.0), no negative slack
  flat mbist FF: setup 187.8 ps (TNS 0.0), hold -14.7 ps (TNS -215.8), negative slack: hold -14.7 ps

- func and mbist at FF: ``u_ingress/g_copy[0].copy_now[8]`` to
  ``u_bank0/payload[1198]``, -14.7 ps. The launch clock arrives at
  233.3 ps, the bank register's at 349.6 ps: the partitions' clock feed
  (``partition_clk_root``, repeaters ``wire2974`` to ``wire2981`` and the
  bank's ``delaybuf_*``) is mostly wire, whose delay shrinks less from SS
  to FF than the top tree's cells, and the top's tree is balanced to the
  partitions at SS (``balance_target``).
- capture at SS: ``scan_in[142]`` to ``u_bist_tdr/data[2]``, -70.7 ps, and
  ``u_mbist/done`` to ``u_bist_tdr/u_status_sync/stage1[1]``, -11.5 ps:
  the tck registers run on ``clk`` there, behind the clock mux.

``make clock-levels`` on the ``4_1_cts`` databases (the default) and on
the routed ``6_final`` ones (``CLOCK_STAGE=6_final``), placement estimate
of the wires, both FAIL: register insertion at SS from 428.1 ps
(``u_bank3``) to 528.9 ps (``u_bank1``), top registers 456.9 ps, arbiter
436.0 ps; skew between levels 42 to 162 ps against 40 ps.

Not rerun on this build, since nothing before the change stage changed:
chain reports and shift simulation (``second-pass``: pass at every level),
and the four-state check (pass).

Top sign-off run on this build
------------------------------

``signoff run signoff/tme_top.toml -j 12 --record``, every mode at SS, TT
and FF, 12 cores, 4,732 s::

  PASS  mutants      2 of 2 items passed, 1021 s
  PASS  lvs          7 of 7 items passed, 1648 s
  PASS  grid         7 of 7 items passed, 1808 s
  PASS  macros       11 of 11 items passed, 2910 s
  PASS  crossings    8 of 8 items passed, 3589 s
  PASS  drc          3 of 3 items passed, 3604 s
  OPEN  electrical   20 of 25 items passed, 3696 s
  OPEN  slack        54 of 60 items passed, 3696 s
  PASS  routing      6 of 6 items passed, 3784 s
  PASS  power        4 of 4 items passed, 4150 s
  FAIL  clocks       25 of 26 items passed, 4208 s
  PASS  constrained  33 of 33 items passed, 4208 s
  OPEN  ir           0 of 2 items passed, 4732 s
  SIGNOFF FAIL tme_top (not signed off): 25 passed; failed: clocks; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Figures (``runs/signoff.csv``): setup +55.3 ps, hold -106.2 ps (shift and
capture), 120.78 mW, 18,933 timed endpoints, wire 334,180 um.

- Clock slew at TT 53.1 ps (``u_result/line[205]``), 0 of 1,409 clock
  pins over 60 ps.
- LVS, DRC and crossings pass at the top for the first time. The
  ``constrained`` check passes, so the check_setup note on the 26 tck
  registers behind the clock mux no longer stands in the way.
- electrical: the two slew pins of round 2 (330.8 and 324.2 ps at SS),
  and ``scan_in[142]`` reaches ``u_bist_tdr/data[2]/SI`` with no port
  buffer (the netlist has ``.SI(scan_in[142])``; cause not yet traced).
- slack: only shift and capture hold from input ports into
  ``u_bist_tdr``, -106.2 ps at SS (22 endpoints, 526.1 ps in all), -66.0 ps
  at FF. Func and mbist setup and hold pass at every corner.
- clocks: capture mode at SS, port register skew of ``clk`` 51.0 ps
  against 50 ps, ``u_bist_tdr/data[13]`` at 438.6 ps against a mean of
  387.5 ps. This had no pending row when the run started, so the run's
  verdict is FAIL; the row was added after it.
- ir: 4.958% (VDD, 34.7 mV at ``u_bank3``) and 4.979% (VSS, at
  ``u_bank2``) against 2%. ``make measure-ir-share``: FAIL, the top over its
  2% share, and top plus worst partition 5.299% (VDD) and 5.390% (VSS)
  against 3%.

The levels' own figures beside flat timing, with this run (setup / hold,
ps; ``make flat-timing`` summary)::

  mode     cnr tme_top           tme_bank          tme_arbiter
  func     SS  55.5 / 22.1       3.2 / 29.1        6.0 / 20.3
  func     FF  222.2 / 5.6       69.2 / 4.9        52.4 / 6.9
  shift    SS  2455.3 / -106.2   2166.6 / 29.1     1855.1 / 20.3
  shift    FF  2642.9 / -66.0    2281.3 / 4.9      2089.2 / 6.9
  capture  SS  55.3 / -106.2     3.2 / 29.1        6.0 / 20.3
  capture  FF  222.9 / -66.0     69.2 / 4.9        52.4 / 6.9

Flat, func at FF holds -14.7 ps where every level alone passes: the miss
lies between levels, in the clock arrival of the banks against the top.
