Buffers per level and where they come from
==========================================

A buffer here is a cell whose master starts with ``BUF`` or ``HB``. The stage
report (``flow/report.tcl``) counts inverters as buffers too, and that is
where the first pass's figures come from: 10,762 of 33,820 cells in the
arbiter is its ``5_1_grt`` report, of which 5,334 are inverters. The bank's
11,879 of 34,906 matches none of the bank's present stage databases and could
not be traced.

We counted with ``scripts/buffer_origins.tcl`` on each level's ``6_final``
database. The script reads every earlier stage database in the same folder
and takes a cell's origin from the first one that holds its name. Each stage
has a list of the name prefixes that it may add, and a buffer whose name
first appears in a stage with no matching prefix stops the count. The three
levels passed with no such name. All figures below are from this run
(``buffers``), on the stage databases present in the build folder.

.. code-block:: sh

   TME_ROOT=$PWD TME_LEVEL=tme_bank TME_BUILD=build/flow/tme_bank \
     TME_CHECKED=build/flow/tme_bank/6_final.odb \
     openroad -threads 2 -exit scripts/buffer_origins.tcl

Counts by origin
----------------

.. list-table::
   :header-rows: 1

   * - Origin
     - Stage and prefixes
     - tme_bank
     - tme_arbiter
     - tme_top
   * - Synthesis
     - ``2_1_floorplan``, ``_N_``
     - 2
     - 0
     - 1
   * - Port buffers
     - ``3_1_global`` (``input``, ``output``, ``scan_en_port``),
       ``3_3_stitch`` (``scan_out_buffer_``)
     - 372
     - 918
     - 339
   * - Repair before routing
     - ``3_1_global`` (``place``, ``wire``), ``3_2_place`` (``wire``,
       ``load_slew``)
     - 1,175
     - 2,174
     - 666
   * - Clock tree
     - ``4_1_cts`` (``clkbuf_``, ``clkload``, ``delaybuf_``,
       ``gate_buffer_``, ``balance_``, ``partition_clk_root``, ``wire``,
       ``max_length``)
     - 917
     - 270
     - 828
   * - Setup repair
     - ``3_2_place``, ``4_1_cts`` (``rebuffer``)
     - 0
     - 11
     - 0
   * - Hold repair
     - ``4_1_cts`` (``hold``)
     - 4,307
     - 1,966
     - 1,127
   * - Global-route repair
     - ``5_1_grt`` (``hold``, ``wire``, ``load_slew``, ``rebuffer``,
       ``clone``)
     - 1,532 (1,388 hold)
     - 89 (51 hold)
     - 227 (146 hold)
   * - Change stage
     - ``5_3_eco`` (``hold``, ``wire``, ``eco_slew``, ``_ecoN`` driver
       copies)
     - 21 (7 hold)
     - 9 (4 hold)
     - 246 (176 hold)
   * - Buffers
     -
     - 8,326
     - 5,437
     - 3,434
   * - Inverters (pairs of inverters)
     -
     - 3,855 (9)
     - 5,334 (0)
     - 1,286 (0)
   * - Cells, without fillers, taps and partitions
     -
     - 35,208
     - 33,828
     - 7,391

The clock tree row holds the top's 610 ``balance_`` buffers (BUFx8), which
delay the top's registers to the 430 ps balance target (the partitions'
clock pin arrival and their own insertion delay), and
26 ``wire`` and ``max_length`` buffers that ``repair_clock_nets`` puts on
the partitions' clock net. In the bank, 452 of the 917 are the buffers
behind the clock gate copies.

Causes
------

Hold repair is the largest origin at every level. Across the three stages
that repair hold, the bank holds 5,702 hold buffers (68% of its buffers),
the arbiter 2,021 (37%) and the top 1,449 (42%). Most of them feed the SI
pin of a scan flop, that is, a shift path from the QN of the flop before.
The script follows each hold buffer through the buffers after it to the
pins that it finally feeds:

.. list-table::
   :header-rows: 1

   * - Hold buffers ending at
     - tme_bank
     - tme_arbiter
     - tme_top
   * - SI pins only
     - 3,102
     - 1,480
     - 822
   * - SI and other pins
     - 666
     - 10
     - 174
   * - D pins only
     - 739
     - 504
     - 102
   * - Inputs of logic, SRAM or partition pins, ports
     - 1,195
     - 27
     - 351
   * - Starting at an input port
     - 767 (145 from ``scan_in``)
     - 586 (70 from ``scan_in``)
     - 15

A chain link has no logic, so its hold slack is set by the clock skew
between its two flops, which often sit under different leaf nets, gate
copies or balance buffers. The worst hold at the bank's tree stage before
repair is -66.7 ps, on such a link (the SI pin of ``now[11]``). The flow's
``hold_margin`` of 15 ps comes on top of the 8 ps of hold uncertainty in
the constraints. Partition inputs are constrained with a
minimum input delay of 0 at the mean clock arrival, which accounts for the
port paths.

