Trial of the area and power recovery
====================================

``make signoff`` ran once in a fresh clone of commit ``ea6e201`` beside the
locked limits, with an empty ``build/`` (run ``trial-1.2``). It started at
12:37. The partitions were built side by side at 8 and 7 threads and the
top at 12, as in ``release-1.1b``. The commit holds the first round of the
recovery:

* The chains are rebuilt on the clock tree at the tree stage
  (``flow/scan_order.tcl``): each chain takes whole leaf nets, visits them
  from the latest clock arrival to the earliest, starts and ends on leaves
  within 10 ps of the mean, and a link between two leaves that still misses
  hold takes the kit's delay cells (``scan_delay_``).
* Hold repair keeps 15 ps on paths that cross a level's edge and takes
  5 ps on paths between a level's own registers and SRAMs, and may use the
  kit's delay cells (``HB1xp67`` to ``HB4xp67``).
* The bank's tree builder clusters its gate copies and SRAMs ten at a time
  within 30 um (four within 168 um before).
* The top delays its registers on one chain ahead of its register tree, its
  partition steps are one ``BUFx12f`` (13.5 ps at SS), and the tree stage and
  the change stage share one test clock feed balance.

Tree stage trials
-----------------

Before the run, the tree stage and global route ran on ``release-1.1b``'s
stitched databases (the same placement and chains) to judge each change at
the stage it changes. Hold cells are those named ``hold`` or ``scan_delay_``
at global route.

.. list-table:: tme_bank on release-1.1b's stitched database
   :header-rows: 1

   * - Tree stage
     - Hold cells
     - Tree buffers
     - Setup at global route (ps)
   * - ``release-1.1b`` (15 ps everywhere)
     - 4,982
     - 207 and 28
     - -1.5
   * - Chains on the tree, 5 and 15 ps, buffers only
     - 2,117
     - 207 and 28
     - -1.4
   * - The same with delay cells allowed
     - 745
     - 207 and 28
     - +0.1
   * - And gate copies clustered ten within 30 um
     - 454
     - 89 and 28
     - +1.2

The arbiter went from about 2,000 hold cells to 203 and the top from 992 to
68 with the first three changes together. Clustering the bank's gates
twenty within 40 um instead built a shallower tree with 44 buffers but
heavier leaves (91 ps edges at SS into the gates) and later registers, and
left hold at -6.0 ps, so ten within 30 um was kept.

Partitions
----------

Neither partition signs off. Every other check of both passes.

* ``tme_bank``: SIGNOFF FAIL on hold, -4.7 ps at FF in every mode on one
  chain link, ``gen_inflight[4].held[8]`` to ``held[15]``. Both flops were
  on one leaf net at the tree stage. The change stage copied that net's
  gate buffer for a slow leaf (``gate_buffer_1473017_eco0``), which put the
  capture flop 8.9 ps later once the copy was routed, and the stage had no
  second round to repair it. Its own extraction read the same -4.7 ps
  after routing::

     eco: 3 clock drivers copied for 3 slow leaf nets
     eco: round 1 routed 17 nets again, 0 router violations
     worst slack max 2.68
     worst slack min -4.69

* ``tme_arbiter``: SIGNOFF FAIL on setup, -85.3 ps at SS in func and
  capture from ``scan_in[7]`` into ``stage5[89]/SI``, 12 endpoints, all
  from ``scan_in``. Sign-off times a scan input into its first SI at 1 ns
  with the 650 ps input budget, but the flow kept the scan inputs out of its
  setup repair, so hold repair put two ``HB4xp67`` (102 and 171 ps at SS)
  on the path for the arbiter's -31 ps minimum input delay with no setup
  check. ``release-1.1b``'s buffers on the same paths were faster.

Both causes are fixed in ``16d5417``: the partitions' change stage runs two
rounds, the second repairing hold on the extraction of the first's routing,
and the scan inputs stay in setup repair at every stage. Hold at sign-off
on every other path agrees with the stage estimates: the arbiter keeps
+3.9 ps, and the bank's second worst is +3.0 ps.

