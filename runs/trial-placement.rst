Trial placement of every level
==============================

The first pass of the full-size RTL (commit of the constraints and flow)
through ORFS synthesis and the team's floorplan, scan swap, power grid and
placement stages, at 1.0 GHz with 30 ps of uncertainty and 5% derates, 8
threads. The bank and arbiter were placed first, their LEF and slow and fast
timing views were written from the placed databases, and the top was placed
with them.

.. image:: img/tme_bank_place.png
.. image:: img/tme_arbiter_place.png
.. image:: img/tme_top_place.png

Results
-------

============  ==========  =======  =======  ======  ===========  =====  ======
Level         Die (um)    Cells    Flops    Taps    Utilization  SLVT   WNS
============  ==========  =======  =======  ======  ===========  =====  ======
tme_bank      152 x 127   28,039   5,136    2,947   53.8%        25.1%  +0.9
tme_arbiter   77 x 77     24,491   2,620    830     60.4%        23.8%  -38.3
tme_top       548 x 274   4,863    1,409    6,706   59.2%        10.2%  +60.1
============  ==========  =======  =======  ======  ===========  =====  ======

Cells exclude taps. Buffers are 5,439 of the bank's cells, 6,544 of the
arbiter's and 2,296 of the top's. The top's utilization counts the
partitions as macros.

Arbiter
-------

The worst paths start at the candidate pins and end at the list's valid bits
and the decision register::

  Startpoint: cand0_age[10] (input port clocked by clk)
  Endpoint: u_list/entry_valid[12]$_DFF_P_
                        320.0  320.0 v input external delay
       3    3.3   15.4   30.0  384.1 v input147/Y (BUFx4f_ASAP7_75t_SL)
       4    4.7   19.5   29.2  413.3 v u_tournament/place5864/Y (BUFx3_ASAP7_75t_L)
  u_list/entry_valid[12]$_DFF_P_/D  946.17  984.43  -38.26 (VIOLATED)

This is the candidate transfer that the plan names as its tightest path: the
age compares of the tournament feed the consume of a list slot. It misses by
38 ps inside the 650 ps that the budget gives the arbiter, before clock
trees and wires. The list's valid bits take the tournament's result in the
same cycle. Registering the list's consume one cycle later, with the window
replay extended to it, or the plan's fallback of an arbiter input register,
are the two fixes to weigh before routing.

Bank
----

The bank meets timing after placement. Its worst endpoints are the
``bist_fail`` outputs against the 140 ps output budget and the clock-gate
enables of the valid-bit rows, both with a few ps. Utilization is 53.8%
against the 56% target, so the outline is about 2% larger than it needs to
be and is redone before routing.

Cell count and WAYS
-------------------

The counts less repair buffers come to 110,914 cells at ``WAYS`` = 4 against
the 111,000 estimate, so ``WAYS`` stays at 4. The reasoning is in the plan,
section Design.

Other findings
--------------

* A global route probe on the placed bank and arbiter gave no overflow
  (usage 15% in the bank, 47% on M2 and 44% on M3 in the arbiter).
* The first ``ci-flow`` failed on 336 repair buffers and tie cells on no
  supply net. Every stage now runs ``global_connect`` before it writes its
  database.
* The floorplan check rejects a spoiled copy of the bank (one SRAM turned,
  ``bc_valid`` on the north edge) with four failures.
* The outlines are larger than the plan's (bank 152 x 127 um against
  140 x 117, arbiter 77 um against 65, top 548 x 274 um against 508 x 254),
  because the scan netlist measured 4,394 um2 of bank cells against the
  3,300 estimated. The cores allow 10% growth for repair, tree and hold
  buffers, which is an assumption until the trees are built.
* At the top, ``check_setup`` reports 26 register pins with more than one
  clock: the tck-domain flops behind ``tme_clock_mux``, which synthesizes to
  plain gates. The 136 ``scan_out`` pins of the partitions, tied low until
  stitching, are unconstrained endpoints. Both fail the top's
  ``constrained`` check in a whole run.

Not run
-------

Clock trees, routing, hold, extraction, IR drop and the scan chain
stitching were not run. The top's slack rests on the partitions' placed
views, with ideal clocks, so it says nothing yet about flat timing.
