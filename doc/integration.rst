Integration notes
=================

Riverview-TME is handed to the chip as one hard block, ``tme_top``, which
contains the four hardened bin banks ``u_bank0`` to ``u_bank3`` and the
hardened arbiter ``u_arbiter``. Its ports and their behaviour are specified
in *Riverview-TME interface*, and its floorplan, clocks and budgets in
*Riverview-TME implementation plan*.

Every level has been built to GDS and signed off. Figures name their run.
Most come from the release run of 1.1, ``release-1.1b``, one ``make
signoff`` from an empty build folder at commit ``ec61886``: ``tme_bank``,
``tme_arbiter`` and ``tme_top`` give SIGNOFF PASS, flat timing passes in
every mode and corner, and the clock levels and budget checks pass. Its
partitions equal those of the earlier run ``release-1.1``. Clocks and
Timing below give the figures.

Block
-----

The partitions are placed in the top as below (final DEF of the
``release-1.1b`` sign-off run). The two banks of each column are 9.95 um
apart, and the arbiter stands 75.9 um from the port edge of every bank.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Instance
     - Lower-left corner in the top (um)
     - Orientation
   * - ``tme_top``
     - 548.10 x 274.06
     - the block
     - set by the chip's bump grid (see Power)
     - R0
   * - ``tme_bank``
     - 152.118 x 126.90
     - ``u_bank0``
     - (5.076, 141.984)
     - MY
   * - ``tme_bank``
     - 152.118 x 126.90
     - ``u_bank1``
     - (390.960, 141.984)
     - R0
   * - ``tme_bank``
     - 152.118 x 126.90
     - ``u_bank2``
     - (5.076, 5.136)
     - MY
   * - ``tme_bank``
     - 152.118 x 126.90
     - ``u_bank3``
     - (390.960, 5.136)
     - R0
   * - ``tme_arbiter``
     - 82.026 x 81.81
     - ``u_arbiter``
     - (233.064, 96.144)
     - R0

Clocks
------

``clk`` runs at 1.0 GHz and ``tck`` at 50 MHz, asynchronous to it. Each
level builds its own clock tree from its pin.

.. list-table::
   :header-rows: 1

   * - Level
     - Pin
     - Edge and layer
     - Mean register arrival, SS / TT / FF (ps)
     - Liberty ``max_clock_tree_path``, SS / TT / FF (ps)
   * - ``tme_top``
     - ``clk``
     - south, M5, x = 273.42 um
     - 461.3 / 353.5 / 293.5
     - 531.9 / 409.3 / 346.1
   * - ``tme_top``
     - ``tck``
     - south, M5, x = 310.81 um
     - not written
     - 203.2 / 147.4 / 116.5
   * - ``tme_bank``
     - ``clk``
     - west, M4, y = 24.97 um, above ``rst_n`` at the south end of the row
     - 227.2 / 176.2 / 146.9
     - 299.3 / 235.8 / 201.3
   * - ``tme_arbiter``
     - ``clk``
     - north, M3, x = 66.18 um
     - 163.9 / 125.1 / 103.0
     - 208.9 / 154.8 / 124.7

The mean register arrival is read from ``<level>_<corner>.insertion`` in
the views folder. It is the mean arrival of ``clk`` at the level's registers,
without derates. The clock tree paths are the rise values of the Liberty
views. Both come from the views of the release run, ``release-1.1b``.

The top balances each partition's ``clk`` pin against the partition's mean
arrival, so that the partition's registers arrive with the top's. The chip
should balance the top's ``clk`` pin in the same way, against 461.3 ps at SS
(353.5 ps at TT, 293.5 ps at FF), because the top counts its port budgets from
the mean arrival of its registers. The Liberty clock tree paths are not a mean
and leave out the derates, so they are not used for balancing.

The top's views take both clock tree paths of ``clk`` from the whole latency
at each sink, the partitions' trees included (*Riverview-TME hand-off views*,
section Clock tree paths). At SS they run from 403.2 to 531.9 ps on a rising
edge and from 423.1 to 559.1 ps on a falling one (``release-1.1b``), and at every corner the
mean register arrival lies between the minimum and the maximum. Before, the
model writer gave only the arrival at the sink it picked, so a maximum picked
at a partition's pin left out the partition's tree, and in ``closure`` the
minimum lay above the maximum (383.5 against 335.6 ps at SS, run
``top-views``). The partitions' views hold no sink with a tree of its own,
and their paths are written as before.

