Clock levels and hold between the levels
========================================

After ``third-pass``, flat timing missed hold at FF by 14.7 ps in func and
mbist (TNS -215.8 ps, ``u_ingress/g_copy[0].copy_now[8]`` to
``u_bank0/payload[1198]``) and by 21.6 ps in shift and capture, while the
top's own sign-off run passed the same path at FF by 5.6 ps. The clock levels
check failed 17 pairs, with register insertion at SS from 428.1 ps
(``u_bank3``) to 528.9 ps (``u_bank1``), 456.9 ps at the top and 436.0 ps in
the arbiter.

Why the top passed where flat timing failed
-------------------------------------------

We compared the partitions' timing views with their own databases. The view
session (``flow/views.tcl``) extracted the partition and wrote the SPEF, but
never read it back, so ``write_timing_model`` timed the partition with no
wire delay inside. The view's hold and setup values at the ports and its
clock tree path were therefore far too small:

.. list-table:: ``tme_bank`` views, before and after reading the extraction
   :header-rows: 1

   * - Figure
     - Without
     - With
   * - ``max_clock_tree_path``, slow
     - 178.1 ps
     - 299.6 ps
   * - ``max_clock_tree_path``, fast
     - 105.1 ps
     - 208.1 ps
   * - Hold at ``dec_valid``, fast
     - 28.9 ps
     - 67.3 ps
   * - Mean register insertion, slow (own measure)
     - 148.9 ps
     - 236.2 ps

The arbiter's clock tree path went from 144.1 to 206.5 ps at slow. The
mean bank insertion with the extraction, 236.2 ps, agrees with the clock
levels measure on the bank's sign-off parasitics (late 255.3 ps, early
217.1 ps). So the top's hold repair on paths into the partitions worked
against hold values 20 to 40 ps short, which is the gap that flat timing
showed. The derates and the clock slew at the pin were not the cause.

The views now read their extraction back before the model is written, and
each view session also writes the partition's mean register insertion at
its corner (``NAME_CORNER.insertion``), which the top's tree stage reads.

Partition clock pins
--------------------

