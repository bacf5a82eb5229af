Recovery starting point on release-1.1b
=======================================

Release 1.2 recovers area and power at unchanged function, targets and
sign-off. These are the cells and the power of release 1.1 that the
recovery starts from, level by level. Every figure comes from the build
folder of run ``release-1.1b`` (``make signoff`` at ``ec61886``, released as
``a349639``), which was only read. The commands run in a checkout of
``a349639`` with ``scripts/power_groups.py`` added, whose ``build/`` holds
that folder, and they write to ``build/trace/``.

.. list-table:: Release-1.1b against the recovery goals
   :header-rows: 1

   * - Figure
     - Goal
     - tme_bank
     - tme_arbiter
     - tme_top
   * - Hold cells (tree stage, global route, change stage)
     - at most 2,280 / 808 / 579
     - 5,263
     - 2,051
     - 1,117
   * - Placed cells
     - at most 160,000 with the bank four times
     - 34,784
     - 33,700
     - 7,691
   * - Logic power at TT under the workload (mW)
     - at most 9.90 / 3.87 / 9.00
     - 10.98
     - 4.33
     - 10.03
   * - Top's balance buffers
     - at most 61
     -
     -
     - 770
   * - Late mean of clk at the top's flops, SS, func (ps)
     - at most 494.6
     -
     -
     - 494.6
   * - Setup slack at sign-off (ps)
     - at least +3.2 / +17.3
     - +3.2
     - +17.3
     - +55.0

The placed cells add up to 180,527 with the bank counted four times, so
20,527 have to go. The logic power is the level's ``power_mw`` less 4 mW
for each SRAM, and at the top less the partitions.

Cells by origin
---------------

We ran ``scripts/buffer_origins.tcl`` on each level's ``6_final`` database
in the same way as the record "Buffers per level and where they come
from". The script only reads the stage databases.

.. code-block:: sh

   mkdir -p build/trace
   for level in tme_bank tme_arbiter tme_top; do
     TME_ROOT=$PWD TME_LEVEL=$level TME_BUILD=build/flow/$level \
       TME_CHECKED=build/flow/$level/6_final.odb \
       openroad -threads 2 -exit scripts/buffer_origins.tcl > build/trace/origins_$level.log
   done

The bank and the arbiter pass. The top fails (exit 1) on two buffers that
the change stage adds to the test clock feed, for which the script has no
prefix in that stage::

   FAIL u_tck_mux/test_clk_delay_95848 (BUFx8_ASAP7_75t_L) first appears in 5_3_eco with no known prefix
   FAIL u_tck_mux/test_clk_delay_85847 (BUFx8_ASAP7_75t_L) first appears in 5_3_eco with no known prefix

The top's counts below are the script's with these two left out of every
origin.

.. list-table:: Buffers by origin
   :header-rows: 1

   * - Origin
     - tme_bank
     - tme_arbiter
     - tme_top
   * - Synthesis
     - 2
     - 0
     - 1
   * - Port buffers
     - 218
     - 883
     - 334
   * - Repair before routing
     - 1,418
     - 2,027
     - 1,104
   * - Clock tree
     - 860
     - 265
     - 1,017
   * - Setup repair
     - 1
     - 30
     - 0
   * - Hold repair at the tree stage
     - 4,853
     - 2,002
     - 1,017
   * - Global-route repair
     - 545 (408 hold)
     - 95 (48 hold)
     - 211 (69 hold)
   * - Change stage
     - 5 (2 hold)
     - 2 (1 hold)
     - 47 (31 hold), and 2 with no known prefix
   * - Buffers
     - 7,902
     - 5,304
     - 3,733
   * - Inverters (pairs)
     - 3,851 (8)
     - 5,336 (0)
     - 1,286 (0)
   * - Cells, without fillers, taps and partitions
     - 34,784
     - 33,700
     - 7,691

