Clock tree paths in the top's views
===================================

In ``closure`` the top's Liberty views gave a minimum clock tree path for
``clk`` above the maximum at every corner (383.5 against 335.6 ps at SS),
which an integrator reads as a broken view. In ``closure-3`` the slow view
gave 205.7 ps (min rise) and 324.5 ps (max rise), both well under the top's
mean register arrival of 473.0 ps, and a max fall of 570.7 ps.

Cause
-----

OpenSTA's model writer (``write_timing_model``) removes the derates and,
for each clock port, keeps the sink with the smallest and the largest
latency, where a partition's ``clk`` pin counts with the clock tree path of
the partition's view added. It then writes the arrival at the picked pin,
without that internal latency. A session on the top's final layout with
its own extraction, the ``func`` SDC and the derates removed shows it:

::

   report_clock_latency -clock clk -include_internal_latency   (SS)
   rise -> rise
    205.74         network latency u_bank1/clk
           324.47 network latency u_arbiter/clk
    201.47  219.93 internal clock latency
    407.21  544.40 latency
   fall -> fall
    216.02         network latency u_bank1/clk
           570.69 network latency u_ingress/g_copy[4].copy_match[19]$_DFF_P_/CLK
    218.06    0.00 internal clock latency
    434.08  570.69 latency

The view's arcs are the network latency line, and the latency line is what
Liberty means by a clock tree path. The max fall is a top register's whole
arrival, because the arbiter's whole fall path (565.4 ps) lost to it, while
the max rise stops at ``u_arbiter/clk`` (544.4 ps in all). A minimum picked
at a top register with a maximum at a partition pin gives the inverted
pair that ``closure`` showed. ``closure`` is no longer on disk, so that
pair was not read again. The partitions' views hold no sink with a tree of
its own, and their arcs are whole.

Fix
---

``flow/views.tcl`` writes the top's ``clk`` and ``tck`` arcs again from
the latency line, with the derates removed as for every other arc. On
``closure-3``'s databases the patched script changed only the ``clk``
values (ps, rise / fall):

.. list-table::
   :header-rows: 1

   * - Corner
     - Written, min
     - Written, max
     - Whole latency, min
     - Whole latency, max
   * - SS
     - 205.7 / 216.0
     - 324.5 / 570.7
     - 407.2 / 434.1
     - 544.4 / 570.7
   * - TT
     - 156.8 / 163.0
     - 247.4 / 184.3
     - 313.0 / 327.6
     - 408.9 / 429.0
   * - FF
     - 126.5 / 129.1
     - 147.2 / 154.1
     - 257.0 / 264.4
     - 345.6 / 368.3

The mean register arrival of the insertion files (473.0, 362.5 and 301.0 ps)
lies inside every corrected range. The SPEF, the insertion files and the
``tck`` arcs came out unchanged. Early and late arrival still differ with
no derate set (23.6 against 29.3 ps at the clk port through the driving
cell, then by slew along the tree), which the writer sees the same way and
which was not traced further.

Release run
-----------

In ``release-1.1`` the top's views, written by the changed script, give
every minimum below the mean register arrival and every maximum above it
(ps, rise / fall):

.. list-table::
   :header-rows: 1

   * - Corner
     - Minimum
     - Maximum
     - Mean register arrival
   * - SS
     - 403.2 / 423.1
     - 554.6 / 586.1
     - 461.4
   * - TT
     - 310.4 / 324.5
     - 425.8 / 449.0
     - 353.7
   * - FF
     - 258.9 / 268.2
     - 354.4 / 372.6
     - 293.7

The ``tck`` arcs at SS are 142.2 / 150.4 and 203.1 / 208.3 ps. No chip
session has read the views.