Each partition's clk pin had been fed by one net from a root buffer at the
clk port, repeated by ``repair_clock_nets`` every 100 um. That feed was
mostly wire, which does not scale from SS to FF as the top's cells do
(pin arrival FF over SS of 0.72 to 0.75, against 0.63 for the top's tree).

* Each pin now has a branch of its own from the root, up the middle column
  and across to the pin, with a ``BUFx16f`` every 60 um, each in the region
  where it stands (``flow/cts.tcl``, PARTITION CLOCK PINS).
* Delay buffers go in front of each pin while the top's registers arrive
  more than half a step later at both corners than the partition's
  (PARTITION BALANCE), against the insertion that its views carry.
* The top's register target moved from 430 to 480 ps at SS.

From the tree stage of ``fourth-pass`` (placement estimates), after the
balance:

.. list-table:: Partition registers before the top's registers
   :header-rows: 1

   * - Partition
     - Slow
     - Fast
   * - ``u_arbiter``
     - 6.7 ps
     - 8.9 ps
   * - ``u_bank0``
     - -83.1 ps
     - -73.5 ps
   * - ``u_bank1``
     - -48.0 ps
     - -49.0 ps
   * - ``u_bank2``
     - 13.5 ps
     - -8.5 ps
   * - ``u_bank3``
     - 12.4 ps
     - 5.9 ps

The two north banks stay late at both corners. Their clk pins lie 358 and
302 um from the clk port on the south edge, and a repeated branch takes about
0.6 ps a micron at SS (eight ``BUFx12f`` stages of 30 ps over 50 um each in
an earlier trial, seven ``BUFx16f`` stages of 34 ps over 60 um in this one),
so ``u_bank0``'s pin cannot be reached before about 345 ps, and its
registers need 236 ps more. Balancing them would take the top's own
registers to about 560 ps. A bank clk pin at the south end of its port
edge would shorten the far branches by about 70 um; that is a change to the
bank's pin placement and was left for the next partition build.

Clock levels check
------------------

``make clock-levels`` now reads each level's routed database with the
extraction of its sign-off run at the corner (``TME_CLOCK_SPEF``), and fails
when a driver with loads has no parasitics. A database from before routing
can still be read with placement estimates (``CLOCK_PARASITICS=estimate``).

.. list-table:: Flat hold and clock levels
   :header-rows: 1

   * - Figure
     - ``third-pass``
     - ``fourth-pass``
   * - Flat func hold at FF
     - -14.7 ps
     - +4.9 ps
   * - Flat shift and capture hold at FF
     - -21.6 ps
     - +6.5 ps (shift), +4.9 ps (capture)
   * - Clock levels failures (pairs and corners)
     - 17 (placement estimates)
     - 16 (extracted parasitics)

Flat hold now passes in every mode and corner (worst +4.9 ps, func at FF).
The clock levels check still fails. With the extraction, the registers'
mean arrival at SS is 480.8 ps late and 415.3 ps early at the top, and
476.5 to 562.7 ps late for the banks and 505.2 ps for the arbiter. The
check takes the skew between two trees as the late arrival of one against
the early arrival of the other, less the pessimism of their shared path.
Late and early differ by about 65 ps on trees of 480 ps, from the 5% derates
alone, and the trees share only the clk port and the root buffer, so even
``u_bank2``, 4.3 ps from the top's mean, shows 75.3 ps against the 40 ps
allowance. Meeting that allowance needs either much shorter trees or a
shared path down to the partition pins, and we have not found either within
the present floorplan. The two north banks are also late, by 81.9 and 44.7
ps, as above.

Flat setup at SS now misses by 4.0 ps in func and mbist and 4.9 ps in
capture, at the request port's clock gate enables in ``u_ingress``
(``req_valid`` to ``u_in_gate``). Flat timing counts the port budgets from
the mean arrival of every level's registers (518 ps), 38 ps after the top's
own (480 ps), because the north banks are late. The top's own run passes
these paths by 31.7 ps (``top-timing``).

Branches around the partitions
------------------------------

The closing run (``closure``) put ``u_bank0``'s registers 134.1 ps after
the top's at SS and 106.0 ps at FF, against 73.6 and 65.1 ps that the tree
stage estimated. We traced the branch on the routed top with the closing
run's SS extraction (arrival at each repeater output):

.. code-block:: text

   partition_clk_root       BUFx16f  (302.1,   5.1)   59.1 ps
   partition_clk_u_bank0_0  BUFx16f  (302.1,   5.7)   82.2 ps
   partition_clk_u_bank0_1  BUFx16f  (302.1,  53.7)  114.2 ps
   partition_clk_u_bank0_2  BUFx16f  (316.2,  96.7)  151.7 ps
   partition_clk_u_bank0_3  BUFx16f  (316.2, 157.1)  190.6 ps
   wire4869                 BUFx6f   (231.4, 169.0)  257.2 ps
   partition_clk_u_bank0_4  BUFx16f  (229.6, 177.1)  281.4 ps
   partition_clk_u_bank0_5  BUFx16f  (158.3, 166.9)  325.2 ps
   u_bank0/clk                                       328.0 ps

The branch ran up the middle column at the clk port's x (302 um) and then
across to the pin. The arbiter stands in that column (233 to 315 um), so
legalization moved four of the six repeaters out of it, the last two by
27 and 46 um. The 97 um gap left behind got a small ``BUFx6f`` from the
clock net repair (66 ps for that stage). ``u_bank1``'s branch, the mirror
image, reached its pin at 235.8 ps. The clk port also stood 28 um east of
the die's centre, so ``u_bank0``'s branch was 56 um longer than
``u_bank1``'s.

The fix has two parts:

* Each branch follows the shortest path of at most three legs from the root
  to a point 12 um outside its pin that keeps 10 um clear of every
  partition. Among paths of equal length, the one whose legs keep furthest
  from the partitions wins, so that the north banks' branches rise in the
  gaps between the banks and the arbiter, not in the port buffer strips.
  Repeaters stand at most 60 um apart along the path.
* clk stands at the die's centre line on the south edge, between the two
  pairs' pins, and both north branches are 267 um long.

Balancing the top's registers to the latest partition (518 ps at SS,
against the 480 ps target) was tried next and first failed. The delay
buffers of gated registers stood behind their gate copies, so the gates
stayed early while their registers, and the registers that drive their
enables, moved late. The enables then missed setup by 27 ps on placement
wires and 80 ps at global route (``u_reset/u_sync`` to the result counters'
gates). The top now puts the delay of gated registers in front of their
gate (``balance_before_gates``), so that the gate moves with its
registers, and balances its registers to the latest partition where that
comes after 480 ps. The partitions build as before.

The trial (``branch-trial``) ran the top from the closing run's synthesis
and partition views to detailed routing. Its routed database was read with
the change stage's first extraction, against the closing run's partition
measurements:

