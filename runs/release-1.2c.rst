Release run of 1.2 (second)
===========================

``make signoff`` ran once from an empty build folder in a fresh clone of
commit ``2c2065a``, placed beside the locked limits so that the lock check
ran (run ``release-1.2c``). It started at 23:42 and ended at 03:32,
3 h 50 min in all. The partitions were built side by side and the top after
them, as in ``release-1.2``.

All three levels sign off: SIGNOFF PASS at ``tme_bank`` (28 checks),
``tme_arbiter`` (27) and ``tme_top`` (29), the lock check included. Every
own check passes but one: the budget check finds the arbiter's ``bc_``
inputs 2.1 ps before their minimum delay at FF (``bc_valid``, in func,
shift, capture and mbist), so ``make signoff`` ends with the own checks
failed. Flat timing passes (setup +4.3 ps at SS, hold +2.1 ps at FF) and
the clock levels check passes. Of the recovery's goals, the hold cells
(445, 208 and 180), the placed cells (152,709), the bank's and the top's
logic power (9.41 and 6.48 mW), the top's balance buffers (46), both
utilizations (56.1% and 62.3%) and the flat late mean (485.4 ps against
494.6) are met. The arbiter's logic power (4.01 mW against 3.87) and its
setup (+17.0 ps against its +17.3 ps of ``release-1.1b``) are missed,
each after three attempts. With the budget check failed no release was
made from this run.

Attempts before it
------------------

Each change of this run was judged on ``release-1.2``'s databases at the
stage it changes, on copies outside the build (commit ``8a3b6be``):

* The top's partition branches: on ``release-1.2``'s extraction each
  ``BUFx16f`` repeater took 26 ps at SS with its own input beside it and
  30 to 32 ps over a 54 um leg, so the cells and not the wire made a
  branch's delay (``u_bank0``'s six repeaters took 187 of the 265 ps from
  the ``clk`` port to its pin). With a repeater every 100 um instead of 60
  (``partition_branch_step``) the north banks take four, and on
  ``release-1.2``'s placement the tree stage put the latest partition's
  registers at 436.4 ps at SS against 466.7 ps, so the top balances to its
  440 ps target. Global route read -77.8 ps of setup on one path (-80.1 in
  ``release-1.2``, which the change stage repairs) and +5.2 ps of hold.
* The change stage's setup repair: repaired to 0 ps, it had left the
  arbiter at +6.6 ps, and it stopped on RSZ-0074 in both runs of
  ``release-1.2``, after which only threshold voltages were swapped. With
  the leakage stage's floor as its margin (the release-1.1b figure and 1
  ps) and threshold voltages alone, the arbiter's first round ended at
  +12.3 ps on its extraction. The failing pin was a buffer's output
  (``u_list/place4102/Y``), and buffer removal merges that net into the
  buffer's input net, which the resizer builds from the global routes;
  with buffer removal left out (``-skip_buffer_removal``) the repair ran
  through, 34 cells resized, and the first round ended at +16.8 ps on an
  output (floor 8.3 ps) with every other path at or above 18.3 ps.
* The arbiter's clock power: with the tree's 88 ``BUFx8`` leaf buffers
  swapped to ``BUFx4`` on ``release-1.2``'s routed database, the sign-off
  command's power script read 3.88 mW of logic power at TT under the
  workload instead of 4.03 (``BUFx6f``: 3.98).
* The arbiter's outline: 8% growth, from the 8.2% that its cells grew in
  ``release-1.2``, instead of 10%.

Run ``release-1.2b`` (commit ``8a3b6be``, all four changes, started 22:59)
was stopped at 23:41 in the arbiter's change stage. With ``BUFx4`` leaves
the tree stage's balance had put a ``BUFx4`` delay buffer in front of the
result registers' leaf net (20 loads, 40 ps at SS), which clocked
``res_status[1]`` 14 ps after the tree's mean where ``release-1.2``
clocked the result registers 8 ps before it; global route read -2.3 ps on
that output, where ``release-1.2``'s had no output under +12 ps, and the
change stage's
repair ended at -5.7 ps there, against its share less the 10 ps output
margin, on the extraction. That would have left the arbiter's setup under
its release-1.1b figure, which is a target of 1.2, while the power goal is
one of its goals, so the arbiter's tree went back to the tree builder's
own leaf buffers (commit ``2c2065a``) and this run started at 23:42.

