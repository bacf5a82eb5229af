Riverview-TME hand-off views
============================

The chip receives ``tme_top`` as one hard block, together with the views of
the partitions ``tme_bank`` and ``tme_arbiter`` for flat timing. ``make
handoff`` gathers every view of the three levels from their final databases
(``build/flow/<level>/6_final.odb`` and ``6_final.gds``) into
``build/handoff/<level>/`` and writes ``build/handoff/manifest.txt``. The
manifest lists each file with its size and sha256, the commit of the
scripts, whether the flow was brought up to date first, and the sign-off
runs that read the same file. Nothing under ``build/handoff`` is committed.

Views
-----

Every level has the files below, where ``<corner>`` is ``slow``, ``typical``
or ``fast`` (the kit's SS, TT and FF) and ``<mode>`` is ``func``,
``shift``, ``capture`` or ``mbist``. ``tme_arbiter`` has no ``mbist`` mode.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
   * - GDS
     - ``<level>.gds``
     - ``make final-<level>``, KLayout's stream of ``6_final.def`` with the
       kit's cell layouts, and the partitions' GDS merged into the top's
   * - LEF abstract
     - ``<level>.lef``
     - ``make views-<level>`` (``flow/views.tcl``), the abstract writer with
       its obstructions replaced by the whole die less a window at each pin
   * - Liberty
     - ``<level>_<corner>.lib``
     - ``make views-<level>``, one session for each corner, from the
       ``func`` SDC with ``scan_en`` left free and no driving cell
   * - Netlist
     - ``<level>.v``
     - ``make handoff`` (``flow/handoff.tcl``) from ``6_final.odb``, without
       the cells that have no signal pin
   * - SPEF
     - ``<level>_<corner>.spef``
     - ``make views-<level>``, extracted from the final layout with the
       platform's ``rcx_patterns.rules``
   * - Clock insertion
     - ``<level>_<corner>.insertion``
     - ``make views-<level>``, the mean arrival of ``clk`` at the level's
       registers in ps
   * - SDC
     - ``<level>_<mode>.sdc``
     - ``make handoff`` from ``constraints/<level>/<mode>.sdc``, resolved
       as described under Constraints

The netlist leaves out the taps (``TAPCELL_ASAP7_75t_L``) and the fill
(``FILLER_ASAP7_75t_L``, ``_R`` and ``_SL``, and the ``FILLERxp5`` cells of
the same three), as the sign-off command does for the netlist that it
proves and simulates. The top's netlist instantiates the partitions as
cells, so a flat netlist is the three files together. The kit's SRAM has no
layout, so the ``fakeram_256x128`` cells in the bank's and the top's GDS are
empty.

The kit's SRAM model is typical-only. ``tme_bank_slow.lib``,
``tme_bank_fast.lib``, ``tme_top_slow.lib`` and ``tme_top_fast.lib`` are
therefore estimates at the SRAM paths, as is every SS and FF figure that
passes through an SRAM.

ASAP7 has one set of extraction rules, so the three SPEF files of a level
differ only in their date line. They name nets that contain ``/`` (the
flattened hierarchy) and declare ``/`` as the divider. OpenSTA reads them
with every loaded driver annotated (see Checks), and other readers have not
been tried.

Clock tree paths
~~~~~~~~~~~~~~~~

Each Liberty view has ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs on ``clk`` (and on ``tck`` at the top). OpenSTA's model writer takes
them from the ``func`` SDC and the view's own extraction, without the
derates, as it does every arc. It picks the earliest and the latest sink,
counting a partition's ``clk`` pin with the clock tree path of the
partition's view added, but writes only the arrival at the picked pin. At
the top a partition's own tree then drops out of the arc, and a minimum
picked at a top register with a maximum at a partition pin lay above it
(383.5 against 335.6 ps at SS in ``closure``). In ``closure-3`` the slow
view gave 205.7 ps (rise, the arrival at ``u_bank1/clk`` alone) and
324.5 ps (``u_arbiter/clk`` alone, whose registers arrive 219.9 ps later).

The views of ``tme_top`` now take both arcs of ``clk`` from the whole
latency at each sink, partitions' trees included and derates left out
(``report_clock_latency -include_internal_latency``). The partitions' views
hold no sink with a tree of its own, and keep the writer's arcs.

.. list-table:: ``clk`` clock tree paths of the top's views, ``release-1.1b`` (ps, rise / fall)
   :header-rows: 1

   * - Corner
     - Minimum
     - Maximum
     - Mean register arrival (insertion file)
   * - SS
     - 403.2 / 423.1
     - 531.9 / 559.1
     - 461.3
   * - TT
     - 308.9 / 322.7
     - 409.3 / 431.8
     - 353.5
   * - FF
     - 253.2 / 259.9
     - 346.1 / 366.6
     - 293.5

The chip should still balance ``clk`` against the mean register arrival
in the insertion file, which lies inside each range.

Checks
------

A sign-off run reads the flow's files, not the copies here. The manifest's
last column shows which run read the same bytes, or, for the netlist and the
SPEF, wrote the same netlist or extraction from the same database. The runs
compared are the sign-off runs of the build that the hand-off was written
from, and the manifest lists them (``second-pass`` and ``fourth-pass`` in the
first hand-off, ``closure`` in that of release 1.0, ``release-1.1b`` in that
of release 1.1).

.. list-table::
   :header-rows: 1

   * - File
     - Checked by
   * - ``tme_bank.gds``, ``tme_arbiter.gds``
     - the partition's own run, ``drc`` and ``lvs`` (PASS). The top's run
       merges them and traces their pins in ``lvs``
   * - ``tme_top.gds``
     - the top's run, ``drc`` and ``lvs`` (PASS in ``release-1.1b``)
   * - ``tme_bank.lef``, ``tme_arbiter.lef``
     - the top's run, ``macros`` (the LEF that the layout was made with, and
       pins that agree with the Liberty views and the RTL) and ``routing``
       (whose shorts include a supply wire or fill in a partition's
       obstruction)
   * - ``tme_top.lef``
     - nothing
   * - partition Liberty, every corner
     - the top's run, which times every mode at SS, TT and FF with them
       (``slack``, ``clocks``, ``electrical``). The SS and FF views are
       estimates at the SRAM paths
   * - ``tme_top_<corner>.lib``
     - nothing
   * - ``<level>.v``
     - equal, with supply pins, to the netlist that the level's run wrote
       from the same database and on which ``equiv``, ``rtl``, ``gatesim``,
       ``structure`` and ``crossings`` passed. ``make handoff`` reads it in
       every SDC and SPEF check
   * - ``<level>_<corner>.spef``
     - equal, but for the date and divider lines, to the extraction of the
       level's run that passed ``parasitics``. No sign-off check reads this
       file. ``make handoff`` reads it on the hand-off netlist and fails on
       any loaded driver without parasitics
   * - ``<level>_<corner>.insertion``
     - nothing. The top's clock tree stage reads the partitions' figures
   * - ``<level>_<mode>.sdc``
     - ``make handoff`` only (see Constraints). The sign-off runs read the
       project's SDC