The clock levels check holds each sender and receiver pair against its
allowance, 40 ps from a bank to the arbiter and from a partition to the top
and 60 ps the other way, and the four banks within a 20 ps envelope
(*Riverview-TME implementation plan*, section Budgets). In ``release-1.1b`` it
passes in every mode at SS and FF. At SS the four banks' late means lie
within 12.3 ps and their early means within 13.7 ps (14.0 and 10.2 ps at
FF), the widest pair is the top to ``u_bank1`` at 43.3 ps against 60 ps,
and a bank to the arbiter comes to 16.5 ps at most against 40 ps. In
``func`` the partitions' late means lie from 16.3 ps before to 2.5 ps after
the top's (494.6 ps) at SS, ``u_bank1`` earliest and ``u_arbiter`` latest.
In ``release-1.1`` the south banks had taken one delay step too many, and
the check missed at SS (banks over 36.2 ps, ``u_bank2`` to the arbiter
40.4 ps); the change stage now takes such a step back on the extraction.

Port register skew at the top is 31.1 ps at SS in ``capture`` against
50 ps, and 42.1 ps at FF, where ``u_bist_tdr/u_trst_sync/stage1``, the
first stage of the ``trst_n`` synchronizer, which runs on ``clk`` through
the clock mux in capture, arrives at 251.0 ps against the mean of 293.1 ps
(``release-1.1b``). In ``func`` and ``mbist`` the skew is 31.0 ps at SS,
and in ``shift`` 42.1 ps against its 250 ps limit. In ``release-1.1`` the
registers behind the mux came 74.2 ps early at SS and failed the check;
the change stage now puts delay buffers on the test clock feed (10 of them
here) until those registers are within half a balance step of clk's mean.

Resets
------

.. list-table::
   :header-rows: 1

   * - Level
     - Reset
     - Kind
     - Minimum low time
   * - ``tme_top``
     - ``rst_n``
     - core reset, asserted and released at any time, two-flop synchronizer
       on ``clk``
     - 64 ``clk`` cycles, and 3 ``tck`` cycles while ``tck`` runs
   * - ``tme_top``
     - ``trst_n``
     - test reset, asserted and released at any time, two-flop synchronizer
       on ``tck``
     - 4 ``tck`` cycles
   * - ``tme_bank``, ``tme_arbiter``
     - ``rst_n``
     - synchronous, from a register in the top
     - none of its own

The minimum lengths are those of *Riverview-TME interface*, section Resets,
and each clock must keep running while its reset is low. A partition's
``rst_n`` is driven by a register of its own in the top, one cycle behind the
synchronized core reset, so it stays low for as many cycles as the
synchronizer output does. The partition captures it in a port register. The
bank's own testbench resets a bank for 1, 2, 5 and 64 cycles and passes
(run ``mutants``).

Pins
----

Every signal pin lies on the die edge. The partitions' pins are 0.240 x
0.024 um on M4 and 0.018 x 0.240 um on M3, and the top's are 0.240 x 0.024
um on M4 and 0.024 x 0.240 um on M5. Positions are read from the LEF views
of the release run ``release-1.1b``, in each level's own coordinates.

.. list-table:: ``tme_top``
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - west
     - M4
     - ``req_ready``, ``req_valid`` and ``req_data[0]`` to ``req_data[95]``,
       north to south, at y = 141.71 to 132.35 um in the channel between
       ``u_bank0`` and ``u_bank2``
   * - north
     - M5
     - ``res_valid`` and ``res_data``, at x = 244.04 to 304.04 um
   * - south
     - M5
     - west to east: the scan ports of chains 0 to 29 and 60 to 89 (x = 159.18
       to 234.06 um), those of chains 120 to 134, ``clk`` (x = 273.42 um),
       chains 135 to 144, ``rst_n``, ``scan_en``, ``test_mode``, the ``tap_``
       group, ``tck`` and ``trst_n`` (236.03 to 312.06 um), then chains 30 to
       59 and 90 to 119 (314.03 to 388.96 um)

The bank has every signal pin on its west edge, on M4, in one row centred
on the edge with 0.192 um between pins. Its floorplan places the
groups in this order, north to south.

1. the broadcast ``bc_``
2. the candidates ``cand_`` and decisions ``dec_``
3. the memory test ``bist_`` and scan ``scan_en``, ``scan_in``, ``scan_out``
4. ``clk``
5. ``rst_n``