The hold cells of the goal are the three hold rows together, 5,263 in the
bank, 2,051 in the arbiter and 1,117 at the top. The goal's 5,702, 2,021 and
1,449 do not come out again. They were counted in run ``buffers``, recorded
at ``7b07339`` on an earlier build, and the flow has changed since.
Release-1.1b holds 439 fewer in the bank, 30 more in the arbiter and 332
fewer at the top. The goal's limits (40% of those counts) are kept as given.

In release-1.1b the logs agree with the databases in the bank (``RSZ-0032``
4,853, 408 and 2) and in the arbiter (2,002, 48 and 1). The top's tree stage
(1,009 and 8) and global route (69) agree too, but its change stage logs 29
hold buffers (15, 8 and 6) where 31 new ``hold`` cells appear in its
database. We did not find the other two.

The clock tree row of the top holds 759 ``balance_`` buffers (BUFx8), with
11 copies of them from the change stage, 770 in all.

.. list-table:: Hold buffers ending at
   :header-rows: 1

   * - End pins
     - tme_bank
     - tme_arbiter
     - tme_top
   * - SI pins only
     - 2,762
     - 1,517
     - 837
   * - SI and other pins
     - 632
     - 9
     - 120
   * - D pins only
     - 590
     - 501
     - 52
   * - Any other mix (logic, SE, SRAM or partition pins)
     - 1,279
     - 24
     - 108
   * - Starting at an input port
     - 620 (86 from ``scan_in``)
     - 600 (90 from ``scan_in``)
     - 20 (8 from ``scan_in``)

The last but one row holds 241 hold buffers in the bank that end at SRAM
pins and 1,020 that end at logic inputs.

Power groups
------------

What sign-off measured
~~~~~~~~~~~~~~~~~~~~~~

We read ``power.tcl``, ``clocks.tcl`` and their logs in each level's
``build/signoff/LEVEL/power/``. The power check measures the following:

* The level's final layout with sign-off's own extraction at TT
  (``parasitics/TT.spef``) and the TT Liberty of the RVT, LVT and SLVT
  cells. The SRAM's Liberty is read with its clocked arcs turned into
  combinational ones, so that activity passes through it.
* Only the ports' drivers and loads are taken from the func SDC. No clock
  is defined in the session, so no cell is assumed to toggle at the clock's
  rate.
* Every pin's toggle rate and duty come from the gate-level simulation of
  the workload (``test=workload``, 3,765.5 ns, clk at 1 ns), annotated on
  100% of the pins (122,292 in the bank, 107,145 in the arbiter, 24,343 at
  the top). The simulation has no cell delays, so glitch power is left out.
* OpenSTA gives each instance's internal, switching and leakage power
  (``instances.tsv``). Sign-off then adds 1.2 mW to each SRAM, as the
  bank's limits state, and at the top each partition's own ``power_mw``.
* The groups come from a second session with the whole func SDC at TT.
  Every register (``all_registers``) is sequential, an instance with an
  output that carries a clock is clock, even if it is a register, macros
  are macro, and everything else is combinational.

How we grouped
~~~~~~~~~~~~~~

We kept sign-off's groups, so that the sums can be checked against
``report.json``. The clock group thus holds the tree's buffers and
inverters, the clock gates and their copies, and the gate, balance, delay
and dummy-load buffers. At the top it also holds the partition branches,
the repeaters on the partitions' clock net, the test clock feed and the
clock mux. The switching power of a clock net, the flops' CLK pins
included, belongs to the cell that drives the net, so it is in the clock
group. The internal power that a flop draws at its CLK pin stays in the
sequential group, because ``instances.tsv`` gives one figure per
instance. We measured that share in a separate session (below).

``scripts/power_groups.py`` reads ``instances.tsv``, ``clocks.log`` and
``report.json``, splits each group by name prefix and master, splits the
leakage by threshold voltage, and fails unless every group, every kind of
power and the total equal the figures in ``report.json`` within 1e-6.

