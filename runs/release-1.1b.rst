Release run: make signoff with the change stage's fixes
=======================================================

``make signoff`` ran once in a fresh clone of commit ``ec61886``, placed
beside the locked limits so that the lock check ran, with an empty
``build/``. It started at 06:18 and ended at 09:11, 2 h 52 min in all. The
partitions were built side by side (bank 8 threads, arbiter 7), the top at
12, and the sign-off runs wrote ``runs/signoff.csv`` (``--record``).

All three levels sign off: SIGNOFF PASS at ``tme_bank`` (28 checks),
``tme_arbiter`` (27) and ``tme_top`` (29), the lock check included. Every
own check passes, among them flat timing, the clock levels check and the
budget check.

What changed since ``release-1.1``
----------------------------------

Only the top's change stage (``flow/eco.tcl``, ``flow/common.tcl``) and a
new file of the partitions' views (``flow/views.tcl``, the register count
behind the clk pin). The partitions' databases, views and sign-off figures
equal those of ``release-1.1``, and the top's up to detailed routing.

* A partition whose registers come after the top's at SS on the
  extraction loses the delay buffer next to its clk pin. Here
  ``u_bank2`` (14.7 ps after the top) and ``u_bank3`` (5.7 ps).
* Delay buffers go on the test clock feed at the mux until the 26
  registers behind it are within half a step of clk's other registers:
  8 feed buffers became 10 (40.2 ps early, then 4.3 ps late).
* Hold repair counts every input of the top from the flat design's mean
  register arrival, which the stage measures from the partitions' clk pins,
  their own mean insertion and their register count. Here the flat mean
  lies 11.3 ps before the top's at SS (24,569 registers, 1,383 at the
  top), so every input was repaired as if it came 11.3 ps earlier.

::

   eco: u_bank2 registers 14.7 ps after the top's at the slow corner, driven by partition_delay_54614
   eco: u_bank3 registers 5.7 ps after the top's at the slow corner, driven by partition_delay_94618
   eco: removed partition_delay_54614, partition_delay_94618
   eco: 26 registers behind the clock mux, -4.3 ps before clk's mean, 10 feed buffers
   eco: flat mean 11.3 ps before the top's at the slow corner (24569 registers, 1383 at the top); inputs repaired for hold from 11.3 ps earlier
   eco: round 1 routed 94 nets again, 0 router violations
   eco: round 2 routed 16 nets again, 0 router violations

Trials before the run
---------------------

``eco-trial`` (in the record of ``release-1.1``) ran the first two changes
on a copy of ``release-1.1``'s top: the top signed off, and flat timing
missed hold by 8.9 ps at SS in shift and capture on ``trst_n`` into
``u_bist_tdr/u_trst_sync/stage1``. The top's own run held that path by
7.3 ps from its reference register ``u_result/line[89]`` (428.1 ps early);
flat timing counts the top's ports from a register picked among every
level's registers, ``u_bank3/gen_inflight[6].held[72]`` at 412.0 ps early,
16.1 ps sooner. The third change answers it.

``hold-trial`` ran the change stage of ``ec61886`` on another copy of the
same routed top at the same 12 threads, then fill, final, GDS, the top's
timing checks alone (``signoff run --only timing``), flat timing, clock
levels and the budget check. Its final DEF is byte for byte the one that
this run built (same MD5), and the figures below equal it.

.. list-table:: ``eco-trial`` against ``hold-trial``
   :header-rows: 1

   * - Figure
     - ``eco-trial``
     - ``hold-trial``
   * - Hold buffers, change stage rounds 1 and 2
     - 24, 4
     - 23, 6
   * - Top's own hold at SS, shift (ps)
     - +5.6
     - +22.0
   * - Flat hold at SS, shift and capture (ps)
     - -8.9 (``trst_n``)
     - +7.4 (``tap_capture``)
   * - Flat hold at FF (ps)
     - +5.0
     - +5.0

Wall time
---------

.. list-table:: Steps (UTC, from ``build/signoff/make_signoff.times``)
   :header-rows: 1

   * - Step
     - Start
     - End
   * - ``tme_arbiter`` flow, then sign-off
     - 06:18
     - 07:12
   * - ``tme_bank`` flow, then sign-off
     - 06:18
     - 07:30
   * - ``tme_top`` flow (after the partitions' views)
     - 07:12
     - 08:01
   * - ``tme_top`` sign-off
     - 08:01
     - 08:57
   * - own checks
     - 08:57
     - 09:11

The partitions' flows ran beside the ``hold-trial`` sessions (at a lower
priority), so this run took longer than ``release-1.1``'s 2 h 38 min.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tme_bank``
     - ``tme_arbiter``
     - ``tme_top``
   * - Sign-off
     - SIGNOFF PASS (28 checks)
     - SIGNOFF PASS (27)
     - SIGNOFF PASS (29)
   * - Setup, hold (ps)
     - +3.2, +5.0
     - +17.3, +11.2
     - +55.0, +10.0
   * - ``release-1.1``
     - +3.2, +5.0
     - +17.3, +11.2
     - +55.1, +10.0
   * - Clock slew at TT, port register skew
     - 54.6 ps, 22.3 ps
     - 53.5 ps, 10.8 ps
     - 54.9 ps, 42.1 ps (capture at FF; 31.1 ps at SS)
   * - Placed cells, utilization
     - 34,784, 57.7%
     - 33,700, 63.9%
     - 7,691, 60.1%
   * - Static IR drop, power (TT)
     - 0.43%, 27.0 mW
     - 0.18%, 4.3 mW
     - 1.56%, 122.3 mW

Excerpts of the sign-off logs (``build/signoff/<level>.log``):

