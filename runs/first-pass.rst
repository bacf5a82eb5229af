First full pass
===============

Every level went from its RTL through scan stitching, the clock tree, global
and detailed routing, fill and GDS, and then through a whole ``signoff run``
in every mode at the slow, typical and fast corners. The partitions were
built with the flow scripts of commit ``a426dc2`` (RTL of ``a426dc2``, bench
of ``e93ae52`` with the test changes of the mutant work in progress), their
views with ``9bc654f``, and the top with ``bd0e63a``. The runs used 6 threads
for each partition and 9 for the top.

.. image:: img/tme_bank_final.png
.. image:: img/tme_arbiter_final.png

Partitions
----------

=======================  ===============  ===============
Figure                   ``tme_bank``     ``tme_arbiter``
=======================  ===============  ===============
die (um)                 152.12 x 126.90  82.03 x 81.81
core (um)                149.96 x 124.74  79.87 x 79.65
placed cells             34,906           33,820
of them buffers          11,879           10,762
flops                    5,136            2,642
utilization              57.4%            63.9%
SLVT share of cells      20.8%            26.9%
setup slack, sign-off    +3.9 ps          +8.7 ps
hold slack, sign-off     +11.5 ps         +11.6 ps
router violations        0                0
wire length              268,598 um       172,086 um
power (workload, TT)     26.5 mW          3.9 mW
static IR drop           within 1%        within 1%
=======================  ===============  ===============

Slack, IR and power are the sign-off command's (``build/signoff/tme_bank``,
``build/signoff/tme_arbiter``). The worst setup paths are the bank's
broadcast input into its SRAM address register (``bc_valid`` to
``mem_addr[1]``) and the arbiter's result register into its output port
(``res_handle[19]``).

Sign-off verdicts
~~~~~~~~~~~~~~~~~

The bank passed 25 checks and failed two:

::

  FAIL  clocks       16 of 20 items passed
        fail slew/func/TT: 73.35 ps (at most 60), mem_wd[6]$_DFF_P_/CLK; 11 of 5136 pins over
  FAIL  electrical   13 of 25 items passed
        fail slew/func/SS: 33 pins over; worst u_wbuf/_07139_/A1 0.4528 ns (at most 0.32)

The arbiter passed 24 and failed two:

::

  FAIL  clocks       12 of 15 items passed
        fail slew/func/TT: 64.894 ps (at most 60), u_list/g_entry[13].handle_q[16]$_DFF_P_/CLK; 14 of 2642 pins over
  FAIL  mutants      1 of 2 items passed
        fail all: 60 % (at least 85), 18 of 30 caught (bench before the new tests)

* The clock slews are on leaf nets of the root tree (the bank's write-data
  register, which loads every cycle since ``b57903e`` and sits across all
  four SRAM columns) and on gate copies whose buffer drives registers spread
  over the list's entries. Both want a repair of those nets on the routed
  database.
* The bank's data slew is one net of the write buffer whose routed wire
  came out longer than its global route.
* The arbiter's mutant figure comes from the bench before the tests for the
  partition survivors. With those tests (ages spread over every bit and
  across the wrap, posts across every bank pair, single-bit source and tag
  differences, any-tag posts into every list slot, the corrected-error count
  held in runs without injected errors) the draws catch 30 of 30 and 20 of
  20 at the arbiter, 28 and 19 at the bank and 29 and 19 at the top
  (``signoff run --only lock,design,bench,mutants`` on each level, bench of
  the commit that adds this record).

Earlier whole runs of the same levels found, and the flow now fixes: the
``scan_out`` ports fed straight from their gates (``port_buffers``), 112 ps
clock edges where a gate copy drove its registers alone, a 1.001% drop on
the bank's VSS (limit 1%, fixed by closer M5 straps), and a bench case that
assumed an empty bin after the memory test (gate-level runs from random
starts).

Top
---

.. image:: img/tme_top_final.png

The top was built from the partitions' routed views, at 548.10 x 274.06 um
with 7,258 cells of its own (4,588 of them buffers, 1,409 flops), 6,432
taps and 7.2% SLVT. Its stages took 212 s for the grid, 193 s for global
placement, 174 s for the tree, 464 s for global routing and 1,611 s for
detailed routing (20.9 GB, 10 threads), which ended with no violation.

Three top-level faults came up on the way and are fixed in the flow:

* The abstract writer merged each partition's wires into obstructions that
  covered its pins in the margin, and pin access stopped with ``DRT-0073``
  (``No access point for u_arbiter/bc_handle[13]``). The abstracts now
  obstruct the core only.
* The tree builder clocked the partitions' ``clk`` pins at 290 to 400 ps, so
  their registers ran about 450 ps after the top's, and hold repair stopped
  at ``RSZ-0060`` after 2,341 buffers. The pins now get a net of their own
  from the root (182 to 283 ps) and the top's registers are balanced to
  430 ps (411 to 468 ps, placement parasitics).
* Repair after global routing (``repair_design`` over 8,434 nets) had not
  finished one pass after 20 minutes, so this pass leaves it out at the top.
  Global routing then reported, before any repair::

    setup wns        -889.9 ps
    setup tns        -75710.4 ps
    hold wns         -308.6 ps
    hold tns         -13455.0 ps

  The worst paths are long nets inside the result stage driven by x1 cells
  (a ``NAND2x1`` at 734 ps) and the ``scan_en`` tree to the result stage
  (1.35 ns edges), both of which the missing repair would have buffered.

The top's whole sign-off run (``build/signoff/tme_top``) had judged these
checks when this record was written; timing, routing, power, IR and DRC
were still running::

  PASS  lock, size, equiv, design, rtl, bench (16 of 16), coverage (4 of 4),
        gatesim (24 of 24), grid (7 of 7), mutants (2 of 2)
  FAIL  structure    5 of 6 items passed
        fail constant_output: 1 constant outputs not listed under [[allow]]
        what = "constant_output": res_data[32]
  FAIL  crossings    3 of 6 items passed
        fail unlisted/func: 155 crossings with no [[crossing]] entry:
        u_arbiter.scan_out[15] (asynchronous) to scan_out[135] (clk), ...

Later in the same run::

  FAIL  lvs          6 of 7 items passed, 1481 s
        fail shorts: 36 shorts: bc_match[272] to bc_match[287] to ...,
        bc_any_src[4] to bc_any_tag[4] to bc_bin[32] to bc_bin[33], ...

The top routed through the partitions' margins, which the abstracts leave
open so that the pins can be reached, and its wires met the partitions' own
pin stubs there. The margins need obstructions that keep each stub clear
while leaving its pin reachable.

* ``res_data[32]`` lies in the zero field of both result formats. It is now
  listed under ``[[allow]]`` with that reason.
* The partitions' ``scan_out`` pins are constant in their func views, so
  the views carry no arc from ``clk`` to them, and the crossing check takes
  them as asynchronous. Views written with ``scan_en`` free, or an entry of
  the right scheme, are still to come.

Not run
-------

* No engineering change order ran on the routed databases, so the slews
  above stand.
* The partitions' databases were built before the last changes to the
  clock tree stage (partition pins and the two-pass balance), which make
  applies when it rebuilds them. Those changes are inactive or small for a
  partition, but the figures above are from ``a426dc2``.
