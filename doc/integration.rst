Integration notes
=================

Riverview-TME is handed to the chip as one hard block, ``tme_top``, which
contains the four hardened bin banks ``u_bank0`` to ``u_bank3`` and the
hardened arbiter ``u_arbiter``. Its ports and their behaviour are specified
in *Riverview-TME interface*, and its floorplan, clocks and budgets in
*Riverview-TME implementation plan*.

Every level has been built to GDS (runs ``second-pass`` for the partitions
and ``fourth-pass`` for the top). The block is not signed off yet, and the
README lists what is open.

Views
-----

``make views`` builds the LEF, Liberty and SPEF views of every level into
``build/flow/<level>/views/``, where ``<level>`` is ``tme_top``,
``tme_bank`` or ``tme_arbiter``. The GDS and the netlist are
``build/flow/<level>/6_final.gds`` and ``6_final.v`` (``make
final-<level>``), and the SDC files are ``constraints/<level>/<mode>.sdc``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``<level>.gds``
     - with the kit cells and the SRAM merged in
   * - LEF abstract
     - ``<level>.lef``
     - pins and obstructions, M1 to M6 for a partition, M1 to M9 for the top;
       a partition obstructs its whole die on M1 to M6 but for a window at
       each pin, 72 nm wider on each side and 96 nm deeper, so that the top
       reaches the pin from outside on the pin's layer
   * - Liberty
     - ``<level>_<corner>.lib``
     - one per corner (SS, TT, FF)
   * - Netlist
     - ``<level>.v``
     - final netlist, with scan
   * - SPEF
     - ``<level>_<corner>.spef``
     - parasitics extracted from the final layout, one per corner
   * - SDC
     - ``<level>_<mode>.sdc``
     - ``func``, ``mbist``, ``shift`` and ``capture``, and no ``mbist`` for
       ``tme_arbiter``

Each Liberty view is written in a session with one corner loaded, from an
SDC without the clock port's driving cell, because the timing model would
otherwise add that cell's delay to every clock-to-output arc. The session
reads back the parasitics that it extracts before it writes the model.
Beside each partition view, ``<level>_<corner>.insertion`` gives the mean
arrival of ``clk`` at the partition's registers in ps, against which the top
balances the partition's ``clk`` pin. The SRAM model
of the kit is typical-only, so the SS and FF views of ``tme_bank`` and
``tme_top`` are estimates at the SRAM paths.

For flat timing the chip reads each level's netlist, links ``tme_top``, and
reads the top's SPEF and each partition's SPEF on its instance path. Flat
timing decides over the Liberty views.

Block
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Planned value
   * - outline
     - 508 x 254 um
   * - signal routing
     - M1 to M7 inside, nothing above
   * - power
     - M8 and M9, fed at the chip's bumps
   * - west edge
     - ``req_`` ports
   * - north edge
     - ``res_`` ports
   * - south edge
     - ``clk``, ``rst_n``, ``tck``, ``trst_n``, ``tap_``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``

The grid expects the chip's VDD and VSS bumps over the block, each rail on a
50-um grid with the VSS grid offset 25 um from the VDD grid in both
directions. The block takes 2% of static IR drop at its M9 feed points and
1% inside each partition. The chip's own drop to the bumps is outside
these figures.

The external port budgets are in *Riverview-TME implementation plan*,
section Budgets, and the budgets of the partitions in *Partition ports*,
section Port budgets. ``clk`` runs at 1.0 GHz and ``tck`` at 50 MHz,
asynchronous to it. Both resets may be asserted and released at any time,
with the minimum lengths of *Riverview-TME interface*, section Resets.

BIST port map
-------------

The chip's TAP controller drives the BIST data register through these
ports, all on ``tck``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Connects to
   * - ``tck``
     - in
     - the chip's TCK
   * - ``trst_n``
     - in
     - the chip's TRST, active low
   * - ``tap_sel``
     - in
     - the TAP's instruction decode that selects this data register
   * - ``tap_capture``
     - in
     - Capture-DR state
   * - ``tap_shift``
     - in
     - Shift-DR state
   * - ``tap_update``
     - in
     - Update-DR state
   * - ``tap_tdi``
     - in
     - TDI
   * - ``tap_tdo``
     - out
     - the chip's TDO multiplexer

The register is 19 bits long at ``WAYS`` = 4. It shifts toward bit 0, and
``tap_tdo`` shows bit 0, so bit 0 leaves first and the first bit shifted in
reaches bit 0 after 19 shifts.

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - SRAM
   * - 0
     - run
     -
   * - 1
     - done
     -
   * - 2
     - ready
     -
   * - 3 to 6
     - fail
     - ``u_bank0``, ways 0 to 3
   * - 7 to 10
     - fail
     - ``u_bank1``, ways 0 to 3
   * - 11 to 14
     - fail
     - ``u_bank2``, ways 0 to 3
   * - 15 to 18
     - fail
     - ``u_bank3``, ways 0 to 3

A memory test from the tester runs as follows:

1. Capture and shift out until ready is 1.
2. Shift in run as 1 and update.
3. Capture and shift out until done is 1. Done is readable at most 3,000
   ``clk`` cycles after the update (2,654 planned).
4. Read the fail bits. A 0 means that SRAM passed.
5. Shift in run as 0 and update, which clears done.

The engine stops accepting requests for the test and comes back empty. The
rules for reset during a test are in *Riverview-TME interface*, section
Memory built-in self-test.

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
lengths come from the chain report of each level's stitched database
(``make chains-tme_bank`` and the like): 5,136 flops in the bank, 2,642
in the arbiter and 1,409 in the top, 24,595 in all. The ``tck`` registers
have a chain of their own, which shifts on ``clk`` through the clock mux when
``test_mode`` is high. Every SDFH has only an inverted output, so a chain inverts
once per flop and the data leaves ``scan_out`` inverted when its length is
odd. ``scan_out`` is 0 whenever ``scan_en`` is low. The chain counts were
set from the flop counts of the first synthesis.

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