Each sign-off check has limits of its own that carry over to the views:

* ``drc`` runs the platform's KLayout deck on a sample of 10 um windows,
  42 of 208 in the bank, 36 of 81 in the arbiter and 308 of 1,540 in the
  top (``release-1.1b``), and does not judge the rules that stock blocks
  break too.
* ``lvs`` has no device extraction on ASAP7. It traces metal and vias to
  every cell pin, and at the top it does not look inside the partitions.
* ``equiv`` and ``rtl`` compare the netlists with ``scan_en`` low (and
  ``test_mode`` low at the top), and leave out ``scan_out``. The scan paths
  are covered by the project's shift runs (``make shift-<level>``).
* ``rtl`` is not a full proof in the bank (476 of 16,172 points) and the top
  (26 of 5,909 points), which rest on random cycles (``release-1.1b``).
* Sign-off does not judge a partition's Liberty against its layout. Only
  the project's flat timing does, and it passes on the layouts of
  ``release-1.1b`` in every mode and corner (setup +3.2 ps at SS, hold
  +5.0 ps at FF).

Constraints
-----------

The project's SDC files source ``derates.sdc``, the level's ``ports.sdc`` or
the top's ``scan_modes.sdc``, ``tck_modes.sdc`` and ``sram.sdc``, and the
sign-off helper ``/opt/signoff/sdc.tcl``. The helper's ``at_mean_arrival``
makes each port budget count from the register whose clock arrival lies
nearest the mean, and it picks that register while the SDC is read. A
hand-off SDC needs neither the project's folders nor the helper:

