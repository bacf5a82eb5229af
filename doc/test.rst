Riverview-TME test access
=========================

Riverview-TME has two test features. A March C- memory test runs on all 16
SRAMs at once, and the chip's TAP controller starts it and reads its result
through a 19-bit BIST data register in the top. Full scan reaches every
register through 145 chains that shift on ``clk``. These notes give the
chip's test team the ports, the register bit by bit, the memory test as TAP
operations and the scan settings. The behaviour behind them is specified in
*Riverview-TME interface*, sections Memory built-in self-test, Resets and
Test mode.

Test access port
----------------

The TAP controller drives the data register through the ports below, all
on ``tck``, which runs at 50 MHz (20 ns) and is asynchronous to ``clk``. Inputs are sampled at the rising edge of ``tck``, and ``tap_tdo``
changes after it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Connects to
     - Budget outside the block
   * - ``tck``
     - in
     - the chip's TCK
     - 20 ns period
   * - ``trst_n``
     - in
     - the chip's TRST, active low
     - 8 ns input delay
   * - ``tap_sel``
     - in
     - the instruction decode that selects this data register
     - 8 ns input delay
   * - ``tap_capture``
     - in
     - Capture-DR state
     - 8 ns input delay
   * - ``tap_shift``
     - in
     - Shift-DR state
     - 8 ns input delay
   * - ``tap_update``
     - in
     - Update-DR state
     - 8 ns input delay
   * - ``tap_tdi``
     - in
     - TDI
     - 8 ns input delay
   * - ``tap_tdo``
     - out
     - the chip's TDO multiplexer
     - 8 ns output delay

The budgets are those of ``constraints/tme_top/tck_modes.sdc``, used in the
``func`` and ``mbist`` modes. They count from the mean arrival of ``tck`` at
its registers and leave 12 ns of each period inside the block. Hold is
checked with nothing outside. ``tap_tdo`` is timed to the next rising edge of
``tck``.

* An edge with ``tap_sel`` low changes nothing. At most one of
  ``tap_capture``, ``tap_shift`` and ``tap_update`` may be high at an edge.
* ``tck`` clocks 26 flops in ``u_bist_tdr``: the 19-bit shift register, the
  run bit and three two-flop synchronizers (``trst_n`` from the pin, done
  and ready from ``clk``).
* ``clk`` must run whenever a test is started or read, because the
  controller, ready and done live on ``clk``.

Both resets are asynchronous at the pins and enter two-flop synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Low for at least
     - Takes effect
     - Effect on the test logic
   * - ``trst_n``
     - 4 ``tck`` cycles
     - third rising ``tck`` edge
     - clears the shift register and the run bit, holds ``tap_tdo`` at 0 and
       ignores the ``tap_`` inputs until 3 ``tck`` cycles after release
   * - ``rst_n``
     - 64 ``clk`` cycles, and 3 ``tck`` cycles while ``tck`` runs
     - third rising ``clk`` edge
     - returns the controller to its clear, clears done, sets every fail
       flag and clears ready, which holds the run bit at 0 from 3 ``tck``
       cycles later

BIST data register
------------------

The register has 3 + 4 x ``WAYS`` = 19 bits. A capture loads it from the
state below, and a shift moves it one bit toward bit 0 with ``tap_tdi``
entering bit 18. ``tap_tdo`` shows bit 0, so bit 0 leaves first and the first
bit shifted in reaches bit 0 after 19 shifts. An update copies bit 0 into the
run bit if ready is 1. While ready is 0 the run bit is held at 0 and updates
are ignored. No other bit can be written.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - A capture loads
     - After ``trst_n``
     - Captured after power-on
   * - 0
     - run
     - the run bit
     - 0
     - 0
   * - 1
     - done
     - done through its synchronizer, and run
     - 0
     - 0
   * - 2
     - ready
     - ready through its synchronizer
     - 0
     - 1, once ``req_ready`` has risen
   * - 3 to 18
     - fail[0] to fail[15]
     - the fail register ``u_mbist/fail``, or ones while done through its
       synchronizer is 0
     - 0
     - 1

