Release run of 1.2
==================

``make signoff`` ran once from an empty build folder in a fresh clone of
commit ``94b87f0``, placed beside the locked limits so that the lock check
ran (run ``release-1.2``). It started at 18:15 and ended at 21:20, 3 h 5 min in all. The
partitions were built side by side and the top after them, as in
``release-1.1b``.

All three levels sign off: SIGNOFF PASS at ``tme_bank`` (28 checks),
``tme_arbiter`` (27) and ``tme_top`` (29), the lock check included, and
every own check passes, flat timing, the budget check and the clock levels
check among them. Of the recovery's goals, the hold cells (445, 242 and
213), the placed cells (152,814), the bank's and the top's logic power
(9.41 and 6.68 mW), the top's balance buffers (39) and the bank's
utilization (56.1%) are met. Four are missed: the arbiter's setup (+7.7 ps
against its +17.3 ps of ``release-1.1b``), the arbiter's logic power
(4.03 mW against 3.87), the arbiter's utilization (61.2% against 62%) and
the top's flat late mean (510.6 ps against 494.6).

Candidates before it
--------------------

The first candidate (``release-1.2a``, commit ``d701cca``, started 16:53)
was stopped at 17:31, when the arbiter's change stage ended in its first
round::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_list/place4102/Y' and net 'u_list/net4101' at grid (46455, 21375):
   found route to 1 pins, expected 20

The extraction put one path at -8.0 ps (``u_list/second_age_q[8]``) and
four chain links at -5.2 ps of hold. Setup repair builds each net that it
changes from the global routes, and this net's routes did not reach its
loads. On a copy of that arbiter database the change stage stopped the
same way with buffering left out (``-skip_buffering``), with the net, its
driver and its loads set ``dont_touch``, and after the whole design was
routed globally again in the stage; on the placement's estimates setup
repair found nothing to repair and hold repair inserted nothing
(RSZ-0066). A second candidate at ``af89e3b`` (the first of these
attempts) was stopped before its partitions reached the change stage.

Commit ``94b87f0`` catches RSZ-0074 in setup repair and then gives the
combinational cells on each failing path the next faster threshold
voltage, which keeps footprints and wires, and it mends the hold endpoints
that repair leaves with one of the kit's delay cells where setup allows
(``hold_mend``). On the same arbiter database the stage then swapped 9
cells (setup -8.0 to +6.4 ps), mended the four links, routed 31 nets with
no router violation and ended its first round at +6.6 ps of setup and
+2.7 ps of hold on its extraction; the second round changed nothing.

The bank's change stage in ``release-1.2a`` read +5.7 ps of setup on its
extraction; its global route had reported -18.0 ps on ``bc_`` inputs,
where the stage counted the port budgets from a reference register whose
leaf buffer read 113 ps on global route estimates.

Partitions
----------

Both partitions sign off: SIGNOFF PASS at ``tme_bank`` (28 checks) and
``tme_arbiter`` (27), the lock check included.

.. list-table:: Partitions, ``release-1.1b`` and ``release-1.2``
   :header-rows: 1

   * - Figure
     - tme_bank 1.1b
     - tme_bank
     - tme_arbiter 1.1b
     - tme_arbiter
   * - Hold cells (tree stage with ``scan_delay_``, global route, change stage with ``hold_mend``)
     - 5,702
     - 445 (313 + 72, 43, 12 + 5)
     - 2,021
     - 242 (190 + 22, 26, 4)
   * - Placed cells
     - 34,784
     - 29,919
     - 33,700
     - 26,986
   * - Synthesized cells
     - 
     - 28,970
     - 
     - 25,047
   * - Cell area, core (um2)
     - 
     - 4,745.1, 18,624.9 (and 5,618 of SRAM)
     - 
     - 3,603.0, 5,933.8
   * - Logic power at TT under the workload (mW)
     - 10.98
     - 9.41 (-14.2%)
     - 4.33
     - 4.03 (-7.0%)
   * - Clock group power (mW)
     - 4.28
     - 3.45
     - 1.24
     - 1.16
   * - Setup, hold at sign-off (ps)
     - +3.2, +5.0
     - +4.3, +2.1
     - +17.3, +11.2
     - +7.7, +2.4
   * - Port register skew at FF (ps, limit 50)
     - 22.3
     - 34.4
     - 10.8
     - 7.2
   * - Clock slew at TT (ps, limit 60)
     - 54.6
     - 49.2
     - 53.5
     - 48.0
   * - Static IR drop, VDD
     - 0.43%
     - 0.27%
     - 0.18%
     - 0.16%

The hold cells are counted by ``scripts/buffer_origins.tcl`` on each
level's ``6_final`` database and the power by ``scripts/power_groups.py``
on the sign-off command's power files (commands as in *Recovery starting
point on release-1.1b*).