The 404 pins span 77.4 um, so ``clk`` stands 25.0 um above the bank's south
edge. ``clk`` and ``rst_n`` were moved to the south end of the row in
``fifth-pass``, 51 um further south than after the broadcast group, to
shorten the clock feed of the two north banks from the top's ``clk`` port
on the south edge.

.. list-table:: ``tme_arbiter``
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - west
     - M4
     - ``cand0_`` and ``dec0_`` on the upper half, ``cand2_`` and ``dec2_`` on
       the lower half
   * - east
     - M4
     - ``cand1_`` and ``dec1_`` on the upper half, ``cand3_`` and ``dec3_`` on
       the lower half
   * - north
     - M3
     - ``bc_``, ``clk``, ``rst_n`` and ``res_``, west to east
   * - south
     - M3
     - ``scan_en``, ``scan_in``, ``scan_out``

Routing layers
--------------

* The partitions route on M1 to M6, with signals from M2 up. Their supply
  straps are on M5 and M6.
* The top routes on M1 to M7 and crosses the partitions on M7 only, because
  their abstracts obstruct M1 to M6 over the whole die.
* M8 and M9 carry only power.
* Clock nets use M4 and above at every level.

Power
-----

The supply pins below are read from the same LEF views.

.. list-table:: Supply pins
   :header-rows: 1

   * - Level
     - Layer
     - Pins
   * - ``tme_top``
     - M9
     - 11 upright straps per rail, 2.0 um wide, from y = 5.12 to 268.93 um.
       VDD is centred at x = 40.022 + 50i um and VSS at x = 15.022 + 50i um
       (i = 0 to 10)
   * - ``tme_bank``
     - M6
     - 29 flat straps per rail, 0.288 um wide at a 4.32 um pitch, from x =
       1.08 to 151.04 um
   * - ``tme_arbiter``
     - M6
     - 19 flat straps per rail, 0.288 um wide at a 4.32 um pitch, from x =
       1.08 to 80.95 um

Inside the top, M7 straps of 0.544 um at a 10.8 um pitch cross the
partitions' M6 pins, with V6 cuts at a 78 nm pitch. Under every bump row the
top has three 2.0 um M8 straps at a 6 um pitch, so that each bump feeds M8
through V8 where its current arrives (``flow/tme_top/pdn.tcl``).

The IR figures assume the chip's bumps over the block, on the grid of
``signoff/tme_top_bumps.toml``, which ``scripts/bump_sources.tcl`` writes
from the top's M9 straps. In the block's own coordinates:

* VDD bumps stand at x = 40.022 + 50i and y = 25 + 50j um, and VSS bumps at
  x = 15.022 + 50i and y = 50 + 50j um (i = 0 to 10, j = 0 to 4). That is
  55 bumps a rail, each rail on a 50 um grid, VSS offset by 25 um from VDD in
  both directions.
* Each bump feeds the M9 strap under it at four points, 2 and 6 um either
  side of its centre along the strap, which spreads the feed over its 16 um
  pad. The sign-off session takes each point as a 1.6 um square.

The block must therefore be placed with these points under the chip's
bumps. Another offset or orientation moves the feed and leaves the figures
below unproven.

Static IR drop is at most 3% a rail, shared as 2% for the top and 1% for
each partition, since the drops of the levels add. The chip's own drop down
to the bumps is not part of these figures.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - ``tme_top``, at the partition nodes
     - 2%
     - 1.56% (at ``u_bank1``)
     - 1.42%
     - ``release-1.1b``
   * - ``tme_top``, its own cells
     - 2%
     - 1.03%
     - 1.12%
     - ``fourth-pass``
   * - ``tme_bank``
     - 1%
     - 0.31%
     - 0.43%
     - ``release-1.1b``
   * - ``tme_arbiter``
     - 1%
     - 0.18%
     - 0.17%
     - ``release-1.1b``
   * - top and worst partition
     - 3%
     - 1.87%
     - 1.85%
     - ``release-1.1b`` (``make measure-ir-share``)

The top's own cells are a ``fourth-pass`` figure, from the grid before M7
pairs over the bank middles and M8 rows at the edges were added (run
``top-ir2``). ``release-1.1b`` gives no separate figure for them, because
sign-off reports only the worst point of each net, and both lie at partition
nodes (``u_bank1`` for VDD, ``u_bank2`` for VSS). Sign-off models each
partition as one node joined to the middle of each of its M6 pins. Solved
with each partition's current spread along its pins instead, the old grid
read 1.94% (VDD) and 2.24% (VSS, at a corner of ``u_bank2``) at its worst
point, and the new one 1.16% and 1.10%, so the node model overstates the
mean drop but does not bound the worst point (``top-ir2``). That solve is
not part of sign-off and was not repeated, and the grid has not changed
since ``top-ir2``.