::

   SIGNOFF PASS tme_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tme_arbiter: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 1175 s
   PASS  drc          3 of 3 items passed, 2262 s
   PASS  slack        60 of 60 items passed, 2952 s
   PASS  clocks       26 of 26 items passed, 3278 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS tme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and of the own checks (the output of ``make signoff``):

::

   flat func SS: setup 3.2 ps (TNS 0.0), hold 18.4 ps (TNS 0.0), no negative slack
   flat shift SS: setup 2465.0 ps (TNS 0.0), hold 7.4 ps (TNS 0.0), no negative slack
   flat func FF: setup 274.5 ps (TNS 0.0), hold 5.0 ps (TNS 0.0), no negative slack
   flat timing: 0 failures
   clock levels: 0 failures
   budget check: 0 failures

Own checks: utilization (57.7%, 63.9%, 60.1%), channels (9.95 um), SLVT
share (21.1%, 27.5%, 6.9%), SRAM path slack (241.9 ps), IR share (1.87%
and 1.85%), chains and shift, March C- on the final netlists (2,640 cycles
to done, planted faults each in their own flag), the four-state check,
flat timing, the clock levels check and the budget check pass.

.. list-table:: Flat timing (ps)
   :header-rows: 1

   * - Mode
     - SS setup, hold
     - FF setup, hold
   * - ``func``, ``mbist``
     - +3.2, +18.4
     - +274.5, +5.0
   * - ``shift``
     - +2465.0, +7.4
     - +2676.8, +5.0
   * - ``capture``
     - +3.2, +7.4
     - +276.8, +5.0

The worst setup path is inside the bank (+3.2 ps, as in its own run), the
worst hold at FF the bank's own (+5.0 ps), and the worst hold at SS in
shift and capture the top's input ``tap_capture`` into the registers
behind the clock mux (+7.4 ps; ``trst_n`` there had -8.9 ps in
``eco-trial``). Flat timing counts the top's ports from
``u_bank1/u_wbuf/gen_slot[2].way[3]`` in ``func`` at SS, the top's own run
from ``u_result/line[101]``.

.. list-table:: Late mean arrival of clk in flat timing, func (ps)
   :header-rows: 1

   * - Level
     - ``release-1.1`` SS
     - ``release-1.1b`` SS
     - ``release-1.1b`` FF
   * - top
     - 494.8
     - 494.6
     - 313.6
   * - ``u_bank0``, ``u_bank1``
     - 483.3, 478.3
     - 483.3, 478.3
     - 310.1, 305.5
   * - ``u_bank2``, ``u_bank3``
     - 514.5, 505.0
     - 490.6, 481.2
     - 303.8, 296.1
   * - ``u_arbiter``
     - 497.1
     - 497.1
     - 312.4

Clock levels: all 160 pair, envelope, mode and corner checks pass. The
banks' late means lie within 12.3 ps at SS and 14.0 ps at FF (early 13.7
and 10.2 ps) against 20 ps; the widest pair is the top to ``u_bank1``,
43.3 of 60 ps at SS in shift and capture (43.2 in func); a bank to the
arbiter comes to 16.5 of 40 ps at most (``u_bank2``).

Budget check: every group, mode and corner passes. Every output keeps at
least 20 ps of its share (``u_bank1``'s candidates at 120.0 of 130 ps);
the closest input to its minimum delay is the arbiter's ``bc_now[28]``,
4.8 ps after it at FF, and the south banks' scan inputs come 9.3 ps after
theirs at the least (1.8 ps before it in ``release-1.1``).

After the run, ``make budget-check-fails`` and ``make clock-levels-fails``
ran on this build: each check fails on its bad input as it must (the
candidate budget cut to 150 ps fails the arbiter's candidates in func and
mbist; the credit cut by 100 ps fails that pair alone; the bank early mean
moved by 100 ps reads ``early means spread over 108.5 ps, envelope 20.0 ps``).

Top port register skew: 31.1 ps at SS in ``capture`` (74.2 in
``release-1.1``) and 42.1 ps at FF, where ``u_bist_tdr/u_trst_sync/stage1``
arrives at 251.0 ps against the mean of 293.1 ps; ``func`` 31.0 ps.

The top's views (``flow/views.tcl``) give ``clk`` clock tree paths at SS of
403.2 to 531.9 ps rising and 423.1 to 559.1 ps falling, around the mean
register arrival of 461.3 ps.

Release runs
------------

``signoff run --release`` ran once on each level of the release build, at
commit ``bf8ce71`` (``ec61886`` with the open list emptied), each into a
folder of its own and beside the locked limits, so the lock check ran. The
clone's working copy held the figures that ``--record`` had written to
``runs/signoff.csv``, which the ``record`` check compares.

.. list-table::
   :header-rows: 1

   * - Level
     - Outcome
     - Time
   * - ``tme_bank``
     - SIGNOFF PASS, 29 checks (``lock`` and ``record`` included)
     - 09:11 to 09:53, ``-j 2``
   * - ``tme_arbiter``
     - SIGNOFF PASS, 28 checks (``lock`` and ``record`` included)
     - 09:11 to 09:38, ``-j 2``
   * - ``tme_top``
     - SIGNOFF PASS, 30 checks (``lock``, ``levels`` and ``record``
       included)
     - 09:11 to 10:08, ``-j 9``

The checks that had nothing to judge are the same as in the sign-off runs:
``frozen``, ``antenna`` (the kit has no antenna rules), ``rebuilt`` and
``faults`` at every level, ``levels`` at the partitions and ``macros`` at
the arbiter.

Pictures: ``img/tme_bank_final.png``, ``img/tme_arbiter_final.png``,
``img/tme_top_final.png`` (written by ``make pictures`` on this build; the
partitions' pictures are unchanged from ``release-1.1``).