.. list-table:: Partitions, ``release-1.1b`` and ``trial-1.2``
   :header-rows: 1

   * - Figure
     - tme_bank 1.1b
     - tme_bank trial
     - tme_arbiter 1.1b
     - tme_arbiter trial
   * - Hold cells (tree stage, global route, change stage)
     - 5,263
     - 455
     - 2,051
     - 213
   * - of which the chains' delay cells
     - none
     - 79
     - none
     - 33
   * - Placed cells
     - 34,784
     - 29,852
     - 33,700
     - 31,868
   * - Utilization
     - 57.7%
     - 55.8%
     - 63.9%
     - 61.9%
   * - Logic power at TT (mW)
     - 10.98
     - 9.99
     - 4.33
     - 4.21
   * - Setup at sign-off (ps)
     - +3.2
     - +5.7
     - +17.3
     - -85.3 (scan inputs)
   * - Hold at sign-off (ps)
     - +5.0
     - -4.7
     - +11.2
     - +3.9

The hold cells are counted by ``scripts/buffer_origins.tcl`` (hold repair at
the tree stage with the stitcher's ``scan_delay_`` cells, the ``hold`` cells
of global route and of the change stage), the power by
``scripts/power_groups.py`` on the sign-off command's power files.

In the bank the tree buffers fell from 2.46 to 1.86 mW (119 cells, 237
before) and the hold buffers from 0.55 to 0.05 mW. The tree builder's 39
dummy loads draw 0.18 mW. The tree stage run again without them on this
run's stitched bank (``tree-trial``) left the registers' arrivals as wide
(307.9 to 344.1 ps at SS against 309.4 to 345.5) with 420 hold cells
against 449, so ``16d5417`` drops them. The same trial with the arbiter's
gates clustered like the bank's saved 21 tree buffers but added 26 balance
buffers, so the arbiter keeps its tree. The arbiter's power barely moved, because
its hold buffers drew only 0.15 mW and its tree (1.13 mW) is unchanged.

The chains keep their count and ports. 728 of the bank's 5,136 links join
two leaf nets (as many as its leaf nets allow), and 79 of them took a delay
cell, none left short. The arbiter has 194 such links and 33 delay cells.

Hold margins
------------