The column after ``trst_n`` is the shift register, which every capture
reloads. Power-on means both resets at their minimum lengths, before any
test. Done is shown only together with the run bit, so clearing run clears
done at once. A fail bit reads 1 for a failed SRAM and 0 for a passed one,
and means something only in a capture that reads done as 1.

Each fail flag reports one SRAM. The paths are those of the final netlists,
in which the top places the banks as ``u_bank0`` to ``u_bank3`` and each bank
holds the SRAM of way w as ``gen_way[w].u_sram/u_macro``.

.. list-table::
   :header-rows: 1

   * - Bit
     - Flag
     - SRAM instance
   * - 3
     - fail[0]
     - ``u_bank0/gen_way[0].u_sram/u_macro``
   * - 4
     - fail[1]
     - ``u_bank0/gen_way[1].u_sram/u_macro``
   * - 5
     - fail[2]
     - ``u_bank0/gen_way[2].u_sram/u_macro``
   * - 6
     - fail[3]
     - ``u_bank0/gen_way[3].u_sram/u_macro``
   * - 7
     - fail[4]
     - ``u_bank1/gen_way[0].u_sram/u_macro``
   * - 8
     - fail[5]
     - ``u_bank1/gen_way[1].u_sram/u_macro``
   * - 9
     - fail[6]
     - ``u_bank1/gen_way[2].u_sram/u_macro``
   * - 10
     - fail[7]
     - ``u_bank1/gen_way[3].u_sram/u_macro``
   * - 11
     - fail[8]
     - ``u_bank2/gen_way[0].u_sram/u_macro``
   * - 12
     - fail[9]
     - ``u_bank2/gen_way[1].u_sram/u_macro``
   * - 13
     - fail[10]
     - ``u_bank2/gen_way[2].u_sram/u_macro``
   * - 14
     - fail[11]
     - ``u_bank2/gen_way[3].u_sram/u_macro``
   * - 15
     - fail[12]
     - ``u_bank3/gen_way[0].u_sram/u_macro``
   * - 16
     - fail[13]
     - ``u_bank3/gen_way[1].u_sram/u_macro``
   * - 17
     - fail[14]
     - ``u_bank3/gen_way[2].u_sram/u_macro``
   * - 18
     - fail[15]
     - ``u_bank3/gen_way[3].u_sram/u_macro``

Memory test
-----------

Each scan below is one data register scan: Select-DR-Scan, Capture-DR, 19
cycles in Shift-DR, Exit1-DR and Update-DR, 23 ``tck`` cycles in all. A scan
always ends in Update-DR, so it always writes the run bit, which takes the
first ``tap_tdi`` bit of the scan. The other 18 bits are ignored.

1. Hold ``trst_n`` low for at least 4 ``tck`` cycles and ``rst_n`` low for
   at least 64 ``clk`` cycles, with both clocks running, then release both.
2. Load the chip's instruction that raises ``tap_sel``.
3. Scan with a first bit of 0 until bit 2 (ready) reads 1. Ready rises
   within 3 ``tck`` cycles of ``req_ready``, which rises at the ninth
   ``clk`` edge after the release of ``rst_n``.
4. Scan with a first bit of 1. Its update edge starts the test.
5. Wait in Run-Test/Idle (see below).
6. Scan with a first bit of 1, which keeps run at 1. If bit 1 (done) reads
   1, bits 3 to 18 of the same scan are the result. Otherwise repeat this
   step. If done still reads 0 once 3,000 ``clk`` cycles have passed since
   the update of step 4, a core reset has stopped the test. Go on with step 7.
7. Scan with a first bit of 0, which clears run and done. Another test
   repeats steps 4 to 7.