* Every sourced file is written in place, with its comments.
* The helper is dropped, and each ``at_mean_arrival`` is replaced by the
  register that it picked, as ``-clock clk -reference_pin [get_pins ...]``.
  The register is picked on the final layout with all three corners and
  their parasitics loaded, so that it lies near the mean at every corner.
  The file's first lines name it and give its offset from the mean.
* ``set_propagated_clock [all_clocks]`` is added, since the routed block is
  timed with propagated clocks.

Each hand-off SDC is then read in ``sta`` on the hand-off netlist with the
slow Liberty of the kit, the SRAM (bank) and the partitions' hand-off views
(top). ``make handoff`` fails on any warning or error, on a ``source`` left
in the file, and when the constraints written back by ``write_sdc`` differ
in any line from those that the project's SDC applied in the session that
resolved it.

The files stay Tcl as OpenSTA reads it. They keep the partitions' test of
``::tme_timing_view``, which a chip session does not set, so the driving
cell applies. The top's keep the SRAM derate that applies only when the
SRAM cells are loaded, and in ``func`` and ``mbist`` the procedure that
finds the scan inputs reaching only ``tck`` registers. Other timers have not
read them.

A sign-off run has one session for each corner and picks the register at
that corner alone, so it may pick another one (the arbiter's ``func`` run at
SS picked ``u_list/g_entry[0].source_q[3]$_DFF_P_``, the hand-off
``stage7[84]$_DFF_P_``). Read flat with the partitions' netlists, the
project's SDC would pick its register from the registers of every level,
while the hand-off SDC keeps the top's own.

Running
-------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make handoff``
     - brings ``final-<level>`` and ``views-<level>`` up to date for every
       level, then writes every view, runs the checks and writes the
       manifest
   * - ``make handoff HANDOFF_FLOW=``
     - the same on the databases and views as they are in ``build/flow``,
       which the manifest then says
   * - ``make handoff-<level>``
     - one level's views and checks, without the manifest
   * - ``make handoff-fails``
     - the checks on bad inputs made from the arbiter's hand-off, each of
       which must fail

``make handoff-fails`` needs a finished hand-off. Its bad inputs are a
manifest over an empty LEF and a missing GDS, a project SDC that sources a
file in a form that the resolution does not know, a hand-off SDC with a
port name that the netlist lacks, one that still sources a file, one with
the input budget changed from 650 to 600 ps (which reads cleanly but applies
other constraints), and a SPEF without its first net. Each fails with the
message that the target expects.

Each level starts from an empty folder. The SDC sessions are the longest
steps, because each loads the final database and three corners of
parasitics. With ``-j2``, each ``openroad`` session takes 2 threads and each
``sta`` session one.

First hand-off
--------------

We ran ``make handoff HANDOFF_FLOW= -j2`` on the databases in ``build/flow``
at commit ``bd60059``, and the figures below come from that run. It took
470 s, and its largest session held 2.6 GB. The flow
would have rebuilt every level, so it was not asked. Computed as the flow
computes them, the partitions' synthesis signatures still match, but their
floorplan signatures and every later one differ, because
``flow/common.tcl`` changed after they were built (``7b07339``) and the
bank's floorplan script changed again in ``55ee858``, which moves the bank's
``clk`` pin. The top's build folder holds no stage signatures at all, so the
top would have been synthesised again. The hand-off is therefore that of
runs ``second-pass`` and ``fourth-pass``, and the bank's new pin is not in
it. Note that ``make -n`` cannot show this, since every signature target
runs on each call.

Every check passed, as below.

.. list-table::
   :header-rows: 1

   * - Level
     - Files
     - SDC checks
     - SPEF checks
   * - ``tme_bank``
     - 16
     - 4 of 4
     - 3 of 3
   * - ``tme_arbiter``
     - 15
     - 3 of 3
     - 3 of 3
   * - ``tme_top``
     - 16
     - 4 of 4
     - 3 of 3