Partitions
----------

Both partitions sign off: SIGNOFF PASS at ``tme_bank`` (28 checks) and
``tme_arbiter`` (27), the lock check included. The bank is the same as in
``release-1.2``: its change stage repaired setup up to its new floor of
4.2 ps, which its extraction already met (+5.2 ps), and its figures, cell
counts and power are those of ``release-1.2``. Its change stage again
stopped routing its changed nets on ``DRT-1231`` and routed the whole
block, after which the router counted 92 violations that sign-off's
routing check (0 violations) and DRC deck do not find.

.. list-table:: Arbiter, ``release-1.1b``, ``release-1.2`` and ``release-1.2c``
   :header-rows: 1

   * - Figure
     - release-1.1b
     - release-1.2
     - release-1.2c
   * - Setup, hold at sign-off (ps)
     - +17.3, +11.2
     - +7.7, +2.4
     - +17.0, +1.9
   * - Worst setup path at SS
     - result outputs
     - ``cand0_age[59]`` to ``res_handle[18]``
     - ``dec0_valid`` to its output
   * - Hold cells (tree stage with ``scan_delay_``, global route, change stage)
     - 2,021
     - 242 (190 + 22, 26, 4)
     - 208 (160 + 24, 23, 1)
   * - Placed cells
     - 33,700
     - 26,986
     - 26,931
   * - Core (um), utilization
     - 
     - 77.11 x 76.95, 61.2%
     - 76.25 x 76.41, 62.3%
   * - Logic power at TT under the workload (mW)
     - 4.33
     - 4.03 (-7.0%)
     - 4.01 (-7.3%)
   * - Clock tree buffers, flops (mW)
     - 
     - 1.09, 1.89
     - 1.09, 1.89
   * - Port register skew at FF (ps, limit 50)
     - 10.8
     - 7.2
     - 8.5 (14.2 at SS, ``dec0_valid``)
   * - Clock slew at TT (ps, limit 60)
     - 53.5
     - 48.0
     - 38.7
   * - Static IR drop, VDD
     - 0.18%
     - 0.16%
     - 0.20%

The hold cells are counted by ``scripts/buffer_origins.tcl`` on the
``6_final`` database and the power by ``scripts/power_groups.py`` on the
sign-off command's power files, as in ``release-1.2``.

The arbiter's outline now takes 8% growth and its utilization is 62.3%,
which meets the goal. Its change stage read +3.0 ps of setup on the first
extraction, and its setup repair, now up to the floor of 18.3 ps (8.3 ps
at the outputs, whose shares carry the 10 ps output margin in the flow)
and without buffer removal, ran through in the first round: 31 cells
resized, +5.8 ps on ``dec0_valid``. Routing the changed nets stopped on
``DRT-1231`` and the whole block was routed again (the router then counted
184 violations, which sign-off's routing check and DRC deck do not find).
In the second round the repair stopped on RSZ-0074 after all, on the
register output net ``_0789_`` of ``res_list`` (a rebuffering of a
two-pin net), and the threshold voltage fallback swapped 10 cells; one
path stayed under its floor, ``dec0_valid`` at +5.9 ps against 8.3. The
leakage stage swapped 9,933 cells (SLVT 9,025 to 1,616) and kept setup at
+5.8 ps on its extraction. Sign-off reads +17.0 ps on that output, 0.3 ps
under the arbiter's release-1.1b figure; the next paths, the candidate
inputs into ``res_handle[15]`` and ``res_status[2]``, read +17.1 and
+17.2 ps.

The output's register is clocked late: the tree stage's balance put a
``BUFx4`` delay buffer (``balance_05083``) in front of the six registers
on its leaf net, whose own leaf buffer came early, and on the first
extraction that clocked ``dec0_valid`` 13 ps after the register that the
output shares count from. The balance treats a port register like any
other, so a result register on an early leaf net is delayed to the mean,
which costs its output path. Leaving the output registers' leaf nets out
of the balance, or balancing them to the early side of the mean, is the
next step; it was not tried in this run.

The arbiter's logic power, 4.01 mW, is 7.3% under ``release-1.1b``'s 4.33
mW, against the 10% that the goal asks for. With ``BUFx4`` leaf buffers it
was estimated at 3.88 mW on ``release-1.2``'s database, but in
``release-1.2b`` that tree missed the arbiter's setup (see *Attempts
before it*), and the setup figure is a target of the release where the
power is a goal.
Top
---

