Closing run: make signoff at one commit
=======================================

``make signoff`` ran once in a fresh clone of commit ``1b3f4b3`` with an
empty ``build/``, with no restart and no stage brought up to date by hand.
It started at 06:24 and ended at 10:04, 3 h 40 min in all. The partitions
were built side by side (bank 8 threads, arbiter 7), the top at 12, and the
sign-off command ran on each partition while the top was built. The
figures of the three sign-off runs are in ``runs/signoff.csv`` (written by
``--record``) and in the run table.

The bank signs off. The arbiter misses one output by 0.4 ps. The top passes
every check that judges its own layout (DRC, LVS, slack, clocks, electrical,
IR, crossings once listed) and fails only on the arbiter's verdict. Among the
own checks, flat timing, the partition budget check and the clock levels
check fail. The cause common to all three is that the partitions' registers,
``u_bank0``'s above all, are clocked later than the top's (below).

Wall time
---------

.. list-table:: Steps (UTC, from ``build/signoff/make_signoff.times``)
   :header-rows: 1

   * - Step
     - Start
     - End
   * - ``tme_bank`` to GDS and views
     - 06:24
     - 07:15
   * - ``tme_arbiter`` to GDS and views
     - 06:24
     - 07:23
   * - ``tme_bank`` sign-off (``-j 7``)
     - 07:15
     - 07:30
   * - ``tme_arbiter`` sign-off (``-j 7``)
     - 07:23
     - 07:33
   * - ``tme_top`` to GDS (12 threads)
     - 07:23
     - 08:14
   * - ``tme_top`` sign-off (``-j 14``)
     - 08:14
     - 09:41
   * - own checks
     - 09:41
     - 10:04

.. list-table:: Longest stages (s)
   :header-rows: 1

   * - Stage
     - ``tme_bank``
     - ``tme_arbiter``
     - ``tme_top``
   * - global placement
     - 144
     - 85
     - 317
   * - tree
     - 179
     - 128
     - 236
   * - global route
     - 248
     - 193
     - 197
   * - detailed route
     - 1,408
     - 910
     - 679
   * - change stage
     - 840
     - 2,000
     - 1,322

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
     - SIGNOFF OPEN (slack, on its pending row); 25 checks pass
     - SIGNOFF FAIL: crossings, clocks, electrical, levels; 24 pass
   * - Setup, worst
     - +3.5 ps
     - -0.4 ps (``res_handle[6]``, func and capture, SS)
     - +46.5 ps (capture, SS)
   * - Hold, worst
     - +1.2 ps (FF)
     - +4.9 ps (FF)
     - +11.5 ps (FF)
   * - Clock slew at TT, skew
     - 49.1 ps, 65.8 ps
     - 54.1 ps, 54.8 ps
     - 54.6 ps, 88.2 ps
   * - Port register skew
     - 27.7 ps
     - 17.7 ps
     - 44.8 ps
   * - Placed cells
     - 34,770
     - 33,820
     - 9,491 (137,517 logic cells at every level)
   * - Utilization
     - 57.4%
     - 63.8%
     - 60.2%
   * - Static IR drop
     - 0.43%
     - 0.18%
     - 1.56% (VDD, at the ``u_bank1`` node), 1.42% (VSS)
   * - Mutants caught (all, control)
     - 100%, 100%
     - 100%, 100%
     - 96.7%, 95.0%
   * - Power on the workload
     - 26.9 mW
     - 4.3 mW
     - 121.7 mW

The top's four failures:

* ``clocks`` and ``electrical`` failed only because their pending rows
  (``tme_top:clocks``, ``tme_top:electrical``) covered nothing. The six scan
  enable pins are within the slew limit now that the change stage reads
  both corners, and the port register skew is 44.8 ps against 50 ps
  (``u_result/res_data[34]``); the rows are removed.
* ``crossings``: 136 crossings from ``scan_in`` into the partitions'
  ``scan_in`` pins in func, capture and mbist::

    fail unlisted/func: 136 crossings with no [[crossing]] entry: scan_in[119]
    (asynchronous) to u_bank3.scan_in[29] (clk)

  The command takes an input with a false path as asynchronous. The top's
  SDCs have had a setup false path from ``scan_in`` to ``clk`` in the modes
  with ``scan_en`` low since the fourth pass's records, after that pass's
  whole run, so no whole run had seen it. In those modes no partition
  register selects its scan input, but the partitions' timing views keep
  their scan arcs for shift. The configuration now lists these crossings
  under scheme ``other`` with that reason, for those three modes.
* ``levels``: the arbiter has not passed a whole run.

The bank's and the arbiter's ``signoff run --release`` ran beside the
top's run, into folders of their own. The top's ``levels`` check read the
arbiter's release folder (``build/signoff/release_tme_arbiter``), which also
fails on slack, so its outcome is the same as on the arbiter's own run.

The arbiter's miss
------------------

The change stage routed only the changed nets in its first round and the
router stopped again with ``DRT-1231`` on ``stage7[93]/SE``, as in
``fifth-pass``. The stage then routed the whole block again and took the
extra round that follows such a reroute (2 cells, 6 nets, 13 router
violations, which the sign-off DRC and routing checks passed). Setup at
``res_handle[6]`` went from -1.7 ps (``fifth-pass``) to -0.4 ps.

The stage's own figure was +14.4 ps, which is why it did not repair the
output. The SDC picks its port reference, the register nearest the mean
clock arrival, when it is read, and the stage read it on the routed
database before any extraction. Read again on the final database:

