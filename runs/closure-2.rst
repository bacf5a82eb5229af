Second closing run: make signoff at one commit
==============================================

``make signoff`` ran once in a fresh clone of commit ``ea2f67d`` with an
empty ``build/``, with no restart and no stage brought up to date by hand.
It started at 13:42 and ended at 16:39, 2 h 56 min in all. The partitions were
built side by side (bank 8 threads, arbiter 7), the top at 12. The figures
of the three sign-off runs are in ``runs/signoff.csv`` (written by
``--record``) and in the run table.

The bank signs off. The arbiter passes slack (+3.2 ps) and fails only on
one clock pin whose slew is 60.9 ps at TT against 60 ps. The top passes every
check that judges its own layout, crossings, clocks and electrical among
them, and fails only on ``levels``, because the arbiter failed. Among the
own checks, flat timing now passes in every mode and corner; the partition
budget check and the clock levels check still fail.

What changed since ``closure``
------------------------------

* The top's partition clock branches follow paths around the partitions,
  from a clk port at the die's centre line (``clock-levels``).
* The top's delay buffers for gated registers stand in front of their gate,
  and the top's registers are balanced to the latest partition (497.4 ps at
  SS on the tree stage's estimates, against the 480 ps target).
* Every stage after the tree picks the register that its port budgets count
  from on placement wires, and the change stage on its extraction
  (``arbiter-closure``).
* The arbiter's output registers move half of the way to their port buffers
  in placement (40 of them in this run, ``arbiter-closure``).
* The partitions' SDCs load their outputs with 25 fF (bank) and 15 fF, or
  25 fF on the decisions (arbiter), the largest loads that the top's wiring
  put on them in ``closure``, rounded up.
* The arbiter's pending row for slack is removed.

Wall time
---------

.. list-table:: Steps (UTC, from ``build/signoff/make_signoff.times``)
   :header-rows: 1

   * - Step
     - Start
     - End
   * - ``tme_arbiter`` to GDS and views
     - 13:42
     - 14:20
   * - ``tme_bank`` to GDS and views
     - 13:42
     - 14:35
   * - ``tme_arbiter`` sign-off (``-j 7``)
     - 14:20
     - 14:29
   * - ``tme_bank`` sign-off (``-j 7``)
     - 14:35
     - 14:49
   * - ``tme_top`` to GDS (12 threads)
     - 14:35
     - 15:23
   * - ``tme_top`` sign-off (``-j 14``)
     - 15:23
     - 16:23
   * - own checks
     - 16:23
     - 16:39

.. list-table:: Longest stages (s)
   :header-rows: 1

   * - Stage
     - ``tme_bank``
     - ``tme_arbiter``
     - ``tme_top``
   * - global placement
     - 152
     - 69
     - 182
   * - tree
     - 183
     - 113
     - 167
   * - global route
     - 285
     - 189
     - 188
   * - detailed route
     - 1,496
     - 1,037
     - 746
   * - change stage
     - 827
     - 609
     - 1,280

The arbiter's change stage is incremental in this run: one round, 8 cells
changed, 19 nets routed again, 0 router violations, with no ``DRT-1231``
(2,000 s in ``closure``, which routed the whole block again). The bank
took one round (20 nets) and the top two (102 and 32 nets), each with 0
router violations.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tme_bank``
     - ``tme_arbiter``
     - ``tme_top``
   * - Verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF FAIL: clocks; 25 checks pass
     - SIGNOFF FAIL: levels (the arbiter); 27 checks pass
   * - Setup, worst
     - +0.09 ps (``cand_handle[55]``, SS)
     - +3.2 ps (``res_handle[2]``, SS)
     - +55.6 ps (capture, SS)
   * - Hold, worst
     - +6.1 ps (FF)
     - +7.2 ps (FF)
     - +10.4 ps (FF, ``scan_in[130]`` to ``u_arbiter``)
   * - Clock slew at TT, skew
     - 54.9 ps, 68.0 ps
     - 60.9 ps, 52.2 ps
     - 52.8 ps, 90.0 ps
   * - Port register skew
     - 27.3 ps
     - 23.9 ps
     - 48.3 ps (capture, SS; 18.6 ps in func)
   * - Placed cells
     - 34,855
     - 33,680
     - 7,691 (137,517 logic cells at every level)
   * - Utilization
     - 57.8%
     - 63.9%
     - 60.1%
   * - Static IR drop
     - 0.43%
     - 0.21%
     - 1.56% (VDD, at the ``u_bank1`` node), 1.42% (VSS)
   * - Mutants caught (all, control)
     - 100%, 100%
     - 100%, 100%
     - 96.7%, 95.0%
   * - Power on the workload
     - 26.9 mW
     - 4.3 mW
     - 122.1 mW