``tme_top`` signs off: SIGNOFF PASS (29 checks), setup +56.1 ps (SS),
hold +10.6 ps (FF). Its sign-off ran from 02:20 to 03:14.

Each partition branch now takes a ``BUFx16f`` every 100 um or less: five
on the arbiter's (318.8 um), four on each north bank's (268 um) and three
on each south bank's (132 um), 19 in all against 27. The tree stage put
the latest partition's registers at 436.4 ps at SS on placement estimates
(466.7 ps in ``release-1.2``), under the top's balance target of 440 ps,
so the top's registers were balanced to 440 ps: chains of 4 and 6
register delay cells (6 and 9 in ``release-1.2``) and 46 balance buffers.
On the extraction the change stage read the partitions from 18.5 ps
before to 8.2 ps after the top's registers, took one delay buffer from
the arbiter's pin and added one at three banks::

   eco: latest partition 8.2 ps after the top's registers, 2 register delay chains of 4/6 cells, 19.5 ps a cell at the slow corner, 0 cells taken out of each
   eco: u_arbiter registers 8.2 ps after the top's at the slow corner, 4 delay buffers at its pin, 1 taken out, 0 added
   eco: u_bank0 registers -0.8 ps after the top's at the slow corner, 1 delay buffers at its pin, 0 taken out, 0 added
   eco: u_bank1 registers -9.8 ps after the top's at the slow corner, 1 delay buffers at its pin, 0 taken out, 1 added
   eco: u_bank2 registers -18.5 ps after the top's at the slow corner, 4 delay buffers at its pin, 0 taken out, 1 added
   eco: u_bank3 registers -10.4 ps after the top's at the slow corner, 5 delay buffers at its pin, 0 taken out, 1 added

The test clock feed took 10 buffers at the tree stage and one more in the
change stage::

   eco: 26 registers behind the clock mux, 11 feed buffers; at SS 1.7 ps to 38.4 ps after clk's mean (mean 18.8), at FF -32.9 to -12.7 (mean -23.1)

The change stage repaired setup up to the top's floor of 56 ps (+69.7 ps
on its extraction after two rounds) and the leakage stage swapped 2,552
cells and left +56.1 ps, at its floor. At sign-off the port register skew
is 37.3 ps in func at SS (``u_result/res_data[1]``) and 32.8 ps in capture
at FF (``u_bist_tdr/u_trst_sync/stage1``), against 50 ps.

.. list-table:: Top, ``release-1.1b``, ``release-1.2`` and ``release-1.2c``
   :header-rows: 1

   * - Figure
     - release-1.1b
     - release-1.2
     - release-1.2c
   * - Hold cells (tree stage with ``scan_delay_``, global route, change stage)
     - 1,449
     - 213 (102 + 22, 39, 50)
     - 180 (80 + 14, 41, 45)
   * - Balance buffers (``balance_``)
     - 610
     - 39, with 15 register delay cells in two chains
     - 46, with 10 register delay cells in two chains
   * - Partition branch repeaters
     - 
     - 27
     - 19
   * - Placed cells
     - 7,691
     - 6,152
     - 6,102
   * - Logic power at TT (mW, the top less its partitions)
     - 10.03
     - 6.68
     - 6.48
   * - Clock group power (mW)
     - 5.54
     - 2.70
     - 2.56
   * - Power of the whole top at TT (mW)
     - 122.3
     - 112.4
     - 112.2
   * - Setup, hold at sign-off (ps)
     - +55.0, +10.0
     - +63.2, +10.3
     - +56.1, +10.6
   * - Static IR drop, VDD, VSS
     - 1.56%, 1.42%
     - 1.48%, 1.34%
     - 1.48%, 1.34%


Own checks
----------

``make own-checks`` ran from 03:14 to 03:32. Every check passes but the
budget check.

* Utilization: bank 56.1% (target 56%), arbiter 62.3% (target 62%).
* SLVT share: bank 2.0%, arbiter 6.0%, top 1.7% (limit 35%).
* Channels: 9.98 um between ``u_bank0`` and ``u_bank2`` and between
  ``u_bank1`` and ``u_bank3`` (limit 10 um).
