Clock tree with gated registers
===============================

The first clock tree stage ran the tree builder on the whole clock network
of the bank and the arbiter, with every clock gate as it came from
synthesis (commit ``3ffe38c`` and earlier, stage ``4_1_cts``, 4 threads).
The skew was poor and the clock-gate enables lost most of a cycle, so the
tree stage was rebuilt before any routing.

Cause
-----

The tree builder puts every clock gate on a tree of its own (it reports them
as macro sinks), builds a second tree below each gate, and balances the two
by clocking the gates early. A gate with 137 registers got two levels of
``BUFx16f`` below it, and was clocked up to 170 ps before its registers.
Each enable path then has that much less time, on top of the gate's own
setup of 80 to 97 ps.

::

  u_wd_gate/u_icg/ENA (ICGx1_ASAP7_75t_R) 1074.05 1267.02 -192.98 (VIOLATED)
  clkbuf_leaf_65_clk/Y (BUFx8_ASAP7_75t_L)      31.5 1180.0
  u_wd_gate/u_icg/CLK (ICGx1_ASAP7_75t_R)        4.6 1184.6
  gen_stage[3].payload_q[100]$_DFF_P_/CLK        0.3  358.2   (launching register)

The bank reported 165 to 428 ps of latency over its registers and gates
(263 ps of skew) and the arbiter 121 to 298 ps. ``-balance_levels`` changed
nothing.

Fix
---

* Clock gates with more than 12 registers are split into copies, each
  placed among its registers. The copies share enable and test enable, so
  the function and the equivalence check are unchanged.
* The tree builder gets only the root nets (``-clk_nets``). Gate copies and
  free registers are its sinks, so a copy is clocked with the free
  registers.
* Each copy with more than four registers drives them through one
  ``BUFx6f``. The first whole sign-off run of the arbiter found 112 ps clock
  edges at registers that a copy drove alone (limit 60 ps).
* Clock nets whose registers arrive early against the median get delay
  buffers at their driver, one per 15 ps.
* The bank's write-data register, whose gate took the broadcast input in the
  same cycle, loads every cycle (commit ``b57903e``).

Results
-------

Setup slack at SS, func mode, after the tree stage's repair, with placement
parasitics:

==============  =====================  ======================
Level           Stock tree             Split gates, root tree
==============  =====================  ======================
``tme_bank``    -75 ps before repair   -3.6 ps
``tme_arbiter`` -36.4 ps               +0.4 ps
==============  =====================  ======================

Register latency in the arbiter after the balance step spans 209 to 251 ps
(placement parasitics), against 121 to 298 ps with the stock tree.

Not checked here
----------------

The skew figures are from placement parasitics. The routed figures are in
the first-pass record.