.. code-block:: sh

   python3 scripts/power_groups.py build/signoff/tme_bank --add fakeram_256x128=1.2 \
     > build/trace/power_tme_bank.txt
   python3 scripts/power_groups.py build/signoff/tme_arbiter > build/trace/power_tme_arbiter.txt
   python3 scripts/power_groups.py build/signoff/tme_top \
     --add tme_bank=build/signoff/tme_bank/report.json \
     --add tme_arbiter=build/signoff/tme_arbiter/report.json > build/trace/power_tme_top.txt

All three pass, and the eight figures of each level match ``report.json``.

.. list-table:: Power by group at TT under the workload, mW (internal / switching / leakage)
   :header-rows: 1

   * - Group
     - tme_bank
     - tme_arbiter
     - tme_top
   * - Clock
     - 4.280 (2.171 / 2.106 / 0.003)
     - 1.240 (0.516 / 0.723 / 0.001)
     - 5.536 (4.002 / 1.531 / 0.003)
   * - Sequential
     - 3.038 (2.805 / 0.217 / 0.016)
     - 1.896 (1.771 / 0.115 / 0.010)
     - 2.063 (1.724 / 0.335 / 0.004)
   * - Combinational
     - 3.395 (1.406 / 1.877 / 0.112)
     - 1.196 (0.495 / 0.562 / 0.139)
     - 2.436 (0.632 / 1.796 / 0.008)
   * - Macro
     - 16.263 (10.785 / 0.162 / 0.516, and 4.800 added)
     - 0
     - 112.238 (the partitions' own runs)
   * - Level (``power_mw``)
     - 26.977
     - 4.332
     - 122.273
   * - Logic power of the goal
     - 10.977
     - 4.332
     - 10.035

Where the bank's 11.0 mW goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The goal's figure is 26.98 less 16 mW, that is 10.98 mW. The SRAMs take
16.26 mW (2.87 mW each from Liberty at the workload, plus 1.2 mW), so
0.26 mW of the goal's figure is SRAM power.

.. list-table:: tme_bank, logic power by contributor
   :header-rows: 1

   * - Contributor
     - Cells
     - mW
   * - Tree buffers (``clkbuf_*``)
     - 237
     - 2.460
   * - Gate buffers (``gate_buffer_*``)
     - 453
     - 0.916
   * - Clock gate copies (``*_split*``)
     - 421
     - 0.496
   * - Clock gates of the RTL (``u_icg``)
     - 287
     - 0.140
   * - Dummy loads (``clkload*``)
     - 40
     - 0.135
   * - Balance buffers (``balance_*``)
     - 149
     - 0.100
   * - Delay buffers (``delaybuf_*``)
     - 3
     - 0.033
   * - Flops
     - 5,136
     - 3.038
   * - Logic cells
     - 17,176
     - 1.608
   * - Other buffers (ports, placement and route repair)
     - 1,776
     - 0.961
   * - Hold buffers (``hold*``)
     - 5,263
     - 0.552
   * - Inverters
     - 3,843
     - 0.275
   * - SRAM power above 4 mW each
     - 4
     - 0.263
   * - Total
     -
     - 10.977

Leakage is small at every level. Outside the SRAMs the bank leaks 0.131 mW
(SLVT 0.106, LVT 0.022, RVT 0.002), the arbiter 0.150 mW (SLVT 0.133, LVT
0.015, RVT 0.002) and the top 0.015 mW (SLVT 0.007, LVT 0.008, RVT under
0.001). Threshold swaps can therefore recover little, and the power is in
the clock and in switching.

At the top, the 770 balance buffers take 3.607 mW, more than a third of
the top's 10.03 mW. Its other clock cells take 1.93 mW, its flops 2.06 mW
and its other buffers 1.57 mW. In the arbiter the tree buffers take 1.128
mW of the clock group's 1.240 mW.

Flops' clock pins
~~~~~~~~~~~~~~~~~

We loaded sign-off's own power session (its libraries, layout, TT
extraction, port loads and activity) and then held every flop pin except
CLK still, keeping each duty. What is left of a flop's internal power is
drawn at its clock pin.