* SRAM paths: 270.6 ps of setup at the least (limit 30 ps).
* IR share: top and worst partition 1.744% (VDD), 1.580% (VSS), limit 3%.
* Chains (145 at the top, 26 to 173 flops), shift simulation at every
  level, March C- on the final netlists (2,640 cycles fault-free; both
  planted faults flag their own way only) and the four-state check pass.
* Flat timing passes in every mode and corner: setup +4.3 ps at SS, hold
  +2.1 ps at FF, +15.3 ps at SS in shift and capture.
* Budget check: 4 failures, one group in four modes::

     FAIL func FF u_arbiter bc_ in: early by 2.1
     FAIL shift FF u_arbiter bc_ in: early by 2.1
     FAIL capture FF u_arbiter bc_ in: early by 2.1
     FAIL mbist FF u_arbiter bc_ in: early by 2.1

  The top's broadcast into the arbiter (``bc_valid``) arrives 2.1 ps
  before the arbiter's early mean at FF, where its minimum input delay is
  0; in ``release-1.2`` the earliest ``bc_`` input came 9.3 ps after it.
  The whole group arrives about 20 ps earlier against the arbiter's mean
  than in ``release-1.2`` (latest 144.8 ps against 165.9 ps at FF), while
  the arbiter's registers sit 3.5 ps before the top's at FF (2.9 ps in
  ``release-1.2``), so the shift lies on the top's side of these paths,
  in their launch or their wiring and hold cells; it was not traced
  further in this run. Flat
  hold on these paths passes; the miss is against the contract that the
  arbiter's own sign-off assumes. The clock contract lets a partition's
  minimum input delays take the flat loss at its inputs, as the banks'
  scan inputs do (-13 ps); that is the next step, not made in this run.
* Clock levels: 0 failures. The banks' late means lie within 9.4 ps at SS
  (9.3 at FF), the widest pair is the top to a partition at 34.3 of 60 ps,
  and a bank to the arbiter comes to 26.5 of 40 ps.

.. list-table:: Late mean arrival of clk in flat timing, func (ps)
   :header-rows: 1

   * - Level
     - ``release-1.1b`` SS
     - ``release-1.2`` SS
     - ``release-1.2c`` SS
     - ``release-1.2c`` FF
   * - top
     - 494.6
     - 510.6
     - 485.4
     - 319.1
   * - ``u_bank0``, ``u_bank1``
     - 483.3, 478.3
     - 522.0, 520.8
     - 487.9, 492.5
     - 312.0, 313.5
   * - ``u_bank2``, ``u_bank3``
     - 490.6, 481.2
     - 510.8, 508.9
     - 483.1, 491.7
     - 304.2, 308.6
   * - ``u_arbiter``
     - 497.1
     - 521.7
     - 488.5
     - 315.6

The top's flat late mean, 485.4 ps, is 9.2 ps earlier than the goal's
494.6 ps and 25.2 ps earlier than in ``release-1.2``: the partitions'
branches are 30 ps shorter in delay at SS, and the top's registers follow
the latest partition down to the 440 ps target of its tree stage.

Release steps
-------------

Since the budget check failed, no release was made from this build. On it,
with the clone's open list in the form it would have in a release (the two
arbiter rows), ``signoff run --release`` was started on ``tme_top`` at
03:15, when its sign-off had ended and the own checks were running, and on
``tme_bank`` and ``tme_arbiter`` at 03:33 together with ``make handoff``,
each into a folder of its own. All four stopped at about 03:45 when the
machine's disk filled (``OSError: [Errno 28] No space left on device`` in
the sign-off command; ``make handoff`` on copying the top's GDS), so none
of them gives an outcome: the release steps of this build failed and were
not repeated. The build's own outputs, its sign-off runs and its own
checks had ended before (03:32).

Pictures: ``img/release-1.2c_tme_top_final.png`` and
``img/release-1.2c_tme_arbiter_final.png`` (the bank's layout is that of
``release-1.2``, ``img/release-1.2_tme_bank_final.png``).

.. image:: img/release-1.2c_tme_top_final.png
   :width: 600

.. image:: img/release-1.2c_tme_arbiter_final.png
   :width: 300