Halos and keep-outs
-------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Keep-out
     - Size
   * - ``tme_bank``
     - core to die edge (``core_margin``)
     - 1.08 um
   * - ``tme_bank``
     - rows stop short of every SRAM (``sram_halo``)
     - 1.0 um
   * - ``tme_bank``
     - SRAM power grid halo
     - 0.5 um
   * - ``tme_bank``
     - channel between the pin faces of an SRAM pair (``sram_channel``)
     - 12 um
   * - ``tme_arbiter``
     - core to die edge (``core_margin``)
     - 1.08 um
   * - ``tme_top``
     - core to die edge (``core_margin``)
     - 5.0 um
   * - ``tme_top``
     - rows stop short of every partition (``partition_halo``)
     - 1.0 um
   * - ``tme_top``
     - partition power grid halo
     - 0.5 um
   * - ``tme_top``
     - channel between the banks of a column (``channel``)
     - 10 um, 9.95 um as placed
   * - ``tme_top``
     - strips beside the placement regions, for port and repair buffers
       (``region_strip``)
     - 10 um

Each abstract obstructs every routing layer of its level over the whole die,
margin included, because the level's own router uses the margin. A window is
left around each signal pin on its layer, 72 nm wider than the pin on each
side and 96 nm beyond its inner end, so that the level above reaches the pin
from outside the die. A partition's abstract obstructs M1 to M6. The top's
obstructs M1 to M8, since its 33 M8 straps of 2.0 um cover 25% of its
263.79 um core height (``release-1.1b``), and gives its M9 straps as the VDD
and VSS pins.

Using the abstracts
-------------------

.. list-table::
   :header-rows: 1

   * - Abstract
     - Placed by
     - Supplies
     - Keep-outs over it
     - Timing
   * - ``tme_top``
     - the chip, once, R0, with the bump feed points of Power under the
       chip's bumps
     - the chip's bumps land on the M9 VDD and VSS straps, and nothing else
       connects to the block's supplies
     - no chip wire on any layer over the die. M1 to M8 are obstructed in
       the abstract. M9 carries only the VDD and VSS pins, and the chip
       must keep its own M9 routing off the die but for the bump
       connections. Pins are reached from outside the die on M4 (west) and
       M5 (north and south)
     - ``tme_top_<corner>.lib`` for SS, TT and FF, one view for every mode.
       The chip's constraints give the ports the budgets of *Riverview-TME
       implementation plan*, section Budgets, as the top's own
       ``constraints/tme_top/<mode>.sdc`` do
   * - ``tme_bank``
     - the top, four times, at the corners of the Block table
     - the top's M7 straps, through V6, onto the bank's M6 straps
     - M1 to M6 are the bank's own, so the top crosses it on M7 only. Rows
       stop 1.0 um short of it
     - ``tme_bank_<corner>.lib`` for every mode, with the ``clk`` pin
       balanced to ``tme_bank_<corner>.insertion``. The bank was built and
       signed off with ``constraints/tme_bank/<mode>.sdc``
   * - ``tme_arbiter``
     - the top, once, at the die centre
     - the top's M7 straps, through V6, onto the arbiter's M6 straps
     - as for the bank
     - ``tme_arbiter_<corner>.lib`` for every mode, with the ``clk`` pin
       balanced to ``tme_arbiter_<corner>.insertion``. The arbiter has no
       ``mbist`` constraints, and the top times it there with the same view

The chip sees the partitions only inside the top's GDS, netlist and
parasitics. One Liberty view serves every mode because the views are written
with ``scan_en`` left free, which keeps the shift arcs. The SRAM model of the
kit is typical-only, so the SS and FF views of ``tme_bank`` and ``tme_top``
are estimates at the SRAM paths.

Views
-----

``make views`` writes the LEF abstract, the Liberty view and SPEF of each
corner, and the insertion figure of each corner of every level into
``build/flow/<level>/views/``. The GDS and netlist come from ``make
final-<level>``. The file list, and how each file is written, is in
*Riverview-TME hand-off views*.

Timing
------