While the test runs ``req_ready`` is low. The engine completes every
accepted request, runs the march and comes back empty, with its stamp
counter, hash seed and event counters kept.

From the update edge of step 4 the RTL (``tme_mbist`` and ``tme_bist_tdr``)
takes the counts below until a capture edge can load done as 1.

.. list-table::
   :header-rows: 1

   * - Step
     - ``clk`` cycles
     - ``tck`` cycles
   * - run through the ``clk`` synchronizer to the start of the test
     - 3, or 4 if the first stage resolves late
     -
   * - drain of results and write buffers
     - 19
     -
   * - March C-, 10 operations on each of 256 words
     - 2,560
     -
   * - last reads to the fail flags, done set at the last edge
     - 10
     -
   * - done through the ``tck`` synchronizer to a capture edge
     -
     - 3
   * - total
     - at most 2,593
     - 3

At 1.0 GHz and 50 MHz this is at most 2,653 ns, so the capture edge of step
6 must come 133 ``tck`` cycles or more after the update edge of step 4. The
capture edge is two cycles after the last Run-Test/Idle cycle, so step 5
needs at least 131 cycles there. A program without polling can wait 148
cycles, which puts the capture at 150 ``tck`` cycles, the 3,000 ``clk``
cycles of the specification. With ``clk`` slower than 1.0 GHz the wait
scales as 2,593 ``clk`` periods plus 3 ``tck`` periods. Done is on
``tap_tdo`` after the first shift of step 6 and the last fail bit after the
eighteenth.

.. list-table:: Update to the capture that reads done
   :header-rows: 1

   * - Figure
     - ``clk`` cycles
     - Source
   * - limit
     - 3,000
     - *Riverview-TME interface*, section Memory built-in self-test
   * - planned
     - 2,654
     - *Riverview-TME implementation plan*, section Memory built-in
       self-test
   * - RTL count
     - at most 2,653
     - the table above
   * - RTL bench
     - 2,681
     - ``+test=mbist`` in the ``release-1.1b`` sign-off run
       (``mbist_cycles``)
   * - gate level, final netlists
     - 2,640
     - ``make mbist-gate`` on the final netlists of ``release-1.1b``, zero
       delay

The bench probes done with a capture and one shift every three ``tck``
cycles, so its figure lies up to 60 cycles above the first capture that
could read done.

Resets during a test
--------------------

.. list-table::
   :header-rows: 1

   * - Event during a test
     - Effect
   * - ``rst_n`` low
     - The march stops at the third ``clk`` edge, and the SRAM contents are
       left arbitrary. The fail register is set to ones and done cleared at
       the same edge, so a capture that still sees done reads a failure.
       Ready falls and the run bit is held at 0. After the release the
       engine clears itself, ready returns and a new test needs run written
       as 1.
   * - ``trst_n`` low
     - The shift register and the run bit clear. The march runs to its end
       and the engine returns to service, but done stays 0 because run was
       cleared, so every fail bit reads 1.
   * - update with run 0
     - As for ``trst_n``, without clearing the shift register.
   * - update with run 0, then with run 1
     - The test ends without done as above. The new rising edge of run
       starts nothing, because a test starts only while the engine is in
       service, so run reads 1 and done 0 afterwards. A new test needs run
       written as 0 and then 1 again.

These effects are read from the RTL. The testbench run ``+test=handshake``
places core resets 0 to 20 ``clk`` cycles after the update and test resets
from 3 ``tck`` cycles before it to 3 after, and both kinds from 90 ``clk``
cycles before to 30 after the point at which a reference run read done. The
same bench clears and sets run during a test in ``+test=mbist``. Both pass
in the ``release-1.1b`` sign-off run, on the RTL and on the synthesized and
final netlists. A reset in the middle of the march is
checked by reading only.

Scan
----