.. list-table:: Partition registers after the top's (ps, offset of the means)
   :header-rows: 1

   * - Partition
     - Tree stage SS/FF, ``closure``
     - Tree stage SS/FF, ``branch-trial``
     - Extracted SS/FF, ``closure``
     - Extracted SS/FF, ``branch-trial``
   * - ``u_bank0``
     - 73.6 / 65.1
     - 22.7 / 25.9
     - 134.1 / 106.0
     - 29.5 / 28.6
   * - ``u_bank1``
     - 11.2 / 20.8
     - 20.7 / 24.1
     - 36.2 / 32.5
     - 32.8 / 31.9
   * - ``u_bank2``
     - -7.5 / -5.8
     - 0.0 / -11.3
     - 7.0 / 4.7
     - 30.3 / 9.8
   * - ``u_bank3``
     - -18.3 / -15.3
     - -0.6 / -11.8
     - 21.9 / 9.4
     - 21.2 / 2.3
   * - ``u_arbiter``
     - -6.9 / -11.1
     - 2.9 / -7.0
     - 23.3 / 11.6
     - 11.6 / -0.9

Every partition now lies within 33 ps of the top's mean at both corners.
The rest of the gap comes from the estimates that the tree stage balances
on. Read on the same routed database at SS, the top's own registers come
40.2 ps earlier with the extraction than with placement estimates (mean
439.4 against 479.6 ps), while the branches gain less: 36.6 ps at
``u_bank0``'s pin, 31.5 at ``u_bank1``'s, 34.5 at the arbiter's, and only
12.9 and 20.7 ps at the south banks' pins, whose branches are mostly delay
buffers. The partitions' own insertion comes from their extracted views
and does not move. So each partition lands 3 to 27 ps later against the top
than the tree stage balanced it. Estimating the clock wires on the layers
that the router uses for them, or balancing once more on the extraction,
is the next step. The clock levels check still fails on the late against
early skew (66 to 98 ps at SS), for the reason given above.

