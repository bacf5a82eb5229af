Third closing run: make signoff at one commit
=============================================

``make signoff`` ran once in a fresh clone of commit ``2cbf4d3`` with an
empty ``build/``, with no restart and no stage brought up to date by hand.
It started at 18:19 and ended at 21:13, 2 h 54 min in all. The partitions
were built side by side (bank 8 threads, arbiter 7), the top at 12. The
figures of the three sign-off runs are in ``runs/signoff.csv`` (written by
``--record``) and in the run table.

Every level signs off: ``tme_bank``, ``tme_arbiter`` and ``tme_top`` give
SIGNOFF PASS. Among the own checks, flat timing passes in every mode and
corner, as do utilization, channels, SLVT share, SRAM path slack, IR share,
chains and shift, March C- on the final netlists and the four-state check.
The partition budget check (54 misses) and the clock levels check (18 of
18 pairs and corners over 40 ps) fail.

What changed since ``closure-2``
--------------------------------

* The change stage takes another round while clock pins stay over its
  55 ps target at TT, twice at most (``ba71cfe``). The arbiter took two
  rounds (19 and 6 nets) and left no clock pin over 55 ps.
* The top estimates its clock wires at M7's resistance, the partitions at
  M5's as before, and the top's balance target is 440 ps on that estimate
  (``2cbf4d3``, ``clock-levels``). The latest partition set the target, at
  481.5 ps.

The partitions' scripts behave as in ``closure-2`` with these changes, and
the bank's sign-off figures are the same to the last digit.

Wall time
---------

.. list-table:: Steps (UTC, from ``build/signoff/make_signoff.times``)
   :header-rows: 1

   * - Step
     - Start
     - End
   * - ``tme_arbiter`` to GDS and views
     - 18:19
     - 19:03
   * - ``tme_bank`` to GDS and views
     - 18:19
     - 19:09
   * - ``tme_arbiter`` sign-off (``-j 7``)
     - 19:03
     - 19:12
   * - ``tme_bank`` sign-off (``-j 7``)
     - 19:09
     - 19:23
   * - ``tme_top`` to GDS (12 threads)
     - 19:09
     - 19:58
   * - ``tme_top`` sign-off (``-j 14``)
     - 19:58
     - 20:59
   * - own checks
     - 20:59
     - 21:13

.. list-table:: Longest stages (s)
   :header-rows: 1

   * - Stage
     - ``tme_bank``
     - ``tme_arbiter``
     - ``tme_top``
   * - global placement
     - 97
     - 58
     - 195
   * - tree
     - 165
     - 99
     - 180
   * - global route
     - 229
     - 171
     - 218
   * - detailed route
     - 1,450
     - 958
     - 707
   * - change stage
     - 810
     - 1,151
     - 1,310

Every change stage was incremental with 0 router violations in each round:
the bank one round (20 nets), the arbiter two (19 and 6 nets) and the top
two (100 and 15 nets).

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
     - SIGNOFF PASS, 26 checks
     - SIGNOFF PASS, 28 checks
   * - Setup, worst
     - +0.09 ps (``cand_handle[55]``, SS)
     - +3.8 ps (``res_handle[2]``, SS)
     - +71.9 ps (``req_ready``, capture, SS)
   * - Hold, worst
     - +6.1 ps (FF, ``mem_wd[36]`` to way 3)
     - +8.7 ps (FF)
     - +10.3 ps (FF, ``u_result/line[153]`` to ``line[97]``)
   * - Clock slew at TT, skew
     - 54.9 ps, 68.0 ps
     - 50.9 ps, 61.1 ps
     - 50.7 ps, 96.5 ps
   * - Port register skew
     - 27.3 ps
     - 24.5 ps
     - 48.4 ps (capture, FF; 25.4 ps in func)
   * - Placed cells
     - 34,855
     - 33,682
     - 7,821 (137,517 logic cells at every level)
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
     - 122.3 mW

The sign-off command's lines::

    SIGNOFF PASS tme_arbiter: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tme_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tme_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The bank's output ``cand_handle[55]`` still meets setup by 0.09 ps, with