.. code-block:: tcl

   # build/trace/clock_pins.tcl, run as
   # RUN=build/signoff/LEVEL openroad -threads 2 -exit build/trace/clock_pins.tcl
   set run $::env(RUN)
   namespace eval ::so {}
   foreach line [split [exec sed -n {/^set ::so::/p} $run/power/power.tcl] \n] { eval $line }
   foreach lib $::so::libs { read_liberty $lib }
   read_db $::so::odb
   sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
   read_spef $::so::spef
   sta::set_path_divider /
   set_cmd_units -time ns -capacitance pF -resistance kOhm
   source $run/power/ports.sdc
   source $::so::annotate

   proc flop_power {flops} {
     set sum {0 0 0}
     foreach inst $flops {
       set sum [lmap a $sum b [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2] {expr {$a + $b}}]
     }
     return [lmap value $sum {format %.4f [expr {$value * 1e3}]}]
   }
   set flops [lmap inst [sta::network_leaf_instances] {expr {[string match SDF* [get_property $inst ref_name]] ? $inst : [continue]}}]
   puts "[llength $flops] flops, internal switching leakage mW as annotated: [flop_power $flops]"

   # Every flop pin but CLK held still
   # Read every duty first: each change of activity makes the next read propagate again.
   set still {}
   foreach inst $flops {
     foreach pin [get_pins -of_objects $inst] {
       if {[get_property $pin lib_pin_name] ne "CLK" && ![$pin is_pwr_gnd]} {
         lappend still $pin [lindex [get_property $pin activity] 1]
       }
     }
   }
   foreach {pin duty} $still {
     sta::set_power_pin_activity $pin 0 $duty
   }
   puts "[expr {[llength $still] / 2}] pins held still, with the clock alone: [flop_power $flops]"

At every level the first line repeats the flops' sums of ``instances.tsv``
to the last digit printed.

.. list-table:: Flop internal power (mW)
   :header-rows: 1

   * - Level
     - Flops
     - As annotated
     - Clock alone
     - Share
   * - tme_bank
     - 5,136
     - 2.805
     - 1.989
     - 71%
   * - tme_arbiter
     - 2,642
     - 1.771
     - 1.292
     - 73%
   * - tme_top
     - 1,409
     - 1.724
     - 1.268
     - 74%