The arbiter misses two goals. Its setup, +7.7 ps, is under its
``release-1.1b`` figure of +17.3 ps, and its logic power, 4.03 mW, is
7.0% lower where the goal asks for 10%. The arbiter is now mapped with the
default ABC script outside its candidate paths (``16d5417``): 4,832 fewer
cells at global route than the delay-mapped netlist on the same flow, and
26,986 placed cells at the end against 31,868 in ``trial-1.2``. Its change
stage found -8.0 ps of setup on the extraction
(``u_list/second_age_q[8]``), which the threshold voltage fallback closed
to +6.4 ps, and the leakage stage, whose floor is the release-1.1b figure
plus 1 ps, could not raise it: it swapped 8,574 cells (SLVT 8,833 to
2,718) and left setup at +6.6 ps on its extraction. Its clock tree
buffers draw 1.09 of the 4.03 mW, its flops 1.89 mW.

The bank meets its goals: 445 hold cells, 29,919 placed cells, 9.41 mW of
logic power and +4.3 ps of setup. The leakage stage swapped 11,851 cells
(SLVT 7,502 to 605) and cut the stage's default-activity power estimate
from 57.6 to 54.0 mW; setup went from +5.24 to +4.25 ps on its extraction
(floor 4.2 ps).

The bank's change stage stopped routing its changed nets on a kept flop's
scan enable pin (``DRT-1231`` on ``u_wbuf/gen_slot[2].word[47]``) and
routed the whole block again, as the stage provides (the stage took 38
min, against 15 in ``trial-1.2``). The router then counted 92 violations in
every iteration, all within 17 um of the west edge around the scan input
nets (54 shorts, 16 end-of-line keep-outs, 15 metal spacings, 4 cut
spacings, 3 end-of-line spacings), and the stage went on. Sign-off's
routing check (0 rules, 0 shorts) and its DRC deck found nothing there;
the cause of the router's count was not traced.

Top
---

``tme_top`` signs off: SIGNOFF PASS (29 checks), setup +63.2 ps (SS),
hold +10.3 ps (FF). Its sign-off ran from 20:17 to 21:06.

The partition branches now end with a repeater beside each pin, and the
tree stage put the partitions' registers within 2.4 ps after to 0.4 ps
before the top's at SS on placement estimates. On the extraction the
change stage then read them from 7.9 ps before to 2.3 ps after the top's,
against 10.2 to 17.0 ps before in ``trial-1.2``::

   eco: latest partition 2.3 ps after the top's registers, 2 register delay chains of 6/9 cells, 18.5 ps a cell at the slow corner, 0 cells taken out of each
   eco: u_arbiter registers 2.3 ps after the top's at the slow corner, 4 delay buffers at its pin, 0 taken out, 0 added
   eco: u_bank0 registers -7.9 ps after the top's at the slow corner, 1 delay buffers at its pin, 0 taken out, 1 added
   eco: u_bank1 registers -6.8 ps after the top's at the slow corner, 1 delay buffers at its pin, 0 taken out, 1 added
   eco: u_bank2 registers -2.7 ps after the top's at the slow corner, 6 delay buffers at its pin, 0 taken out, 0 added
   eco: u_bank3 registers -4.0 ps after the top's at the slow corner, 6 delay buffers at its pin, 0 taken out, 0 added

No partition came more than half a chain cell before the top, so the
chains kept their cells. The test clock feed took 12 buffers at the tree
stage and one more in the change stage, with no leaf trim::

   eco: 26 registers behind the clock mux, 12 feed buffers; at SS -23.7 ps to 22.1 ps after clk's mean (mean 5.5), at FF -49.7 to -23.6 (mean -32.4)
   eco: 26 registers behind the clock mux, 13 feed buffers; at SS -1.6 ps to 44.2 ps after clk's mean (mean 27.6), at FF -36.7 to -10.5 (mean -19.4)

At sign-off the port register skew in capture is 42.6 ps at SS
(``u_bist_tdr/data[13]``) and 36.6 ps at FF
(``u_bist_tdr/u_trst_sync/stage1``), against 50 ps (55.6 ps at FF in
``trial-1.2``, 42.1 ps in ``release-1.1b``).