no margin. The top's capture port register skew is 48.4 ps against 50 ps
at FF (``u_bist_tdr/u_trst_sync`` 48.4 ps before the mean).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Utilization, SLVT share
     - PASS: bank 57.8% (target 56%), arbiter 63.9% (62%), top 60.1%; SLVT
       20.9%, 26.9%, 6.7%
   * - Channels
     - PASS: 9.95 um between ``u_bank0`` and ``u_bank2`` and between
       ``u_bank1`` and ``u_bank3``
   * - SRAM path setup slack (func, SS)
     - PASS: worst 291.1 ps (way 0, ``ce_in``)
   * - IR share
     - PASS: top and worst partition 1.819% (VDD) and 1.845% (VSS) against 3%
   * - Chains and shift
     - PASS: 145 chains (``doc/test_chains.rst``); the shift simulation
       passes at every level
   * - March C- on the final netlists
     - PASS: done readable 2,640 cycles after the update; faults planted in
       ``u_bank0`` way 1 and ``u_bank3`` way 2 each show in their own flag
       only (2,660 and 2,680 cycles)
   * - Flat timing
     - PASS: setup +28.0 ps at SS (func, capture, mbist), hold +6.7 ps at FF
       and +4.7 ps in shift at SS
   * - Budget check
     - FAIL: 54 group, mode and corner checks (72 in ``closure-2``)
   * - Clock levels
     - FAIL: 18 of 18 pairs and corners over 40 ps (16 in ``closure-2``)
   * - Four-state check
     - PASS

Clock levels
------------

.. list-table:: Mean register arrival, extracted (ps, late / early), and
   each partition's offset of the means after the top's
   :header-rows: 1

   * - Tree
     - Slow
     - Fast
     - Offset SS / FF, ``closure-2``
     - Offset SS / FF, ``closure-3``
   * - top
     - 507.1 / 438.9
     - 321.6 / 280.4
     - 
     - 
   * - ``u_bank0``
     - 497.2 / 420.4
     - 323.9 / 276.7
     - 12.6 / 13.7
     - -9.9 / 2.3
   * - ``u_bank1``
     - 489.5 / 413.5
     - 317.4 / 270.9
     - 4.3 / 6.8
     - -17.6 / -4.1
   * - ``u_bank2``
     - 501.7 / 427.2
     - 316.2 / 272.1
     - 41.7 / 20.6
     - -5.4 / -5.4
   * - ``u_bank3``
     - 492.3 / 418.8
     - 308.6 / 265.3
     - 32.1 / 12.8
     - -14.8 / -13.0
   * - ``u_arbiter``
     - 517.1 / 442.0
     - 324.6 / 279.7
     - 29.2 / 12.9
     - 10.0 / 3.1

Every partition now lies within 17.6 ps of the top at SS and 13.0 ps at FF,
against 41.7 and 20.6 ps in ``closure-2``. The check still fails every
pair, because it takes the late arrival of one tree against the early
arrival of the other: 75.3 to 93.6 ps at SS and 41.3 to 56.3 ps at FF
(38.2 to 108.2 ps in ``closure-2``). The top's registers come about 20 ps
later than in ``closure-2`` (507.1 against 483.6 ps late at SS), since the
top is now balanced to the latest partition on an accurate estimate, so
the two FF pairs that met 40 ps in ``closure-2`` (39.7 and 38.2 ps) are
now just over it (41.3 and 52.7 ps). Late and early differ by 68 to 77 ps
on each tree at SS.

Budget check
------------

The 54 misses (``doc/partitions.rst``):

* Outputs late against their own level's mean clock at SS, unchanged from
  ``closure-2``: the banks' candidates by 29.3 to 31.4 ps and BIST fail
  flags by 7.7 to 10.1 ps, the arbiter's result by 28.1 ps and decisions by
  3.4 to 12.6 ps. Flat timing launches them on the late arrival of the
  whole clock path and counts from the level's mean.
* The arbiter's scan inputs up to 18.9 ps and ``rst_n`` 6.5 ps early
  against a minimum delay of 0.
* The arbiter's ``cand1_`` inputs 9.9 ps late against the candidate budget
  less the allowance.

The inputs of the banks, which came up to 13.2 ps early in ``closure-2``,
now meet their minimum delay. Flat timing passes on every one of these
paths.

Open
----

* Clock levels: 18 of 18 pairs and corners over 40 ps, on the late against
  early skew of trees of about 470 ps (row ``clock-levels``).
* Budget check: 54 misses (row ``budget-check``).
* The bank's output ``cand_handle[55]`` meets setup by 0.09 ps.
