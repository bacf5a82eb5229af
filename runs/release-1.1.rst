Release run: make signoff at the budget contract
================================================

``make signoff`` ran once in a fresh clone of commit ``a962d47``, placed
beside the locked limits so that the lock check ran, with an empty
``build/``. It started at 01:24 and ended at 04:02, 2 h 38 min in all. The
partitions were built side by side (bank 8 threads, arbiter 7), the top at
12, and the sign-off runs wrote ``runs/signoff.csv`` (``--record``).

The partitions sign off and keep their shares with room. The top does not:
its clocks check fails on the port register skew in capture mode. Among
the own checks, flat timing passes in every mode and corner, and the clock
levels check (12 misses) and the budget check (8 misses) fail, all at SS
and all from the south banks' clock arriving one delay step late.

What changed since ``closure-3``
--------------------------------

* The budget and clock levels checks count from the late and early means
  that the timer takes for a reference register, with each receiver's
  uncharged spread and the common-path credit, pair by pair, and with the
  four banks inside a 20 ps envelope (run ``budget-contract``).
* Flat and clock level sessions read the sequential libraries without the
  clock gate's condition, so shift mode clocks every register.
* The partitions' flow repairs outputs 10 ps inside their share, and the
  arbiter's scan inputs and reset take minimum delays of -31 and -21 ps.
* The top's views write clk's clock tree paths from the whole latency (run
  ``top-views``).

Wall time
---------