Scan uses two pins beside ``clk``. ``test_mode`` moves the ``tck`` registers
onto ``clk`` through ``u_tck_mux``, and ``scan_en`` selects the scan input of
every flop and opens every clock gate through its test enable.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - ``tck``
     - Constraints
   * - ``func``
     - 0
     - 0
     - 1.0 GHz
     - 50 MHz
     - ``func.sdc``
   * - ``mbist``
     - 0
     - 0
     - 1.0 GHz
     - 50 MHz
     - ``mbist.sdc``
   * - ``shift``
     - 1
     - 1, timed as an input
     - 200 MHz
     - not used
     - ``shift.sdc``
   * - ``capture``
     - 1
     - 0
     - 1.0 GHz
     - not used
     - ``capture.sdc``

.. list-table:: Clocks of the register groups
   :header-rows: 1

   * - Group
     - ``func`` and ``mbist``
     - ``shift``
     - ``capture``
   * - registers of the top, the banks and the arbiter, 24,569 flops
       (``release-1.1b``)
     - ``clk``
     - ``clk``
     - ``clk``
   * - ``tck`` registers in ``u_bist_tdr``, 26 flops on chain 142
     - ``tck``
     - ``clk`` through ``u_tck_mux``
     - ``clk`` through ``u_tck_mux``
   * - registers behind clock gates (a share of the above)
     - when the gate's enable is high
     - every edge
     - when the gate's enable is high
   * - SRAMs, 16, on no chain
     - ``clk``, never gated
     - ``clk``
     - ``clk``, read data unknown to ATPG

The files are in ``constraints/tme_top``. In ``shift`` every port has 2 ns
outside each way of the 5 ns period, counted from the mean arrival of
``clk``, which leaves 3 ns inside. In ``capture`` the ports have the
functional budgets of 400 ps in and 500 ps out. Setup from ``scan_in`` and
to ``scan_out`` is not timed in ``capture``, because ``scan_en`` is low and
every chain end is held at 0. In ``shift``, ``scan_en`` is timed as an input
with the same 2 ns budget and a minimum of 0, at SS and FF: its paths to
every SE pin, clock gate test enable and SRAM enable, and through each
chain's end gate to ``scan_out``. It is a constant in the other modes, and
``test_mode`` in every mode, so their changes are not timed there. At-speed
capture is therefore launch on capture, with ``scan_en`` already low before
the first fast pulse.

After ``scan_en`` changes at the pin, a pattern must allow it to settle at
every SE pin before the next shift edge, and before the launch pulse of a
capture. The own check ``make scan-enable`` measures its latest arrival at
SS and its earliest at FF, in ps from the pin, in each level's layout and
in the assembled design. A level's figure ends at its own SE pins, and at
the top also at the partitions' ``scan_en`` pins. The flat figure covers
every SE pin of the assembled design.