The bank's worst setup is an output, ``cand_handle[55]``, which now drives
25 fF in the SDC, and it passes by 0.09 ps. The bank's stages repair setup
with no margin, so this output has none left. A margin on the bank's
outputs, or its output registers moved toward their pins as in the
arbiter, is the next step there.

The arbiter's clock pin
-----------------------

The arbiter's only miss is the clock slew at one register,
``u_list/g_entry[5].handle_q[7]``::

    fail slew/func/TT: 60.892 ps (at most 60), u_list/g_entry[5].handle_q[7]$_DFF_P_/CLK; 1 of 2642 pins over

The change stage copies the driver of every clock leaf net with a sink
over 55 ps at TT, at the start of each round. With one round and no whole
reroute, nothing was left to act on its own result, which it printed
("11 clock pins over 55 ps at the typical corner after the change"). In
``closure`` the whole reroute had added a round, and the top takes two.
The stage now takes another round while clock pins stay over 55 ps,
twice at most (``ba71cfe``).

That change ran in a trial on this run's routed arbiter (``5_2_route``),
through fill, GDS and views, followed by the arbiter's sign-off
(``arbiter-clock-trial``): the second round copied 2 clock drivers, routed
6 nets again with 0 router violations and left 0 clock pins over 55 ps.

.. list-table:: ``tme_arbiter``, same routed database
   :header-rows: 1

   * - Figure
     - ``closure-2``
     - ``arbiter-clock-trial``
   * - Verdict
     - SIGNOFF FAIL (clocks)
     - SIGNOFF PASS, 27 checks
   * - Clock slew at TT
     - 60.9 ps
     - 50.9 ps
   * - Setup, worst
     - +3.2 ps
     - +3.8 ps
   * - Hold, worst
     - +7.2 ps
     - +8.7 ps
   * - Placed cells
     - 33,680
     - 33,682

The top of this run was built on the arbiter's views from ``closure-2``,
not the trial's, so the trial is not part of a whole run.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Utilization, SLVT share
     - PASS: bank 57.8% (target 56%), arbiter 63.9% (62%), top 60.1%; SLVT
       20.9%, 26.9%, 6.8%
   * - Channels
     - PASS: 9.95 um between ``u_bank0`` and ``u_bank2`` and between
       ``u_bank1`` and ``u_bank3``
   * - SRAM path setup slack (func, SS)
     - PASS: worst 291.1 ps (way 0, ``ce_in``)
   * - IR share
     - PASS: top and worst partition 1.819% (VDD) and 1.845% (VSS) against 3%
   * - Chains and shift
     - PASS: bank 30 chains of 171 or 172 flops, arbiter 16 of 165 or 166,
       top 145 chains of 26 to 173 flops (24,595 flops); the shift
       simulation passes at every level
   * - March C- on the final netlists
     - PASS: done readable 2,640 cycles after the update; faults planted in
       ``u_bank0`` way 1 and ``u_bank3`` way 2 each show in their own flag
       only (2,660 and 2,680 cycles)
   * - Flat timing
     - PASS: setup +27.3 ps at SS and hold +4.8 ps at FF in func, capture and
       mbist (``u_arbiter`` ``bc_``), shift +2,443.5 ps and +9.3 ps
   * - Budget check
     - FAIL: 72 group, mode and corner checks
   * - Clock levels
     - FAIL: 16 of 18 pairs and corners over 40 ps
   * - Four-state check
     - PASS