.. list-table:: Steps (UTC, from ``build/signoff/make_signoff.times``)
   :header-rows: 1

   * - Step
     - Start
     - End
   * - ``tme_arbiter`` flow, then sign-off
     - 01:24
     - 02:09
   * - ``tme_bank`` flow, then sign-off
     - 01:24
     - 02:27
   * - ``tme_top`` flow (after the partitions' views)
     - 02:09
     - 02:57
   * - ``tme_top`` sign-off
     - 02:57
     - 03:48
   * - own checks
     - 03:48
     - 04:02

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
     - SIGNOFF FAIL on clocks (28 pass)
   * - Setup, hold (ps)
     - +3.2, +5.0
     - +17.3, +11.2
     - +55.1, +10.0
   * - ``closure-3``
     - +0.09, +6.1
     - +3.8, +8.7
     - +71.9, +10.3
   * - Clock slew at TT, port register skew
     - 54.6 ps, 22.3 ps
     - 53.5 ps, 10.8 ps
     - 54.9 ps, 74.2 ps (capture, limit 50)
   * - Placed cells, utilization
     - 34,784, 57.7%
     - 33,700, 63.9%
     - 7,679, 60.1%
   * - Static IR drop, power (TT)
     - 0.43%, 27.0 mW
     - 0.18%, 4.3 mW
     - 1.56%, 122.3 mW

The bank's worst setup path is now inside the bank
(``gen_way[3].fixed[98]``, +3.2 ps). Its candidate outputs meet their
share with about 12 ps in its own run, against +0.09 ps in ``closure-3``,
and the arbiter's result outputs with +17.3 ps. In flat timing every
output keeps 20 to 24 ps of its share, and the tightest group is
``u_bank1``'s candidates at 120.0 of 130 ps.

Own checks: utilization, channels, SLVT share (21.1%, 27.5%, 6.9%), SRAM
path slack (241.9 ps), IR share (1.87% and 1.85%), chains and shift, March
C- on the final netlists and the four-state check pass. Flat timing passes
(setup +3.2 ps at SS on ``u_bist_tdr/run`` into ``u_mbist``'s run
synchronizer, hold +5.0 ps at FF, shift +22.8 ps hold at SS with every
register clocked).

Misses
------

Top, port register skew in capture. ``u_bist_tdr/u_trst_sync/stage1`` and
one more register behind the clock mux come 74.2 ps before the mean of the
port registers at SS (70.1 at TT, 69.0 at FF), against 50 ps:

::

   fail port_skew/capture/SS/clk: 0.074187 ns (at most 0.05),
        u_bist_tdr/u_trst_sync/stage1$_DFF_P_/CLK at 0.3866, mean 0.4607

The tree stage had put the mux's 26 registers 10.8 ps before clk's mean on
placement estimates with 8 feed buffers. On the extraction they lie
41.2 ps before it, and their tree is itself uneven: the seven
synchronizer and run registers arrive about 45 ps before the 19 data
registers. ``closure-3`` had 48.4 ps of the same skew with 11 feed
buffers.

Clock levels and budget check. The tree stage gave ``u_bank2`` and
``u_bank3`` one more delay buffer in front of their clk pins than in
``closure-3`` (placement estimates: 13.0 and 13.4 ps before the top's
registers at SS, half a step being 12.5 ps), which put them 9.7 and
9.3 ps after the top on the estimate and 19.7 and 10.2 ps after it on the
extraction, while ``u_bank0`` and ``u_bank1`` came 11.5 and 16.5 ps
before it.

.. list-table:: Late mean arrival of clk in flat timing, func at SS (ps)
   :header-rows: 1

   * - Level
     - ``closure-3``
     - ``release-1.1``
   * - top
     - 507.1
     - 494.8
   * - ``u_bank0``, ``u_bank1``
     - 498.1, 490.0
     - 483.3, 478.3
   * - ``u_bank2``, ``u_bank3``
     - 501.6, 492.2
     - 514.5, 505.0
   * - ``u_arbiter``
     - 526.0
     - 497.1

At SS the banks' late means spread over 36.2 ps and the early means over
35.0 ps against the 20 ps envelope, and ``u_bank2`` to the arbiter comes to
40.4 ps against 40, in every mode. At FF every pair and the envelope
pass (12.4 ps). The south banks' scan inputs come up to 1.8 ps before
their early mean plus spread (8 misses). Every output share and every
other input group passes. The 25 ps delay step at the partition pins is
wider than the 20 ps envelope, so a single step that the estimate decides
by 0.5 ps can take the banks out of it.

Fixes, judged on this build
---------------------------

The change stage now corrects both on the routed database, against its own
extraction, before it repairs timing:

* a partition whose registers come after the top's at SS loses the delay
  buffer next to its clk pin
* delay buffers go on the test clock feed until the registers behind the
  mux are within half a step of clk's other registers

We ran the changed change stage on a copy of this build (run
``eco-trial``): the top from its routed database through fill and final,
the top's whole sign-off at 14 threads, then flat timing, clock levels and
the budget check against the partitions of ``release-1.1``, which the
change does not reach. The stage removed the delay buffer next to
``u_bank2``'s and ``u_bank3``'s pins and added two feed buffers:

::

   eco: u_bank2 registers 14.7 ps after the top's at the slow corner, driven by partition_delay_54614
   eco: u_bank3 registers 5.7 ps after the top's at the slow corner, driven by partition_delay_94618
   eco: removed partition_delay_54614, partition_delay_94618
   eco: 26 registers behind the clock mux, 40.2 ps before clk's mean, 8 feed buffers
   eco: 26 registers behind the clock mux, -4.3 ps before clk's mean, 10 feed buffers
   eco: round 1 routed 96 nets again, 0 router violations

.. list-table:: ``release-1.1`` against ``eco-trial``
   :header-rows: 1

   * - Figure
     - ``release-1.1``
     - ``eco-trial``
   * - ``tme_top`` sign-off
     - SIGNOFF FAIL (clocks)
     - SIGNOFF PASS (29 checks)
   * - Top setup, hold (ps)
     - +55.1, +10.0
     - +54.8, +5.6
   * - Capture port register skew, SS / FF (ps)
     - 74.2 / 69.0
     - 31.1 / 42.2
   * - Banks' late means at SS (ps)
     - 478.3 to 514.5 (36.2)
     - 478.3 to 490.6 (12.3)
   * - ``u_bank2`` to the arbiter at SS (ps)
     - 40.4
     - 16.5
   * - Clock levels check
     - 12 misses
     - passes (worst pair: top to ``u_bank1``, 43.5 of 60 ps)
   * - Budget check
     - 8 misses
     - passes (outputs at least 20 ps inside their share)
   * - Flat timing
     - passes
     - hold -8.9 ps at SS in shift and capture

The one flat miss is ``trst_n`` into ``u_bist_tdr/u_trst_sync/stage1``,
which now sits 44 ps later behind the feed buffers. Flat timing counts the
top's port delays from a register picked among every level's registers,
here ``u_bank3/gen_inflight[6].held[72]`` at 412.0 ps early, so the port's
hold requirement is tighter than in the top's own sign-off run, which
passes it. The change stage's first round repairs hold with no margin;
using the top's 10 ps ``eco_hold_margin`` in that round when a balance step
moves would cover it, but this was not tried.

Not done: the release hand-off and the ``--release`` runs, since the top
does not sign off, and a clean ``make signoff`` at the commit with the
fixes. The clean run with these fixes and one more for the flat hold
miss is ``release-1.1b``, which made the release.