``scripts/hold_gap.tcl`` (``make -f scripts/measure.mk hold-gap-LEVEL``)
times a stage's database as the stage does and the final database on the
sign-off command's extraction and mode constraints, and compares each
endpoint's hold slack. The gap is the stage's slack less sign-off's. The
figures below are func mode at FF on internal endpoints (launch and capture
both the level's own registers or SRAMs), and shift mode gives the same.
"Near" counts the endpoints that the stage left within 10 ps of its margin,
whose gap decides what margin the stage needs.

.. list-table:: Hold gap, stage against sign-off, ps
   :header-rows: 1

   * - Run, level, stage
     - Endpoints
     - p99.9
     - Largest
     - Near
     - Largest near
   * - ``release-1.1b``, arbiter, tree stage
     - 5,283
     - 44.1
     - 47.5
     - 2,084
     - 6.0
   * - ``release-1.1b``, arbiter, global route
     - 5,283
     - 8.5
     - 14.2
     - 1,905
     - 7.3
   * - ``release-1.1b``, bank, tree stage
     - 11,346
     - 166.1
     - 197.3
     - 4,765
     - 15.7
   * - ``release-1.1b``, bank, global route
     - 11,346
     - 19.7
     - 22.7
     - 4,260
     - 13.9
   * - ``trial-1.2``, arbiter, tree stage
     - 5,283
     - 42.9
     - 46.8
     - 153
     - 3.6
   * - ``trial-1.2``, arbiter, global route
     - 5,283
     - 9.9
     - 14.0
     - 149
     - 3.3
   * - ``trial-1.2``, bank, tree stage
     - 11,346
     - 165.2
     - 180.9
     - 738
     - 19.6
   * - ``trial-1.2``, bank, global route
     - 11,346
     - 31.0
     - 38.1
     - 699
     - 4.2

The tree stage's gaps are large because global route repairs again after
it. Against global route the arbiter needs 3.3 ps and the bank 4.2 ps on
``trial-1.2``, under the 5 ps margin, and the change stage closes the rest
on the extraction (its gap is at most 0.3 ps in the arbiter and 3.7 ps in
the bank). On ``release-1.1b`` the bank's near endpoints needed 13.9 ps at
global route, so the 5 ps margin rests on the change stage there. The
bank's one sign-off miss had 15.4 ps at global route and lost it in the
change stage's reroute, which no earlier margin decides.

The script fails on a database of another level, a missing database, a
global-route database without routing guides, a stage report whose hold
line is missing or differs from the script's own figure by more than
0.05 ps, and stage endpoints of which fewer than 90% are found at sign-off.
It reads the sign-off command's copies of the cell libraries where they
exist, because with the kit's own view of the clock gate OpenSTA loses the
clock behind every gate with scan enable high. The top was not measured.

Top
---

The top's first sign-off run was stopped by the kernel for memory
(16 GB in the sign-off process while two partition routes of a second
trial ran beside it), and was run again alone at 15:08. SIGNOFF FAIL on
two checks. Setup is +118.2 ps (capture, SS), hold +6.1 ps (FF).

* ``clocks``: the port register skew in capture is 50.2 ps at TT and
  55.6 ps at FF against 50 ps, on ``u_bist_tdr/u_trst_sync/stage1`` behind
  the clock mux (42.1 ps in ``release-1.1b``). The change stage balances the
  test clock feed at SS only, and its ``BUFx8`` steps scale from SS to FF
  unlike the register delay chain ahead of the top's trees.
* ``levels``: the partitions' own runs failed.

The change stage found every partition 10 to 17 ps before the top's
registers at SS on the extraction and added one 13.5 ps step at each, and
measured the flat mean 5.5 ps before the top's::

   eco: u_bank1 registers -14.3 ps after the top's at the slow corner, 0 delay buffers at its pin, 0 taken out, 1 added
   eco: u_bank3 registers -17.0 ps after the top's at the slow corner, 6 delay buffers at its pin, 0 taken out, 1 added
   eco: flat mean 5.5 ps before the top's at the slow corner (24569 registers, 1383 at the top); inputs repaired for hold from 5.5 ps earlier

The own checks that read the top's sign-off ran after it:

* Flat timing: setup +18.1 ps at SS in func, hold +7.0 ps at SS; at FF
  hold misses by 4.7 ps in every mode, the bank's own miss in each of the
  four placements, and nothing else misses.
* Clock levels: every pair passes, but the banks' late means spread over
  20.3 ps at SS against the 20 ps envelope (``u_bank1`` 484.3 ps to
  ``u_bank2`` 504.6 ps). The top's flat late mean at SS in func is 502.9 ps,
  8.3 ps later than the goal of 494.6 ps.
* Budget check: ``u_bank3``'s ``scan_in`` arrives 2.2 to 2.6 ps before its
  minimum input delay at FF (``scan_in[28]``). Every other group passes.

.. list-table:: Top, ``release-1.1b`` and ``trial-1.2``
   :header-rows: 1

   * - Figure
     - release-1.1b
     - trial-1.2
   * - Hold cells (``hold``, ``scan_delay_``)
     - 1,117
     - 113
   * - Balance buffers
     - 770
     - 113, and one register delay cell
   * - Placed cells
     - 7,691
     - 6,163
   * - Logic power at TT (mW)
     - 10.03
     - 7.07
   * - Clock group power (mW)
     - 5.54
     - 2.95
   * - Flat late mean of clk, SS, func (ps)
     - 494.6
     - 502.9

The register delay ran as one chain ahead of both of the top's trees, and
stopped after one cell because two ``u_mbist`` leaf nets of the free
registers' tree came 100 ps after the gates' registers, so 113 trims
followed. ``7f2401c`` puts a chain ahead of each tree, and on this run's
placement the tree stage then ends with 6 and 4 chain cells and 52 trims.

The placed cells add up to 4 x 29,852 + 31,868 + 6,163 = 157,439, under the
160,000 of the goal, and 23,088 fewer than ``release-1.1b``.

.. image:: img/trial-1.2_tme_top_final.png
   :alt: tme_top after routing, trial-1.2

.. image:: img/trial-1.2_tme_bank_final.png
   :alt: tme_bank after routing, trial-1.2

Open after this run
-------------------

* Bank hold after the change stage's clock driver copies, and the arbiter's
  scan input setup: fixed in ``16d5417``, not yet run.
* The top's port register skew in capture at FF (55.6 ps): the test clock
  feed is balanced at SS only.
* The banks' envelope (20.3 ps) and the flat late mean (502.9 ps): the
  change stage added a whole 13.5 ps step to every partition.
* ``u_bank3``'s scan input minimum delay (2.6 ps early at FF), which the
  plan puts into the partitions' minimum input delays.
* The top's balance buffers (113), answered on the tree stage only.
* The arbiter's logic power (4.21 mW against the goal of 3.87 mW); the
  leakage stage and the split synthesis (``416fc21``, ``16d5417``) were not
  in this run.
* The outlines are unchanged; the bank reaches 55.8% and the arbiter 61.9%
  on them.