The reference registers and their offsets from the clock's mean arrival
are these.

.. list-table::
   :header-rows: 1

   * - Level
     - Modes
     - Clock
     - Register
     - SS, TT, FF (ps)
   * - ``tme_bank``
     - ``func``, ``capture``, ``mbist``
     - ``clk``
     - ``u_wbuf/gen_slot[5].word[111]$_DFF_P_``
     - -0.4, +0.2, +0.4
   * - ``tme_bank``
     - ``shift``
     - ``clk``
     - ``mem_wd[40]$_DFF_P_``
     - -1.6, +0.1, +0.9
   * - ``tme_arbiter``
     - ``func``, ``capture``
     - ``clk``
     - ``stage7[84]$_DFF_P_``
     - +0.3, -0.1, -0.3
   * - ``tme_arbiter``
     - ``shift``
     - ``clk``
     - ``dec0_kind[1]$_SDFF_PP1_``
     - +0.9, -0.3, -1.0
   * - ``tme_top``
     - ``func``, ``mbist``
     - ``clk``
     - ``u_result/line[162]$_DFF_P_``
     - +0.8, -1.0, -1.0
   * - ``tme_top``
     - ``capture``
     - ``clk``
     - ``u_result/line[162]$_DFF_P_``
     - +0.4, -1.0, -0.8
   * - ``tme_top``
     - ``shift``
     - ``clk``
     - ``u_result/line[10]$_DFF_P_``
     - -2.6, +0.5, +2.2
   * - ``tme_top``
     - ``func``, ``mbist``
     - ``tck``
     - ``u_bist_tdr/data[0]$_SDFF_PN0_``
     - +11.0, +8.7, +7.5

Only the 26 ``tck`` registers are on ``tck``, so the nearest of them lies
further from their mean.

The hand-off holds 910 MB. The SPEF checks found 83 drivers without
parasitics in the bank, 48 in the arbiter and 13 in the top, none of which
has a load. ``make handoff-fails`` then rejected each of its bad inputs
(28 s). Every
GDS, the partitions' LEF and Liberty, and every netlist and SPEF match a
sign-off run. ``tme_top.lef``, the top's Liberty, the insertion files and
the SDC files match none, as expected.

Release hand-off
----------------

For release 1.1 ``make handoff -j2`` ran at commit ``bf8ce71`` on the build
of the release run (``release-1.1b``) in its clone, after ``make signoff``,
beside the ``--release`` runs. The clone's working copy then held the
files that the run and the table generators rewrite (the recorded figures,
the generated tables and the top's picture), which no build step reads, so
the manifest says "with uncommitted changes". The flow was up to date and
nothing was rebuilt. It wrote 47 files (927 MB) in about 6 minutes, and
every check passed: each of the 11 SDC files read cleanly on its netlist
and applied the project's constraints, and every SPEF annotated every
loaded driver (86 drivers without load in the bank, 61 in the arbiter, 17
in the top). Every GDS, the partitions' LEF and Liberty, and every netlist
and SPEF (23 files) match a file that a sign-off run of ``release-1.1b``
read or wrote; the SDC, insertion files and the top's LEF and Liberty (24)
match none, as expected.

For release 1.0 ``make handoff -j4`` ran at commit ``948cd4b`` on the build of
the closing run (``closure``) in its own clone, after ``make signoff``, so the
flow was brought up to date first and rebuilt nothing. It wrote 47 files
(904 MB) in about 4 minutes, and every check passed: every SDC read cleanly on its
netlist and applied the project's constraints, and every SPEF annotated
every loaded driver (63 drivers without load and so without parasitics in
the bank, 48 in the arbiter, 13 in the top). Every GDS, the partitions' LEF
and Liberty, and every netlist and SPEF match a file that a sign-off run of
``closure`` read or wrote. The manifest names the commit that it ran at.

Open
----

* ``tme_top.lef``, the top's Liberty views and every insertion file have
  been through no check.
* The hand-off SDC files have been read by OpenSTA only.
* The partitions' Liberty views are checked only in the top's run and in
  the per-group comparison of flat timing, where they are up to 75.1 ps
  optimistic in setup at SS (``u_bank1/bist_addr[5]``, ``release-1.1b``).