About 70% of the flops' internal power is therefore drawn by the clock
alone (65% of the bank's sequential group), even though most flops sit
behind a clock gate (next section).

Bad input
~~~~~~~~~

A copy of the arbiter's run with one ``GROUP clock`` line removed from
``clocks.log`` must fail:

.. code-block:: sh

   B=build/trace/bad; mkdir -p $B/power
   cp build/signoff/tme_arbiter/report.json $B/
   cp build/signoff/tme_arbiter/power/instances.tsv $B/power/
   sed '0,/^GROUP clock /{//d}' build/signoff/tme_arbiter/power/clocks.log > $B/power/clocks.log
   python3 scripts/power_groups.py $B

It ends with ``FAIL clock_power_mw is 1.239276 here and 1.239658 in
report.json``, the same for the combinational group, and exit 1. The bank
without ``--add`` also fails (exit 1), on the SRAM with no added figure and
on the macro and total figures.

Clock gating and the clock tree
-------------------------------

A flop is behind a clock gate when the walk up its clock net, through
buffers and inverters only, meets an ICG. The arrivals are those of clk at
the flops' CLK pins at SS in func, from a session on the routed database
with the change stage's extraction (``5_3_eco.spef``), derates included.
The late figure is the latest arrival at the flop's active edge, and the
midway figure is the mean of early and late that the budgets and the views
use.

.. code-block:: tcl

   # build/trace/clock_arrival.tcl, run as
   # TME_ROOT=$PWD TME_LEVEL=LEVEL TME_BUILD=build/flow/LEVEL \
   #   openroad -threads 2 -exit build/trace/clock_arrival.tcl
   source $::env(TME_ROOT)/flow/common.tcl
   read_kit slow
   read_db $build/5_3_eco.odb
   read_sdc $root/constraints/$level/func.sdc
   set_propagated_clock [all_clocks]
   read_spef $build/5_3_eco.spef
   sta::worst_slack_cmd max

   # Late arrival of clk at each flop
   set late {}
   set middle {}
   foreach pin [sta::all_registers -clock_pins] {
     if {![regexp {^(DFF|SDF)} [[[$pin instance] cell] name]]} continue
     set vertex [lindex [$pin vertices] 0]
     set edge [::clock_arrival::active_edge $vertex]
     if {$edge eq ""} continue
     set times [dict filter [::clock_arrival::edges $vertex $edge max] script {key value} {expr {[lindex $key 0] eq "clk"}}]
     if {![dict size $times]} continue
     lappend late [expr {[tcl::mathfunc::max {*}[dict values $times]] * 1e12}]
     lappend middle [expr {[lindex [dict values [dict get [::clock_arrival::at_vertex $vertex $edge] clk]] 0] * 1e12}]
   }
   puts [format "%s: %d flops on clk, late min %.1f mean %.1f max %.1f ps, midway mean %.1f ps" $level [llength $late] \
     [tcl::mathfunc::min {*}$late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [tcl::mathfunc::max {*}$late] \
     [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]]

   # Flops behind a clock gate
   # The walk goes up the clock net through buffers and inverters only.
   proc gated {iterm} {
     while {[set net [$iterm getNet]] ne "NULL"} {
       set driver [lsearch -inline -all -not [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : ""}}] {}]
       if {![llength $driver]} { return 0 }
       set inst [[lindex $driver 0] getInst]
       set master [[$inst getMaster] getName]
       if {[string match ICG* $master]} { return 1 }
       if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { return 0 }
       set iterm [lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
     }
     return 0
   }
   set flops 0
   set behind 0
   foreach inst [[ord::get_db_block] getInsts] {
     if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
     incr flops
     incr behind [gated [$inst findITerm CLK]]
   }
   puts [format "%s: %d of %d flops behind a clock gate" $level $behind $flops]

.. list-table:: Clock gating and insertion of clk at SS, func
   :header-rows: 1

   * - Figure
     - tme_bank
     - tme_arbiter
     - tme_top
   * - Flops behind a clock gate
     - 4,702 of 5,136 (91.5%)
     - 1,608 of 2,642 (60.9%)
     - 1,013 of 1,409 (71.9%)
   * - Flops on clk
     - 5,136
     - 2,642
     - 1,383
   * - Late arrival, min / mean / max (ps)
     - 297.6 / 323.8 / 392.0
     - 222.4 / 235.0 / 276.4
     - 458.5 / 494.6 / 534.5
   * - Midway mean (ps)
     - 299.8
     - 216.7
     - 461.3
   * - Views' ``.insertion`` (ps)
     - 227.2
     - 163.9
     - 461.3

The midway means equal the ``clock_arrival_clk_func_SS`` figures of each
level's ``report.json``. The top's late mean of 494.6 ps equals the top's
figure in the clock levels table of this run, which the goal takes. The
partitions' views are timed without a driving cell on the ports
(``::tme_timing_view``). With that variable set before ``read_sdc``, the
same session gives 227.2 ps in the bank and 163.9 ps in the arbiter, so
the views' figures leave out the 72.6 and 52.8 ps of the port's driver.

The clock group of the power session holds these cells:

.. list-table:: Clock cells by master and by name
   :header-rows: 1

   * - Cells
     - tme_bank
     - tme_arbiter
     - tme_top
   * - Buffers
     - 863 (453 BUFx6f, 208 BUFx8, 166 BUFx4, 24 BUFx16f, 12 BUFx12f)
     - 266 (145 BUFx6f, 88 BUFx8, 20 BUFx4, 9 BUFx12f, 4 BUFx16f)
     - 1,034 (844 BUFx8, 129 BUFx6f, 39 BUFx16f, 18 BUFx12f, 4 others)
   * - Clock gates
     - 708 (256 ICGx1, 452 ICGx3)
     - 144 ICGx3
     - 117 ICGx3
   * - Inverters
     - 19 (11 CKINVDC)
     - 22 (5 CKINVDC)
     - 13 (3 CKINVDC)
   * - Clock mux
     -
     -
     - 1 (AO21x2)
   * - ``clkbuf_*`` / ``gate_buffer_*`` / ``balance_*``
     - 237 / 453 / 149
     - 99 / 145 / 6
     - 73 / 119 / 770
   * - RTL clock gates / copies (``*_split*``)
     - 287 / 421
     - 17 / 127
     - 15 / 102
   * - ``clkload*`` / ``delaybuf_*``
     - 40 / 3
     - 37 / 1
     - 15 / 1
   * - Partition branches / repeaters / test clock feed
     -
     -
     - 33 / 25 / 11
   * - Total
     - 1,590
     - 432
     - 1,165

Arbiter growth
--------------

The arbiter had 24,491 cells at its trial placement (``trial-placement``)
and has 33,700 in release-1.1b, 5,336 of them inverters. We counted the
cells of each stage database by master kind, with fillers and taps left
out:

.. code-block:: tcl

   # build/trace/stages.tcl, run as
   # STAGES=build/flow/tme_arbiter openroad -no_init -threads 1 -exit build/trace/stages.tcl
   foreach stage {2_1_floorplan 2_2_scan 2_3_pdn 3_1_global 3_2_place 3_3_stitch 4_1_cts 5_1_grt 5_2_route 5_3_eco 5_4_fill 6_final} {
     set db [odb::dbDatabase_create]
     odb::read_db $db $::env(STAGES)/$stage.odb
     array set count {INV 0 BUF 0 HB 0 flop 0 ICG 0 logic 0}
     foreach inst [[[$db getChip] getBlock] getInsts] {
       set master [$inst getMaster]
       if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
       regexp {^(INV|BUF|HB|DFF|SDF|ICG)?} [$master getName] -> kind
       incr count([dict get {INV INV BUF BUF HB HB DFF flop SDF flop ICG ICG {} logic} $kind])
     }
     puts "$stage [tcl::mathop::+ {*}[lmap {kind n} [array get count] {set n}]] [array get count]"
     odb::dbDatabase_destroy $db
   }

.. list-table:: tme_arbiter cells by stage, release-1.1b
   :header-rows: 1

   * - Stage
     - Cells
     - INV
     - BUF
     - Flops
     - ICG
     - Other logic
   * - Synthesis netlist, ``2_1_floorplan`` to ``2_3_pdn``
     - 29,205
     - 5,319
     - 976
     - 2,642
     - 17
     - 20,251
   * - ``3_1_global``
     - 31,087
     - 5,319
     - 2,843
     - 2,642
     - 17
     - 20,266
   * - ``3_2_place``
     - 31,144
     - 5,319
     - 2,899
     - 2,642
     - 17
     - 20,267
   * - ``3_3_stitch``
     - 31,160
     - 5,319
     - 2,915
     - 2,642
     - 17
     - 20,267
   * - ``4_1_cts``
     - 33,601
     - 5,336
     - 5,207
     - 2,642
     - 144
     - 20,272
   * - ``5_1_grt``, ``5_2_route``
     - 33,698
     - 5,336
     - 5,302
     - 2,642
     - 144
     - 20,274
   * - ``5_3_eco`` to ``6_final``
     - 33,700
     - 5,336
     - 5,304
     - 2,642
     - 144
     - 20,274

No stage holds an HB cell. The synthesis statistics (``1_synth_stat.txt``)
give the same 29,205 cells and 5,319 inverters. The 17 inverters added at
the tree stage are dummy loads. The stage logs show no repair step that
adds inverters:

* ``3_1_global`` inserts 850 input and 51 output buffers, 163 buffers for
  slew and capacitance and 16 tie cells.
* ``3_2_place`` inserts 51 buffers on one net for slew, and its setup repair
  inserts 5 buffers, resizes 723 cells (503 of them to another threshold
  voltage) and clones one.
* ``4_1_cts`` repairs setup with 23 buffers, 362 resized cells and 2 clones,
  and then hold with 2,002 buffers at 1,271 endpoints.
* ``5_1_grt`` inserts 27 buffers for slew, repairs setup with 19 buffers,
  279 resized cells and 3 clones, and hold with 48 buffers. ``5_3_eco``
  adds one hold buffer and one clock driver copy.

The growth and the inverters therefore come from synthesis. The trial
placement ran at ``2f370ac``, when the arbiter's flow configuration had no
``ABC_AREA`` and synthesis used ABC's speed script. ``ABC_AREA = 1`` came in
with ``3accf6f``, after the record "Arbiter candidate paths" found that the
area script took the candidate paths at placement from -29.3 to -1.9 ps.
That was on the RTL of ``9fdaabd``, before the tournament hit and the
winner-last select of ``76634da`` and ``3ffe38c``.

We synthesized the arbiter three times with the flow's own synthesis rule,
two threads each. Run ``abc-area`` gives the release netlist byte for byte.

.. code-block:: sh

   make -f flow/flow.mk FLOW_BUILD=$PWD/build/trace/abc-area NUM_CORES=2 synth-tme_arbiter
   make -f flow/flow.mk FLOW_BUILD=$PWD/build/trace/abc-speed NUM_CORES=2 ABC_AREA=0 synth-tme_arbiter
   mkdir -p build/trace/trial-src && git archive 2f370ac | tar -x -C build/trace/trial-src
   make -C build/trace/trial-src -f flow/flow.mk FLOW_BUILD=$PWD/build/trace/trial-synth \
     NUM_CORES=2 synth-tme_arbiter

.. list-table:: tme_arbiter synthesis
   :header-rows: 1

   * - Netlist
     - ``trial-synth`` (``2f370ac``, speed)
     - ``abc-speed`` (release RTL)
     - ``abc-area`` (release RTL, as released)
   * - Cells
     - 22,454
     - 22,321
     - 29,205
   * - Inverters
     - 2,906
     - 3,025
     - 5,319
   * - Buffers
     - 1,616
     - 1,592
     - 976
   * - Flops
     - 2,620
     - 2,642
     - 2,642
   * - Other logic and clock gates
     - 15,312
     - 15,062
     - 20,268
   * - Cell area (um2)
     - 2,934.1
     - 2,889.9
     - 3,377.4

The RTL and flow changes since the trial take 133 cells off. The area script adds
6,884 cells (31%), 2,294 of them inverters, and 17% of cell area. By
module, the list (``u_list``) grows by 3,986 cells, the 48 age compares of
the tournament by 2,352, the four replay units by 172, the tournament's own
logic by 56 and the rest of the top module by 318.

To see what the speed script would cost in timing, we ran both netlists
through the release flow of ``a349639`` up to global route, at two threads,
on their own floorplans:

.. code-block:: sh

   for netlist in abc-area abc-speed; do
     B=$PWD/build/trace/$netlist/tme_arbiter
     for script in flow/tme_arbiter/floorplan.tcl flow/scan_swap.tcl flow/partition_pdn.tcl \
         flow/global_place.tcl flow/place.tcl flow/scan_stitch.tcl flow/cts.tcl flow/global_route.tcl; do
       TME_ROOT=$PWD TME_LEVEL=tme_arbiter TME_BUILD=$B openroad -threads 2 -exit $script \
         >> $B/probe.log 2>&1 || break
     done
   done

``abc-area`` repeats release-1.1b's stage reports exactly (cells, buffers and
setup WNS at ``3_2_place``, ``4_1_cts`` and ``5_1_grt``), so the two columns
compare like with like. Slack is the stage report's, at SS with the
stage's parasitics.

