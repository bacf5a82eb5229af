Test-mode clocking at the top
=============================

In shift and capture, ``test_mode`` moves the tck registers of
``u_bist_tdr`` onto clk through the clock mux (``u_tck_mux``). The
``third-pass`` sign-off run of the top failed and missed on them:

.. code-block:: text

   FAIL  clocks       capture SS port_skew clk 51.0 ps against 50, u_bist_tdr/data[13] at 438.6 ps, mean 387.5 ps
   OPEN  slack        shift and capture hold -106.2 ps at SS, -66.0 ps at FF, 22 endpoints (scan_in[142], tap_*)
   OPEN  electrical   port_buffers: scan_in[142] drives the SI pin of u_bist_tdr/data[2] directly

and flat timing missed capture hold at SS by 70.7 ps (``scan_in[142]`` to
``u_bist_tdr/data[2]/SI``) and by 11.5 ps (``u_mbist/done`` to
``u_bist_tdr/u_status_sync/stage1``).

Cause
-----

The mux's clk input hung on a leaf of clk's tree (``clkbuf_leaf_28_clk``,
222 ps at SS), and the mux, the tree of ``test_clk`` and its clock gate
followed, so the tck registers saw clk at 405 to 472 ps against a mean of
387 ps for clk's own registers. The ports count their budgets from that mean,
with a minimum input delay of 0, so every port path into these registers lost
the whole difference. The flow also repaired hold with the functional
constraints only, in which these paths are clk to tck crossings without a
hold check, so nothing mended them.

``scan_in[142]`` had no port buffer because the stitching stage connects each
chain's first SI pin to the port net. The other scan inputs all had one
only because hold repair in shift had put a buffer right behind the port,
and this chain starts on a tck register, which the functional hold repair
does not see.

Fix
---

* Tree stage (``flow/cts.tcl``, TEST CLOCK FEED and TEST MODE BALANCE): the
  mux's clk input leaves the port net before the tree is built and is fed
  from a buffer of its own at the port. Once the tree is balanced, the stage
  sets ``test_mode`` to 1 and adds delay buffers on the feed, one at a time,
  until the mean arrival of the registers behind the mux is within half a
  balance step of clk's other registers.
* Hold repair (``repair_hold`` in ``flow/common.tcl``): after the functional
  repair it runs once more with ``test_mode`` high, and with every input
  counted from clk's mean arrival, as the test modes' constraints do. It is
  used in the tree, global-route and change stages.
* Stitching (``flow/scan_stitch.tcl``): every ``scan_in`` port drives a
  ``BUFx4`` of its own beside the port, which drives the chain's first SI
  pin, as every ``scan_out`` port already had.

Figures
-------

From the tree stage of the ``fourth-pass`` run (placement estimates):

.. code-block:: text

   cts: 26 registers behind the clock mux, 241.8 ps before clk's mean, 0 feed buffers
   ...
   cts: 26 registers behind the clock mux, 14.9 ps before clk's mean, 10 feed buffers
   cts: 26 registers behind the clock mux, -7.7 ps before clk's mean, 11 feed buffers

The second hold repair with ``test_mode`` high found 13 endpoints and added
12 buffers in the tree stage.

.. list-table:: Test modes at the top (sign-off runs)
   :header-rows: 1

   * - Figure
     - ``third-pass``
     - ``fourth-pass``
   * - Shift and capture hold at SS
     - -106.2 ps
     - +12.3 ps
   * - Shift and capture hold at FF
     - -66.0 ps
     - +9.1 ps
   * - Capture port register skew at SS (limit 50 ps)
     - 51.0 ps
     - 39.2 ps (worst mode and corner)
   * - Flat capture hold at SS
     - -70.7 ps
     - +22.9 ps
   * - Scan inputs without a port buffer
     - 1
     - 0 (electrical passes)

The ``clocks`` check passes (26 of 26). ``fourth-pass`` is the whole sign-off
run of the top; the hold figures are the same in its constraint run after
the scan port exceptions (``top-timing2``).