.. list-table:: ``res_handle[6]`` at SS, same database
   :header-rows: 1

   * - Session
     - Reference register (arrival)
     - Slack
   * - sign-off command
     - ``u_list/g_entry[0].source_q[18]`` (1236.9 ps)
     - -0.4 ps
   * - SDC read after the SPEF, one corner
     - the same
     - -0.4 ps
   * - SDC read before the SPEF, three corners, as the stage reads it
     - ``u_list/g_entry[0].context_q[0]`` (1234.0 ps)
     - -3.2 ps
   * - the stage itself (SDC read on the routed database before routing
       changes)
     - not printed
     - worst of the block +14.4 ps

A trial of the stage with the SDC read after its first extraction, on the
same ``5_2_route.odb``, saw -0.25 ps before its first round. repair_timing
made no move (``RSZ-0075 makeBufferedNet failed for driver
res_handle[6]$_DFF_P_/QN``, on wire load models, ``EST-0027``), the router
stopped on the same pin, and after the whole reroute the stage read +0.05
ps. Its final database was identical to the closing run's, and sign-off
read -0.4 ps on it. That change is kept for the next build. The path is
the register's QN, two buffers, an inverter and the port buffer (140.9 ps
against 140 ps), and it needs a setup margin in the stage or a repair that
works on the extracted wires.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Utilization, SLVT share
     - PASS: bank 57.4% (target 56%), arbiter 63.8% (62%), top 60.2%; SLVT
       20.5%, 27.0%, 5.5%
   * - Channels
     - PASS: 9.95 um between ``u_bank0`` and ``u_bank2`` and between
       ``u_bank1`` and ``u_bank3``
   * - SRAM path setup slack (func, SS)
     - PASS: worst 261.8 ps (way 0, ``ce_in``)
   * - IR share
     - PASS: top and worst partition 1.891% (VDD) and 1.844% (VSS) against 3%
   * - Chains and shift
     - PASS: bank 30 chains of 171 or 172 flops, arbiter 16 of 165 or 166,
       top 145 chains of 26 to 173 flops (24,595 flops); the shift
       simulation passes at every level
   * - March C- on the final netlists
     - PASS: done readable 2,620 to 2,640 cycles after the update; faults
       planted in ``u_bank0`` way 1 and ``u_bank3`` way 2 each show in
       their own flag only
   * - Flat timing
     - FAIL: setup -0.3 ps at SS (func, mbist; ``req_valid`` to
       ``u_ingress/u_in_gate/u_icg_split7/ENA``), hold -3.2 ps at FF
       (func, mbist; ``res_data[35]``, 7 outputs) and -3.3 ps (capture);
       shift passes, capture setup +2.9 ps
   * - Budget check
     - FAIL: 72 group, mode and corner checks
   * - Clock levels
     - FAIL: 17 of 18 pairs and corners over 40 ps
   * - Four-state check
     - PASS

Clock levels
------------

.. list-table:: Mean register arrival, extracted (ps, late / early)
   :header-rows: 1

   * - Tree
     - Slow
     - Fast
   * - top
     - 474.2 / 409.2
     - 297.7 / 258.6
   * - ``u_bank0``
     - 608.2 / 521.3
     - 403.7 / 349.0
   * - ``u_bank1``
     - 510.4 / 434.8
     - 330.2 / 283.6
   * - ``u_bank2``
     - 481.1 / 410.0
     - 302.3 / 259.9
   * - ``u_bank3``
     - 496.0 / 424.3
     - 307.1 / 264.9
   * - ``u_arbiter``
     - 497.4 / 427.5
     - 309.3 / 268.0

The tree stage of this run placed ``u_bank0``'s registers 73.6 ps after
the top's at SS and 65.1 ps at FF, on placement estimates of the clock
wires (``set_wire_rc -clock -layer M5``). Extracted, they come 134.1 ps and
106.0 ps after. So the feed to the north-west bank's pin is about 60 ps
slower once routed than the tree stage assumed, on top of the 70 ps that
its distance from the clock port costs (``clock-levels``). The other
partitions lie 7 to 36 ps after the top, and late against early arrival
adds about 65 ps to every pair, so only ``u_bank3`` against the arbiter
meets 40 ps (38.2 ps at FF).

The same offset explains flat timing and the budget check. Flat timing
counts the port budgets from the register nearest the mean of every
level's registers (``u_bank3/gen_way[3].raw[50]``, 284.3 ps at FF), while
the top's own run counts from its own. The early top port registers
(``u_result/res_data[35]`` at 226.5 ps) then miss hold at the outputs by up
to 3.2 ps, and ``req_valid`` misses setup at SS by 0.3 ps. The budget
check's late outputs (``u_bank0`` candidates 42.9 ps over, ``bist_`` 36.8
ps) and early inputs (``u_bank0`` ``bc_`` 31.2 ps early at FF) follow from
``u_bank0``'s late clock and from the output loads that the partitions'
SDCs understate (14 to 36 fF against 10 fF, ``fourth-pass``).

Open
----

* Arbiter setup -0.4 ps at ``res_handle[6]`` (row ``tme_arbiter:slack``).
* Clock levels, flat timing and the budget check, from ``u_bank0``'s late
  clock and the partitions' output loads (rows ``clock-levels``,
  ``flat-timing``, ``budget-check``).
* The change stage's whole reroute after ``DRT-1231`` on the arbiter,
  cause not found.
* The closing run itself had the old configuration of the top. Its release
  run on the same build with the crossing entry and without the two stale
  rows (``00e14af``) passes 28 checks, crossings 9 of 9 among them, and
  fails only on ``levels`` (``doc/release.rst``).
