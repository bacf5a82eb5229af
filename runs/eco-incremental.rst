Incremental routing in the change stage
=======================================

The change stage (``5_3_eco``) reads the routed database, extracts it, adds
clock driver copies, slew buffers and repair cells, and routes the result.
Until now every round ended by destroying every net's wire and routing the
whole block again from the guides, because a detailed route that kept the
wires had reported 370,336 violations at 30% of its first pass
(Engineering change on the routed partitions). A stage that moves every
wire cannot converge in rounds, and a later metal-only change needs the
unchanged wires to stay where they are.

Cause
-----

The stage extracted the block (``extract_parasitics``) before it changed
anything, in the same session that later routed. Extraction orders every
net's wire again (``odb::orderWires``) and writes the new encoding back into
the database, so the wires that the router later kept were no longer the
router's own. The OpenROAD issue "extract_parasitics corrupts the routing it
measures" reports the same rewrite on another kit.

We read the arbiter's routed database (``5_2_route.odb``) twice with the
stage's own setup, once as read and once after ``extract_parasitics``, and
ran the detailed router on it with no change:

.. list-table::
   :header-rows: 1

   * - Arbiter's routed database
     - Wire entries
     - ``drt::check_drc``
     - First router pass (``DRT-0199``)
   * - As read
     - 1,379,473
     - not run
     - 10 violations, 6 min 55 s
   * - After ``extract_parasitics``
     - 250,479
     - 71,094 markers
     - 962,571 violations

Both counts cover the same 34,639 wires. The 71,094 markers include exactly
10,000 each of shorts, metal spacing, minimum area, rect-only and two
end-of-line rules, so the report appears to stop at 10,000 markers of a type
and the true number is higher. The router's pass on the extracted database climbed the way the
earlier attempt did::

    Completing 30% with 373927 violations.
    Completing 60% with 593808 violations.
    Completing 100% with 962571 violations.
    Error: checkConnectivity break, net bc_bin[3]
    Command terminated by signal 11

It used 31.6 GB before it stopped. The check of the database as read was
stopped by the kernel at 21.9 GB while another run held the rest of the
memory, so it has no figure. The 10 violations that the first pass finds on
the untouched database are repaired by the router's later passes. We did
not find which rule they break, because that run was stopped after its
second pass to free the memory.

The other candidates do not explain the count. Legalization moves only the
new cells, and the guides of unchanged nets are those that routed the block
cleanly in ``5_2_route``.

Fix
---

* The stage writes a copy of the database and extracts it in a second
  OpenROAD session, which writes ``5_3_eco.spef``. The stage's own session
  reads the SPEF at the three corners and never runs the extractor, so its
  wires stay as the router left them. The second session runs from a script
  file in the build folder, so that any error ends it with a non-zero exit
  and the stage stops (``eco: extraction failed``). Fed from standard input
  instead, OpenROAD reports the error and still exits with 0.
* Before the changes, the stage records every cell's master and location and
  every signal net's pins. After legalization, a net loses its wire if it has
  a pin on a new, resized or moved cell, or if its pins differ. The old list
  took only the first kind and missed the clock leaf nets that hand half of
  their sinks to a driver copy.
* Unchanged cells stay locked during legalization, as before. Global routing
  runs between ``global_route -start_incremental`` and
  ``-end_incremental -allow_congestion``, then ``detailed_route`` routes the
  nets that have no wire. In its first three passes the router leaves every
  net with a wire alone, and from the fourth on it repairs markers as usual,
  which may move a kept net beside a marker.
* Each round prints the nets that it routed again and the router's final
  count, for example ``eco: round 1 routed 20 nets again, 0 router
  violations``.

Rounds, clock leaf copies, slew buffers, ``repair_design`` and
``repair_timing``, region groups, ``check_antennas`` and the closing
extraction report are unchanged.

Results
-------

The runs below were made on copies of the routed databases in the build
folder ``eco_dev``. The earlier runs are the stage logs in the flow's build
folder, made with 7 threads, and ours were made with 4. The table counts a
net as changed when its routed shapes in the stage's DEF differ from those
of ``5_2_route``.