.. list-table:: Top, ``release-1.1b``, ``trial-1.2`` and ``release-1.2``
   :header-rows: 1

   * - Figure
     - release-1.1b
     - trial-1.2
     - release-1.2
   * - Hold cells (tree stage with ``scan_delay_``, global route, change stage)
     - 1,449
     - 113
     - 213 (102 + 22, 39, 50)
   * - Balance buffers (``balance_``)
     - 610
     - 113
     - 39, with 15 register delay cells in two chains
   * - Placed cells
     - 7,691
     - 6,163
     - 6,152
   * - Logic power at TT (mW, the top less its partitions)
     - 10.03
     - 7.07
     - 6.68
   * - Clock group power (mW)
     - 5.54
     - 2.95
     - 2.70
   * - Power of the whole top at TT (mW)
     - 122.3
     - 115.2
     - 112.4
   * - Static IR drop, VDD, VSS
     - 1.56%, 1.42%
     - 1.51%, 1.37%
     - 1.48%, 1.34%

The leakage stage swapped 2,120 of the top's cells and took its setup on
its extraction from +83.0 to +63.6 ps, above its floor.

Own checks
----------

``make own-checks`` ran from 21:06 to 21:20 and every check passes.

* Utilization: bank 56.1% (target 56%), arbiter 61.2% (target 62%), both
  within the check's 2 points; the arbiter is 0.8 points under its target.
* SLVT share: bank 2.0%, arbiter 10.1%, top 2.2% (limit 35%).
* Channels: 9.98 um between ``u_bank0`` and ``u_bank2`` and between
  ``u_bank1`` and ``u_bank3`` (limit 10 um).
* SRAM paths: 270.6 ps of setup at the least (way 0, ``wd_in[64]``).
* IR share: top and worst partition 1.74% (VDD), 1.58% (VSS), limit 3%.
* Chains, shift simulation and March C- on the final netlists pass at every
  level.
* Flat timing passes in every mode and corner: setup +4.3 ps at SS, hold
  +2.1 ps at FF, +10.8 ps at SS in shift and capture.
* Budget check: 0 failures. ``u_bank3``'s scan inputs now arrive 4.6 ps
  after its early mean at FF against their -13 ps minimum delay (2.6 ps
  before a minimum of 0 in ``trial-1.2``).
* Clock levels: 0 failures. The banks' late means lie within 13.1 ps at SS
  (10.8 at FF), the widest pair is the top to ``u_bank3`` at FF, 36.5 of
  60 ps, and a bank to the arbiter comes to 27.8 of 40 ps.

.. list-table:: Late mean arrival of clk in flat timing, func (ps)
   :header-rows: 1

   * - Level
     - ``release-1.1b`` SS
     - ``release-1.2`` SS
     - ``release-1.2`` FF
   * - top
     - 494.6
     - 510.6
     - 336.0
   * - ``u_bank0``, ``u_bank1``
     - 483.3, 478.3
     - 522.0, 520.8
     - 329.4, 328.3
   * - ``u_bank2``, ``u_bank3``
     - 490.6, 481.2
     - 510.8, 508.9
     - 320.1, 318.6
   * - ``u_arbiter``
     - 497.1
     - 521.7
     - 333.1

The top's flat late mean, 510.6 ps, is 16.0 ps later than the goal of
494.6 ps. The tree stage balances the top's registers to the latest
partition, and the partitions' late means came 20.2 to 38.7 ps later than
in ``release-1.1b`` while their own insertion is unchanged (226.9 ps in the
bank's views, 227.2 before): each partition branch now has one
``BUFx16f`` more, at its end beside the pin (``d701cca``), which also
brought the north banks within the envelope. The change stage took no
chain cell out, since no partition came more than half a cell (9.3 ps)
before the top. The next attempt places the branch's repeaters so that the
last stands at the pin without adding one; the run did not separate the
repeater's share from the rest.

Release steps
-------------

On this build, at commit ``94b87f0``, ``make handoff`` ran from 21:22 to
21:34 and wrote every level's views with every check passing (manifest of
47 files). ``signoff run --release`` ran once on each level, each into a
folder of its own and beside the locked limits, with the clone's working
copy holding the figures that ``--record`` had written to
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Level
     - Outcome
     - Time
   * - ``tme_bank``
     - SIGNOFF PASS, 29 checks (``lock`` and ``record`` included)
     - 21:22 to 21:50, ``-j 3``
   * - ``tme_arbiter``
     - SIGNOFF PASS, 28 checks (``lock`` and ``record`` included)
     - 21:22 to 21:50, ``-j 2``
   * - ``tme_top``
     - SIGNOFF PASS, 30 checks (``lock``, ``levels`` and ``record`` included)
     - 21:22 to 22:21, ``-j 9``

The build therefore has what a release needs, but the four missed goals
are still to be attempted, so no release commit or tag was made from it.

Pictures: ``img/release-1.2_tme_top_final.png`` and
``img/release-1.2_tme_bank_final.png``.

.. image:: img/release-1.2_tme_top_final.png
   :alt: tme_top after routing, release-1.2

.. image:: img/release-1.2_tme_bank_final.png
   :alt: tme_bank after routing, release-1.2