.. list-table:: Settling of ``scan_en`` (run ``port-leaves``)
   :header-rows: 1

   * - Level
     - SE pins
     - Latest, SS
     - Earliest, FF
     - Worst slack from ``scan_en``, setup at SS and hold at FF
   * - ``tme_bank``
     - 5,845
     - 1,780.6 ps
     - 72.8 ps
     - +510.6 ps and +35.5 ps
   * - ``tme_arbiter``
     - 2,786
     - 1,105.1 ps
     - 60.1 ps
     - +1,262.0 ps and +34.0 ps
   * - ``tme_top``
     - 1,531 (5 of them the partitions' ``scan_en`` pins)
     - 1,531.0 ps
     - 65.5 ps
     - +243.1 ps (``scan_out[13]``, through a bank) and +64.8 ps
   * - flat
     - 27,692
     - 2,057.3 ps
     - 113.9 ps
     - +216.0 ps and +51.8 ps

The figures come from the sign-off layouts of ``port-leaves``, where every
level signs off; the partitions' layouts are those of ``release-1.2e``.
The bank's latest pin is the test enable of a clock gate copy
(``u_raw_gate/u_icg_split3``), the arbiter's a register of its fourth
stage (``stage4[30]``), the top's a register of the ingress stage
(``u_ingress/g_copy[0].copy_bin[2]``); the flat latest is the bank's
clock gate copy in ``u_bank0``. The top's figure ends at the partitions'
pins, which ``scan_en`` reaches on a branch of its own from the port, 126.9
to 256.8 ps after it at SS; the flat figure runs on to every SE pin inside
them. The top's earliest pin is ``u_bank3``'s ``scan_en`` pin, the flat
earliest a clock gate of the ``tck`` registers. A pattern that allows 2.1
ns after ``scan_en`` changes at the pin, before the next shift edge or the
launch pulse of a capture, covers every SE pin at SS.

The chains, with their ports, instances, lengths, end flops, inversion and
clocks, are listed in *Riverview-TME scan chains*, which is generated from
the final databases. The longest holds 173 flops (``release-1.1b``), so a
load or an unload takes 173 shift cycles, 865 ns at 200 MHz.

* Each ``scan_out`` bit is the AND of ``scan_en`` and the last flop of its
  chain, so it reads 0 while ``scan_en`` is low and shows the first unload
  bit as soon as ``scan_en`` rises.
* A chain marked as inverting delivers its data inverted. These are the
  chains of odd length, since the scan flop has only an inverted output.
* ``test_mode`` switches a plain multiplexer, so change it only while
  ``tck`` is stopped, to avoid a glitch on the ``tck`` registers.
* ``rst_n`` and ``trst_n`` reach only the first flop of their synchronizers,
  which are on chains, so in scan they are ordinary inputs.
* Scan leaves every register and SRAM with arbitrary contents. Assert
  ``trst_n`` and ``rst_n`` for their minimum lengths before functional use
  or a memory test.

.. list-table:: Scan checks on the final databases and netlists of ``release-1.1b``
   :header-rows: 1

   * - Check
     - Level
     - Result
   * - chain report (``make chains-<level>``)
     - ``tme_bank``
     - 30 chains of 171 or 172 flops, pass
   * -
     - ``tme_arbiter``
     - 16 chains of 165 or 166 flops, pass
   * -
     - ``tme_top``
     - 145 chains of 26 to 173 flops, 24,595 flops, pass
   * - shift simulation (``make shift-<level>``)
     - ``tme_bank``
     - 30 chains, 354 cycles, pass
   * -
     - ``tme_arbiter``
     - 16 chains, 342 cycles, pass
   * -
     - ``tme_top``
     - 145 chains, 356 cycles, pass, partitions as models of their chains

Every level in these databases was built by the same ``release-1.1b`` run.

Open
----

* The gate-level run (``make mbist-gate``) probes done, as the RTL bench
  does, with a capture and one shift and no Update-DR. A TAP controller
  passes through Update-DR on every scan, which loads the run bit from the
  shifted word, so a host must poll with full 19-bit scans that shift run
  in as 1. Such a poll takes about 23 ``tck`` cycles and can read done up
  to about 460 ``clk`` cycles after the first capture that could. The
  march order check of that run and its check that all 16 SRAM models are
  attached have not been seen to fail on a bad input.
* A reset in the middle of the march is checked by reading the RTL only.
* The settling of ``test_mode`` is not timed in any mode, and launch on
  shift is not supported by the constraints.
* ``tap_tdo`` is timed to the next rising edge of ``tck``. A TDO stage in
  the chip that retimes on the falling edge, as IEEE 1149.1 has it, samples
  ``tap_tdo`` 10 ns after the edge that changes it, and no mode times that
  path.
* No ATPG run has been made, so the pattern count and the fault coverage
  are not known.
* The top's shift simulation holds each partition as a model of its
  chains. It has not been run with the partitions' final netlists
  (``TME_SHIFT_PARTITIONS=netlist``). The simulation has no delays, and the
  shift timing rests on the ``shift`` mode of sign-off.