.. list-table::
   :header-rows: 1

   * - ``5_3_eco``
     - tme_arbiter, full reroute
     - tme_arbiter, incremental
     - tme_top, full reroute
     - tme_top, incremental
   * - Threads
     - 7
     - 4
     - 7
     - 4
   * - Stage time, peak memory
     - 1,424 s, 12.2 GB
     - 1,609 s, 11.5 GB
     - 2,465 s, 20.7 GB
     - 5,116 s, 21.8 GB
   * - Detailed routing, elapsed and CPU
     - 18 min 30 s, 1 h 52 min
     - 19 min 9 s, 1 h 10 min
     - 16 min 31 s and 21 min 57 s, 4 h 24 min
     - 40 min 4 s and 40 min 10 s, 4 h 53 min
   * - Cells changed
     - 9
     - 9
     - 265, then 15
     - 282, then 33
   * - Nets whose wires the stage took out
     - all 34,656
     - 20
     - all, twice
     - 522, then 67
   * - Nets of ``5_2_route`` with changed wires afterwards
     - 16,552
     - 22
     - 4,571
     - 440
   * - Router violations, first pass and final
     - 6,394 and 0
     - 225 and 0
     - 2,711 and 0, then 2,841 and 0
     - 4,430 and 0, then 1,652 and 0
   * - Setup and hold slack before (own extraction)
     - +19.4 ps, +11.6 ps
     - +19.4 ps, +11.6 ps
     - +44.4 ps, -0.7 ps
     - -45.5 ps, -13.0 ps
   * - Setup and hold slack after (own extraction)
     - +18.0 ps, +6.9 ps
     - +19.4 ps, +1.6 ps
     - +42.6 ps, +5.6 ps
     - +36.9 ps, -3.9 ps

At the arbiter, the stage took out 20 nets, 9 of them new, and 11 of the 22
changed nets are among them. The router moved the other 11 in its repair passes, among them the
clock trunk nets ``clk``, ``clk_regs``, ``clknet_0_clk`` and
``clknet_0_clk_regs``. Every other net of the 34,656 kept its wire exactly.
The router's first pass now finds 225 violations instead of 6,394, but it
still visits every tile in its first two passes (about 7 min 45 s each with
4 threads). Its elapsed time with 4 threads is therefore about what the
full reroute took with 7, on 38% less CPU. The hold
slack after the change is 1.6 ps, against 6.9 ps after the full reroute.
Hold is repaired with no margin in the first round on estimated wires, and
the full reroute happened to land with more.

At the top, 7,867 of the 8,307 nets of ``5_2_route`` kept their wires
exactly over two rounds. Of the 440 that changed, 328 were taken out by the
stage and the router moved 112 in its repair passes. The full reroute had
changed 4,571. The incremental route is not cheaper at the top. Its first
pass found 4,430 violations against 2,711 for the full reroute, since the
282 new cells sit under kept wires, and each of its two full passes took
about 1 h 7 min of CPU against 46 and 57 min.

The top ends with hold at -3.9 ps (TNS -15.8 ps), a miss. It was +5.3 ps
after the first round, and the second round repairs hold with a 5 ps margin
on estimated wires before it routes 67 nets again. We did not trace which
paths lost the margin.

Open items
----------

* The top misses hold by 3.9 ps after the change (see above).
* The partitions' views in the flow's build folder were made again after the
  top's earlier stage run, so the top starts from -45.5 ps of setup slack
  here against +44.4 ps then, and its slack cannot be compared across the
  two columns.
* The top was run with the stage as it stood before its last edit, which
  fed the second extraction session from standard input. The edit changed
  only how that session is started. The arbiter was run again with the
  final stage and gave the same route and slack in 1,537 s.
* The router's first pass finds 10 violations on an untouched routed
  database, and we did not find their rule.
* The stage does not itself count the kept nets that the router moved. The
  figure above comes from a comparison of the DEF of ``5_2_route`` and of
  the stage.
* The failure of the second extraction session was shown once, on the
  arbiter's routed database with the extraction rules path pointed at a
  missing folder (``RCX-0468``, then ``eco: extraction failed``). That input
  is not kept under ``tests/cases``.
* ``5_4_fill``, the later stages and sign-off were not run on the new
  databases. A metal-only change has not been tried.