In the second closing run (``closure-2``), with the branches, the centred
clk port and the top balanced to the latest partition (497.4 ps at SS on
the tree stage's estimates), the tree stage put every partition within
6.6 ps of the top at SS and 15.6 ps at FF. Extracted, the partitions come
after the top by 12.6 and 4.3 ps (north banks), 41.7 and 32.1 ps (south
banks) and 29.2 ps (arbiter) at SS, and by 6.8 to 20.6 ps at FF, against
up to 134.1 ps in ``closure``. Flat timing passes in every mode and corner.
The south banks and the arbiter end their branches in delay buffers,
which gain less from the extraction than the top's own wires, so the same
estimate error now leaves them late. The clock levels check fails 16 of
18 pairs and corners, on the late against early skew.

Clock wire estimate
-------------------

The tree stage balances on placement estimates, and it estimated every
clock wire at M5's resistance. We read ``closure-2``'s routed top at SS
with the estimate at the resistance of M5, M6 and M7, and against its
sign-off extraction (arrival at each partition's clk pin, and the mean at
the top's 1,383 registers):

.. list-table:: Arrival at SS on ``closure-2``'s routed top (ps)
   :header-rows: 1

   * - Pin
     - M5 estimate
     - M6 estimate
     - M7 estimate
     - Extracted
   * - ``u_arbiter/clk``
     - 343.9
     - 329.5
     - 319.3
     - 312.9
   * - ``u_bank0/clk``
     - 252.1
     - 234.2
     - 225.4
     - 220.4
   * - ``u_bank1/clk``
     - 250.0
     - 232.6
     - 223.9
     - 212.5
   * - ``u_bank2/clk``
     - 262.8
     - 257.0
     - 251.2
     - 249.3
   * - ``u_bank3/clk``
     - 262.0
     - 256.4
     - 250.6
     - 240.2
   * - top's registers, mean
     - 495.0
     - 470.0
     - 453.3
     - 450.4

At M5 the top's registers read 44.6 ps slow and the south banks' pins only
13.5 and 21.8 ps, so those banks landed late by the difference. At M7
every figure is within 11.4 ps of the extraction. The top now estimates its
clock wires at M7 (``clock_wire_layer``); the partitions keep M5. The
balance target goes from 480 to 440 ps, the same point on the new estimate
(495.0 to 453.3 ps scaled). The latest partition then set the target, at
481.5 ps.

The trial (``wire-trial``) ran the top from ``closure-2``'s stitched
placement to detailed routing, and its routed database was extracted and
read with each partition's insertion from its views:

.. list-table:: Partition registers against the top's mean (ps, extracted, positive is later)
   :header-rows: 1

   * - Partition
     - SS, ``closure-2``
     - SS, ``wire-trial``
     - FF, ``closure-2``
     - FF, ``wire-trial``
   * - ``u_bank0``
     - +7.5
     - +0.1
     - +10.5
     - +16.1
   * - ``u_bank1``
     - -0.4
     - -3.7
     - +3.9
     - +14.2
   * - ``u_bank2``
     - +36.4
     - -5.8
     - +18.2
     - -5.6
   * - ``u_bank3``
     - +27.3
     - -14.9
     - +10.8
     - -13.0
   * - ``u_arbiter``
     - +25.1
     - +4.4
     - +10.9
     - -1.2

These offsets come from a development reading of the routed database with
OpenROAD's extraction and the views' insertion, which sits 4 to 5 ps under
the clock levels check's offsets for ``closure-2``. The worst offset falls
from 36.4 to 16.1 ps. The top's own registers come 20 ps later than in
``closure-2`` (470.5 against 450.4 ps at SS), so its late against early
skew grows by about 2 ps. The north banks stay late at FF, where their
long branches shrink less than the top's cells.

The third closing run (``closure-3``) built the top with this estimate in
a whole ``make signoff``. The clock levels check reads its extraction:
every partition lies within 17.6 ps of the top's mean at SS (``u_bank1``
17.6 ps early, the arbiter 10.0 ps late) and within 13.0 ps at FF, against
41.7 and 20.6 ps in ``closure-2``. The check still fails all 18 pairs and
corners (75.3 to 93.6 ps at SS, 41.3 to 56.3 ps at FF), since late against
early differs by 68 to 77 ps on each tree at SS, and the top's tree is now
about 20 ps longer.

.. list-table:: Attempts on the clock levels check
   :header-rows: 1

   * - Attempt
     - Run
     - Pairs and corners over 40 ps
     - Largest offset of the means at SS
   * - Top balanced to the partitions at SS only
     - ``third-pass``
     - 17 (placement estimates)
     - 72.0 ps (``u_bank1``)
   * - A repeated branch to each partition, balanced at both corners
     - ``fourth-pass``
     - 16
     - 82 ps (north banks)
   * - The bank's clk pin at the south end of its port edge
     - ``closure``
     - 17
     - 134.1 ps (``u_bank0``)
   * - Branches around the partitions, top balanced to the latest partition
     - ``closure-2``
     - 16
     - 41.7 ps (``u_bank2``)
   * - The top's clock wires estimated at M7's resistance
     - ``closure-3``
     - 18
     - 17.6 ps (``u_bank1``)

Meeting 40 ps on this check needs trees of about half the present
insertion, or a path shared by the top and the partitions down to the
partition's registers, neither of which the present floorplan and
partition views give.

Pairs of levels against the contract
------------------------------------

Up to ``closure-3`` the check composed each level's tree from a session of
its own (the top's pin arrival plus the partition's mean insertion) and
took, for each of nine pairs, the worse of late against early mean arrival
in either direction, less the top's common-path credit, against one 40 ps
allowance, in func at SS and FF. ``closure-3`` failed all 18 pairs and
corners (41.3 to 93.6 ps at FF and SS). That measure counted the whole
late against early spread of both trees, of which each partition's own run
already charges its own, and it did not follow the edges the timer takes
for a port delay (run ``budget-contract``).

The check now reads the flat sessions of every mode and corner, as the
budget check does:

* each level's late and early mean in flat timing, SRAMs left out, and the
  common-path credit of each pair of levels
* each partition alone, in each of its modes at SS and FF, from its
  sign-off layout and extraction with its own SDC, for its own late and
  early mean
* the receiver's uncharged spread, its late less early mean in flat timing
  less the same alone
* for every sender and receiver (the top to each partition and back, each
  bank to the arbiter and back), the sender's late mean less the
  receiver's, plus the uncharged spread, less the credit, against the
  allowance of the pair (plan, section Budgets)
* the four banks' late and early means within 20 ps of each other

.. list-table:: ``closure-3`` under both definitions (ps, worst of each kind)
   :header-rows: 1

   * - Pair
     - Before, func SS / FF
     - Now, worst mode at SS / FF
     - Allowance now
   * - top and ``u_bank1``
     - 93.6 / 50.7 (both ways)
     - 44.1 / 23.5 (top to bank)
     - 60
   * - ``u_bank1`` and the arbiter
     - 89.0 / 47.1 (both ways)
     - 48.4 / 24.1 (arbiter to bank), -9.9 / 8.5 (bank to arbiter)
     - 60, 40
   * - four banks, late means
     - not checked
     - 11.6 / 16.4 spread
     - 20

``make clock-levels-fails`` copies a finished run's func SS measurements
and fails them twice: once with 100 ps taken from the credit between the
arbiter and ``u_bank1``, which must fail that pair and nothing more, and
once with ``u_bank3``'s early mean 100 ps earlier, which takes the banks
out of the envelope. It passes on ``closure-3`` and on ``release-1.1``
(where the arbiter to ``u_bank1`` reads 131.1 ps against 60 with the cut
credit, beside the run's own misses).