Synthesis leaves buffers, because the ABC scripts of the flow (the speed
script for the bank and the top, the area script for the arbiter, chosen by
``ABC_AREA``) both run ``buffer -c``. The floorplan databases hold 2,604
(bank), 976 (arbiter) and 154 (top) of them. The timing-driven global
placement removes almost all of them and places its own ``place`` buffers,
so only 2, 0 and 1 reach the final databases. Synthesis does not use
inverter pairs as buffers: the bank has 9 pairs, the other levels none.

Budgets and margins
-------------------

The constraints that the flow repairs against agree with the requirements:
30 ps setup and 8 ps hold uncertainty, 400 ps of input delay on the request
ports and 500 ps of output delay on the result ports at the top, and the
partitions' budgets of "Partition ports", section "Port budgets" (650 ps and
830 ps, 320 ps on the arbiter's candidates). No buffer comes from a budget
tighter than these.

The shift paths are repaired in func mode with ``scan_en`` released, at
1 GHz instead of the 5 ns shift clock. Hold does not depend on the period,
so the hold check on a chain link is the one that sign-off makes in shift
mode. Two parts of the repair are not needed by sign-off:

* The 15 ps hold margin is there "for the few ps that flat timing loses at
  the top". Only paths through a partition port can differ between the
  partition and the flat top, yet the margin applies to every path,
  including the chain links. We ran the tree stage (``flow/cts.tcl``) again
  on each partition's own ``3_3_stitch`` database in ``build/buffers``, once
  with the margin of 15 ps and once with 0. The run with 15 ps gives the
  databases' counts exactly.

  .. list-table::
     :header-rows: 1

     * - Tree stage, hold buffers
       - Margin 15 ps
       - Margin 0
       - Ending at SI only, 15 ps and 0
       - Worst hold after, 15 ps and 0
     * - tme_bank
       - 4,307
       - 1,365
       - 2,559 and 472
       - +9.4 ps and -0.4 ps
     * - tme_arbiter
       - 1,966
       - 607
       - 1,428 and 253
       - +14.8 ps and +0.1 ps

  The margin therefore accounts for 2,942 hold buffers in the bank and
  1,359 in the arbiter at the tree stage, about two thirds of that stage's.
  We did not route the probe databases, so we do not know how much of the
  margin routing would have used. The partitions signed off with only
  +4.9 ps (bank) and +6.9 ps (arbiter) of hold, so a smaller margin for the
  internal paths would have to be proven through sign-off.

* The ``scan_en`` port is released during hold repair, so its own paths to
  SE pins are repaired with a minimum input delay of 0. Every sign-off mode
  sets ``scan_en`` to a constant, so these paths are never timed. Hold
  buffers that start at ``scan_en``: 5 (bank), 3 (arbiter), 3 (top).

Checks and gaps
---------------

``buffer_origins.tcl`` fails (exit 1) when a buffer's name first appears in
a stage with no matching prefix, when an earlier stage database is missing or
cannot be read, when the checked database is not named after a stage, when
it holds no buffer, or when the origins do not add up to the buffers. Two bad
inputs show it, both made in ``build/buffers/bad``:

.. code-block:: sh

   mkdir -p build/buffers/bad/missing
   openroad -no_init -exit /dev/stdin <<'EOF'
   read_db build/flow/tme_arbiter/2_1_floorplan.odb
   set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
   foreach name {relay0 hold0} {
     odb::dbInst_create [ord::get_db_block] $master $name
   }
   write_db build/buffers/bad/2_1_floorplan.odb
   EOF
   ln -s $PWD/build/flow/tme_arbiter/3_1_global.odb build/buffers/bad/missing/
   for checked in build/buffers/bad/2_1_floorplan.odb build/buffers/bad/missing/3_1_global.odb; do
     TME_ROOT=$PWD TME_LEVEL=tme_arbiter TME_BUILD=build/flow/tme_arbiter TME_CHECKED=$checked \
       openroad -threads 1 -exit scripts/buffer_origins.tcl
   done

The first ends with ``FAIL relay0 (BUFx2_ASAP7_75t_R) first appears in
2_1_floorplan with no known prefix`` and the same for ``hold0``, and the
second with ``FAIL no database build/buffers/bad/missing/2_1_floorplan.odb``
and two more. Both exit 1. There is no make target for this yet.

Not checked or not explained:

* The bank's logs count fewer hold buffers than its databases hold.
  ``RSZ-0032`` reports 2,553 in ``4_1_cts`` and 5 in ``5_1_grt``, where the
  databases add 4,307 and 1,388 ``hold`` cells. The probe run with 15 ps
  repeats both figures, so the databases are not stale. The arbiter's and
  the top's logs agree with their databases. We did not find the cause.
* Names are compared, not cells. A buffer removed in one stage and a new
  one with the same name in a later stage would be given the earlier
  origin. No name disappears and comes back between the saved stages.
* The end-point classes follow buffers only, so a hold buffer in front of
  a logic gate is counted at that gate's input, not at the register behind
  it.
* The margin probe stops at the tree stage. Routing, sign-off and the
  effect on flat timing of the top were not run.