.. list-table:: tme_arbiter probes, cells and setup WNS
   :header-rows: 1

   * - Stage
     - ``abc-area``
     - ``abc-speed``
   * - ``3_2_place``
     - 31,144, +10.8 ps
     - 24,014, +0.8 ps
   * - ``4_1_cts``
     - 33,601, +8.3 ps
     - 26,520, -28.4 ps
   * - ``5_1_grt``
     - 33,698, +7.6 ps
     - 26,606, -48.9 ps (TNS -809.2 ps)
   * - Hold buffers, tree stage and global route
     - 2,002 and 48
     - 2,065 and 51

With the speed script the worst paths are again the candidate paths, from
``cand1_age[18]`` into ``res_handle[12]``. The report lists the 20 worst
endpoints at global route, and every one is a ``res_handle`` or
``res_status`` register. Endpoints further down were not listed.

Cause and what recovery would take
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Against the trial placement, release-1.1b's arbiter holds 6,653 more cells
at placement (31,144). All of it comes from synthesis with ``ABC_AREA = 1``,
whose netlist has 6,751 more cells than the trial's RTL gives with the speed
script. The 2,556 cells added after placement, 2,002 of them hold buffers,
come from stages that the trial did not run. The 5,336 inverters are ABC's
mapping (5,319 in the netlist).

