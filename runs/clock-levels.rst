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