Flat timing passes because the levels now meet each other (below): in
``closure`` it missed setup by 0.3 ps at ``req_valid`` and hold by 3.2 ps
at ``res_data[35]``, both from ``u_bank0``'s late registers.

Clock levels
------------

.. list-table:: Mean register arrival, extracted (ps, late / early), and
   each partition's offset of the means after the top's
   :header-rows: 1

   * - Tree
     - Slow
     - Fast
     - Offset SS / FF, ``closure``
     - Offset SS / FF, ``closure-2``
   * - top
     - 483.6 / 417.1
     - 309.5 / 268.9
     - 
     - 
   * - ``u_bank0``
     - 496.2 / 419.6
     - 323.2 / 276.1
     - 134.1 / 106.0
     - 12.6 / 13.7
   * - ``u_bank1``
     - 488.0 / 412.0
     - 316.3 / 269.8
     - 36.2 / 32.5
     - 4.3 / 6.8
   * - ``u_bank2``
     - 525.3 / 448.3
     - 330.2 / 284.6
     - 7.0 / 4.7
     - 41.7 / 20.6
   * - ``u_bank3``
     - 515.7 / 439.7
     - 322.3 / 277.6
     - 21.9 / 9.4
     - 32.1 / 12.8
   * - ``u_arbiter``
     - 512.8 / 438.2
     - 322.4 / 277.7
     - 23.3 / 11.6
     - 29.2 / 12.9

The north banks, which were 134 and 36 ps late, now come 4 to 14 ps after
the top. The tree stage had balanced every partition within 7 ps of the
top at SS and 16 ps at FF. Extracted, the top's own registers come earlier
than the tree stage estimated, as in ``branch-trial``, and the south banks
and the arbiter, whose branches end in delay buffers that do not speed up
with the extraction, land 29 to 42 ps after the top at SS. The clock
levels check takes late against early arrival, which adds about 65 ps at
SS and 40 ps at FF to every pair, so only ``u_bank0`` and ``u_bank3``
against the arbiter meet 40 ps, at FF (39.7 and 38.2 ps).

Budget check
------------

The 72 misses fall in three groups:

* Outputs late against their own level's mean clock at SS: the banks'
  candidates by 30.2 to 30.7 ps and ``bist_fail`` by 8.9 to 11.2 ps, the
  arbiter's result by 27.3 ps and decisions by 3.4 to 12.6 ps. Each
  partition's sign-off meets the same outputs (the bank's
  ``cand_handle[55]`` by 0.09 ps, the arbiter's ``res_handle[2]`` by 3.2
  ps) against its own tree's mean. In flat timing the launch takes the late
  arrival through the top's branch as well, so the output comes about
  30 ps later against the level's mean than the partition's own run counts.
* Inputs early at FF and SS: ``scan_in`` at the south banks and the arbiter
  by 3.1 to 13.2 ps, the arbiter's ``bc_`` by 4.9 to 8.4 ps and ``rst_n`` by
  4.4 to 5.3 ps, against a minimum input delay of 0, because these
  partitions' registers now come 29 to 42 ps after the top's.
* The arbiter's ``cand1_`` inputs late against ``u_bank1``'s mean by 13.1 ps,
  against the 280 ps that the candidate budget less the allowance leaves.

Flat timing passes on every one of these paths, so the misses lie in the
budgets that the partitions were built to, not in the assembled design.
A minimum input delay of -40 ps (the allowance) in the partitions' SDCs,
with the hold buffers that it costs, and output budgets that count the
top's branch are the next changes.

Open
----

* The arbiter's clock pin at 60.9 ps (``tme_arbiter`` FAIL, and so the
  top's ``levels``); the change stage's extra clock round (``ba71cfe``)
  passes in ``arbiter-clock-trial`` and has not run in a whole run.
* The bank's output ``cand_handle[55]`` meets setup by 0.09 ps, with no
  margin left.
* Clock levels: 16 of 18 pairs and corners over 40 ps, the south banks and
  the arbiter 29 to 42 ps after the top at SS (row ``clock-levels``).
* Budget check: 72 misses (row ``budget-check``).