Setting ``ABC_AREA`` back to 0 recovers 7,092 cells at global route, but
leaves the arbiter 48.9 ps short on the candidate paths, against the +17.3
ps that release 1.2 has to keep. The list and the replay units hold 4,158 of
the 6,884 extra cells, and the 20 worst paths end outside them. A synthesis
that maps those modules with the speed script and keeps the area script for
the tournament and the top module could recover most of that, if the list's
own paths still meet. ORFS's synthesis has no setting for a script per
module, so this takes a synthesis step of the project's own, and it has not
been tried. The other route is an RTL change on the handle select that
closes the 49 ps with the speed script, on top of the 20 ps setup margin
that the arbiter's repair keeps.

Not checked or not explained
----------------------------

* ``buffer_origins.tcl`` fails at the top on the two test clock feed
  buffers of the change stage, which it has no prefix for. The top's
  origins are given without them.
* The top's change stage logs 29 hold buffers where its database adds 31
  ``hold`` cells. We did not trace the two.
* The goal's hold counts (5,702, 2,021 and 1,449) are not release-1.1b's,
  as explained above.
* ``power_groups.py`` checks its sums against sign-off's figures from the
  same run. It does not measure power itself, and it takes sign-off's
  groups as they are.
* The clock-pin figures come from OpenSTA with the data pins held still.
  They are an estimate of the flops' clock power, not a sign-off figure.
* The clock arrivals use the change stage's extraction, not sign-off's.
  The bank's late mean (323.8 ps) still equals the clock levels table's,
  which reads sign-off's.
* The gating walk stops at any cell other than a buffer or an inverter, so
  the 26 flops behind the top's clock mux count as not gated.
* The speed-script probe stops at global route, with the router's
  estimate. It was neither routed nor signed off, and its power was not
  measured.
* ``trial-synth`` synthesized the trial's RTL again with today's tools. The
  trial's own netlist was not kept, so the two could not be compared.