The external port budgets are in *Riverview-TME implementation plan*,
section Budgets, and those of the partitions in *Partition ports*, section
Port budgets.

For flat timing the chip reads each level's netlist, links ``tme_top``, and
reads the top's SPEF and each partition's SPEF on its instance path. Flat
timing decides over the Liberty views. In the release run (``release-1.1b``)
it passes in every mode and corner. Its worst setup slack, +3.2 ps at SS, and
worst hold slack, +5.0 ps at FF, are the bank's own sign-off figures; in
shift and capture at SS the worst hold is +7.4 ps, on the top's input
``tap_capture``. On the paths that cross a partition pin the worst are
+143.3 ps setup (``u_bank1`` candidates at SS) and +23.2 ps hold
(``u_bank0`` BIST fail flags at FF). The top's own run, with the
partitions' Liberty views, gives +55.0 ps setup and +10.0 ps hold. Flat
timing counts the port budgets from the register nearest the mean arrival
of every level's registers (``u_bank1/u_wbuf/gen_slot[2].way[3]`` in
``func`` at SS), while the top's own run counts them from the register
nearest its own mean (``u_result/line[101]``). With the banks ahead of the
top, the flat reference comes earlier, so the top's inputs need more hold
there than in the top's own run: the change stage repairs them from the
flat mean, 11.3 ps before the top's at SS in this run.

BIST port map
-------------

The chip's TAP controller reaches the memory test through ``tck``,
``trst_n``, the ``tap_`` ports and the 19-bit BIST data register. Their
connections and timing, the register bit by bit with the SRAM behind each
fail flag, and the test as a sequence of TAP scans with its cycle counts
are in *Riverview-TME test access*, sections Test access port, BIST data
register and Memory test.

Scan port map
-------------

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Each chain stays inside
one partition instance or the top.

.. list-table::
   :header-rows: 1

   * - Owner
     - Chains
     - Length
   * - ``u_bank0``
     - 0 to 29
     - 171 or 172
   * - ``u_bank1``
     - 30 to 59
     - 171 or 172
   * - ``u_bank2``
     - 60 to 89
     - 171 or 172
   * - ``u_bank3``
     - 90 to 119
     - 171 or 172
   * - ``u_arbiter``
     - 120 to 135
     - 165 or 166
   * - ``tme_top``
     - 136 to 144
     - 173 (chains 136 to 141 and 143), 26 (chain 142, the ``tck`` registers),
       172 (chain 144)

Bank i owns chains 30i to 30i+29. No chain is longer than 200 flops. The
lengths come from the chain report of each level's stitched database (``make
chains-tme_bank`` and the like) of the release run ``release-1.1b``: 5,136
flops in the bank, 2,642 in the arbiter and 1,409 in the top, 24,595 in all.
The shift simulation passes at every level in the same run. The ``tck``
registers have a chain of their own, which shifts on ``clk`` through the
clock mux when ``test_mode`` is high. Every SDFH has only
an inverted output, so a chain inverts once per flop and the data leaves
``scan_out`` inverted when its length is odd. ``scan_out`` is 0 whenever
``scan_en`` is low. The time that ``scan_en`` takes to settle at every SE
pin after it changes is given in *Riverview-TME test access*, section Scan. The chain counts were set from the flop counts of the first
synthesis.

Test mode and scan enable
-------------------------

.. list-table::
   :header-rows: 1

   * - Use
     - ``test_mode``
     - ``scan_en``
     - ``clk``
   * - functional and MBIST
     - 0
     - 0
     - 1.0 GHz
   * - scan shift
     - 1
     - 1
     - up to 200 MHz
   * - scan capture
     - 1
     - 0
     - 1.0 GHz, at speed

* With ``test_mode`` high the ``tck`` registers are clocked from ``clk``, so
  ``tck`` is not needed for scan.
* ``scan_en`` is also the test enable of every clock gate, so every flop
  shifts.
* ``scan_out`` is 0 while ``test_mode`` and ``scan_en`` are both low.
* ``test_mode`` switches the clock of the ``tck`` registers through a plain
  multiplexer. It must be changed only while ``tck`` is stopped, to avoid a
  clock glitch.
* Scan test leaves every register and SRAM with arbitrary contents. Assert
  ``trst_n`` and ``rst_n`` for their minimum lengths before functional use
  or a memory test.
* The SRAMs are not on the chains. ATPG treats their read data as unknown in
  capture, and the MBIST covers the arrays and their read path.
