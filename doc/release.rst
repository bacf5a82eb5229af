Riverview-TME releases
======================

Riverview-TME release 1.2 (not released)
----------------------------------------

Release 1.2 recovers area and power at unchanged function, targets and
sign-off. It has not been released: there is no release commit and no tag
``v1.2``.

Build
~~~~~

Two release runs were made, each one ``make signoff`` from an empty build
folder in a fresh clone beside the locked limits. ``release-1.2`` (commit
``94b87f0``, 3 h 5 min, *Release run of 1.2*) signed off every level and
passed every own check but missed four goals. ``release-1.2c`` (commit
``2c2065a``, 3 h 50 min, *Release run of 1.2 (second)*) signs off every
level and meets every goal but two, each missed after three attempts, and
every own check passes but the budget check: the arbiter's ``bc_`` inputs
arrive 2.1 ps before their minimum delay at FF. That target of 1.1 keeps
the release back. A candidate between them (``release-1.2b``, commit
``8a3b6be``) was stopped in the arbiter's change stage. A third,
``release-1.2d`` (commit ``af6c41d``, *Release run of 1.2 (third), with
scan_en timed*), the first with ``scan_en`` timed in shift, was stopped in
the top's tree stage after both partitions failed sign-off. A fourth,
``release-1.2e`` (commit ``ea47e86``, *Release run of 1.2 (fourth), scan_en
timed at the top*), signs off both partitions with ``scan_en`` timed; the top misses its
shift budget on the path from ``scan_en`` through the partitions to
``scan_out`` (-610.2 ps at SS), and its sign-off was stopped before its
verdict. Run ``scan-branch`` (commit ``82e7a10``, *The top with the
partitions' scan_en branch*), started on a copy of ``release-1.2e``'s
build folder, built the top again with the partitions' own ``scan_en``
branch: ``scan_en`` meets its budget at every level and flat, both
partitions sign off, and the top's sign-off fails two checks: electrical,
on the ``scan_en`` port's buffer and one data net's slew, both mended in
the flow since ``c9e39bd`` and not yet run, and clocks, on the port
register skew of ``u_mbist/req_ready`` (53.6 ps against 50 ps at SS).
Run ``port-leaves`` (commit ``f8a2ece``, *The top with its early port
register leaves delayed*), on a copy of ``scan-branch``'s build folder,
built the top again with both mends and with a change stage step that
delays the leaf net of any port register more than 30 ps before the mean
of the top's registers at SS: every level signs off with ``scan_en``
timed, and the budget check passes. It is not a release run: it ran the
make targets of ``make signoff`` side by side on a copied build folder,
not one ``make signoff`` from an empty one.

What changed from 1.1
~~~~~~~~~~~~~~~~~~~~~

The function, the targets and the sign-off configurations are those of
1.1. The RTL, the locked bench and the reference model are unchanged. The
constraints change in two ways:

* ``scan_en`` has no case analysis in shift at any level, so its paths to
  the SE pins, the clock gates' test enables and the SRAM enables are
  timed there with the 2 ns budget. Each chain's end gate passes it to
  ``scan_out``, and the partitions leave that path's setup to the top.
* The arbiter's ``bc_`` inputs take a minimum delay of -13 ps.

What changed in the flow:

* At the top, the partitions' ``scan_en`` pins take a branch of their own
  from the port (``flow/global_place.tcl``), so that the path from
  ``scan_en`` through a partition's chain end gate to ``scan_out`` meets
  its 970 ps.
* Scan order follows the clock tree (``flow/scan_order.tcl``, tree stage):
  each chain takes whole leaf nets, visits them from the latest clock
  arrival to the earliest and ends near the mean, and a link between two
  leaves that still misses hold at FF takes the kit's delay cells
  (``scan_delay_``), grown on the slack at both corners, a second allowed.
* Hold margins: 15 ps on paths that cross a level's edge, 5 ps on paths
  between a level's own registers and SRAMs, measured against the
  sign-off hold on a trial database (``scripts/hold_gap.tcl``); hold repair
  may use the kit's delay cells ``HB1xp67`` to ``HB4xp67``. The change
  stage runs two rounds at every level. The banks' scan inputs take a
  minimum delay of -13 ps.
* The bank's tree builder clusters gate copies and SRAMs ten within 30 um,
  and no tree takes dummy loads.
* The top delays its registers on one chain ahead of each of its trees
  instead of balance buffers on its leaf nets, steps the partitions' clk
  pins by 13.5 ps, ends each partition branch with a repeater beside the
  pin, and at the change stage takes chain cells out when every partition
  comes early. The tree stage and the change stage share one test clock
  feed balance (``flow/clock_balance.tcl``), now at SS and FF together,
  on the range of the mux's registers, with leaf trims.
* The arbiter is mapped with the default ABC script, and its candidate-path
  modules are merged in from the delay-mapped run
  (``flow/merge_netlists.py``).
* A leakage stage (``5_4_leakage``) after the change stage swaps SLVT and
  then LVT cells that timing does not need to the next higher threshold,
  on its own extraction, down to each level's release-1.1b setup slack plus
  1 ps; fill is now ``5_5_fill``.
* The top's partition branches take a ``BUFx16f`` every 100 um or less
  (60 um before), the last beside each pin.
* The change stage repairs setup up to each level's release-1.1b sign-off
  figure and 1 ps, the leakage stage's floor, without buffer removal,
  which had stopped the arbiter's repair on RSZ-0074. Where the resizer
  stops so all the same, it swaps threshold voltages on the paths under
  the floor. It mends hold endpoints that repair leaves with one of the
  kit's delay cells, and routes the nets whose pins a stopped repair moved
  even where no cell changed.
* The bank's outline follows its synthesized area with 9% growth (10%
  before), for 56%, and the arbiter's with 8% (10% before), for 62%. The
  banks' scan inputs take a minimum input delay of -13 ps.

Results of ``release-1.2c``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tme_bank``
     - ``tme_arbiter``
     - ``tme_top``
   * - Sign-off
     - SIGNOFF PASS (28 checks)
     - SIGNOFF PASS (27)
     - SIGNOFF PASS (29)
   * - Setup, hold
     - +4.3 ps, +2.1 ps
     - +17.0 ps, +1.9 ps
     - +56.1 ps, +10.6 ps
   * - Placed cells, utilization
     - 29,919, 56.1%
     - 26,931, 62.3%
     - 6,102
   * - Hold cells (release-1.1b)
     - 445 (5,702)
     - 208 (2,021)
     - 180 (1,449)
   * - Logic power at TT (release-1.1b)
     - 9.41 mW (10.98)
     - 4.01 mW (4.33)
     - 6.48 mW (10.03)
   * - Power on the workload (TT)
     - 25.4 mW
     - 4.0 mW
     - 112.2 mW

Flat timing passes in every mode and corner (setup +4.3 ps at SS, hold
+2.1 ps at FF), the clock levels check passes (banks within 9.4 ps at
SS), and the top's flat late mean of clk is 485.4 ps (goal 494.6 ps).
Known misses: the budget check fails on the arbiter's ``bc_`` inputs (2.1
ps early at FF in four modes), the arbiter's setup is 0.3 ps under its
release-1.1b figure, and its logic power is 7.3% lower where the goal
asks for 10%; each stands in ``signoff/pending`` with its cause.

On the ``release-1.2c`` build, ``make handoff`` and ``signoff run --release``
were started at each level and stopped when the machine's disk filled, so
they give no outcome and were not repeated (*Release run of 1.2
(second)*).

Riverview-TME release 1.1
-------------------------

Release 1.1 is the first signed-off build of Riverview-TME: the top
``tme_top`` with four placed copies of the bin bank ``tme_bank`` and one
match arbiter ``tme_arbiter``, each routed to GDS in ASAP7 at 1.0 GHz, with
the March C- memory test over TCK and full scan. Every level gives SIGNOFF
PASS, and the partition budgets hold as a contract between the levels:
flat timing, the budget check and the clock levels check pass in every
mode at SS and FF.

Build
~~~~~

The figures of this release come from one ``make signoff`` from an empty
build folder in a fresh clone of commit ``ec61886``, placed beside the
locked limits so that the lock check ran (run ``release-1.1b``, 2 h 52 min,
recorded in ``runs/``). The release commit differs from ``ec61886``
only in files that no build step reads: the open list (emptied), the
documents, the generated tables of *Riverview-TME scan chains* and
*Partition ports*, the run records, ``runs/signoff.csv`` and the layout
pictures. On that build, at commit ``bf8ce71`` (``ec61886`` with the open
list emptied), ``make handoff`` and ``signoff run --release`` ran once for
each level.

Contents
~~~~~~~~

As in release 1.0: the RTL of every level with the testbench, the
reference model and the two Murphi models; the flow from synthesis to GDS
(``flow/``), the SDC of each level and mode (``constraints/``) and the
sign-off configurations (``signoff/``); ``make handoff`` for each level's
GDS, LEF abstract, Liberty at SS, TT and FF, final netlist, SPEF at each
corner and the SDC of each mode, checked (*Riverview-TME hand-off views*);
and the documents. Nothing under ``build/`` is committed.

What changed from 1.0
~~~~~~~~~~~~~~~~~~~~~

* Partition budgets as a contract (run ``budget-contract``): the budget and
  clock levels checks count from the late and early mean register arrivals
  that the timer takes for a reference register, with each receiver's
  uncharged spread and the common-path credit, pair by pair against
  allowances of 40 ps (bank to arbiter, partition to top) and 60 ps (arbiter
  to bank, top to partition), with the four banks inside a 20 ps envelope
  (*Riverview-TME implementation plan*, Budgets).
* Partitions repair their outputs 10 ps inside their share, against
  output loads taken from the top's extracted wiring (25 fF at the bank,
  15 and 25 fF at the arbiter); the arbiter's scan inputs and reset take
  minimum delays of -31 and -21 ps.
* The arbiter's output registers sit toward their pins, and the change
  stage reads its SDC after its first extraction, which closed the
  arbiter's -0.4 ps output of 1.0.
* The top's clock: partition clock branches routed around the partitions
  from a centred clk port, clock wires estimated at M7's resistance, delay
  for gated registers in front of their gate, and the top's registers
  balanced to the latest partition. The change stage then, on the
  extraction, takes back a delay step in front of a partition whose
  registers come after the top's, balances the test clock feed at the mux,
  and repairs the top's inputs for hold from the flat design's mean.
* Flat and clock level sessions read the sequential libraries without the
  clock gate's condition, as sign-off does, so shift mode clocks every
  register.
* The top's views write clk's clock tree paths from the whole latency
  (run ``top-views``); before, the minimum stood above the maximum.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tme_bank``
     - ``tme_arbiter``
     - ``tme_top``
   * - Sign-off in ``release-1.1b``
     - SIGNOFF PASS (28 checks)
     - SIGNOFF PASS (27)
     - SIGNOFF PASS (29)
   * - Setup, hold
     - +3.2 ps, +5.0 ps
     - +17.3 ps, +11.2 ps
     - +55.0 ps, +10.0 ps
   * - Port register skew (limit 50 ps)
     - 22.3 ps
     - 10.8 ps
     - 42.1 ps (capture at FF)
   * - Placed cells, utilization
     - 34,784, 57.7%
     - 33,700, 63.9%
     - 7,691, 60.1%
   * - Static IR drop
     - 0.43%
     - 0.18%
     - 1.56%
   * - Power on the workload (TT)
     - 27.0 mW
     - 4.3 mW
     - 122.3 mW

Flat timing over the three levels passes in every mode and corner (setup
+3.2 ps at SS, hold +5.0 ps at FF, +7.4 ps hold at SS in shift and
capture). The budget check passes every group, mode and corner, and every
output keeps at least 20 ps of its share (``u_bank1``'s candidates at 120.0
of 130 ps). The clock levels check passes all 160 pair, envelope, mode and
corner checks: the four banks' late means lie within 12.3 ps at SS and 14.0
ps at FF, and the widest pair is the top to ``u_bank1`` at 43.3 of 60 ps.
The top meets its throughput (1 operation per cycle) and latency (10
cycles) in every bench run, and the March C- reports every SRAM over TCK
2,640 cycles after start on the final netlists, against 3,000.

Release runs
~~~~~~~~~~~~

``signoff run --release`` ran once on each level of the release build, at
commit ``bf8ce71`` (``ec61886`` with the open list emptied), each into a
folder of its own and beside the locked limits, so the lock check ran. The
clone's working copy held the figures that ``--record`` had written to
``runs/signoff.csv``, which the ``record`` check compares.

.. list-table::
   :header-rows: 1

   * - Level
     - Outcome
     - Time
   * - ``tme_bank``
     - SIGNOFF PASS, 29 checks (``lock`` and ``record`` included)
     - 09:11 to 09:53, ``-j 2``
   * - ``tme_arbiter``
     - SIGNOFF PASS, 28 checks (``lock`` and ``record`` included)
     - 09:11 to 09:38, ``-j 2``
   * - ``tme_top``
     - SIGNOFF PASS, 30 checks (``lock``, ``levels`` and ``record``
       included)
     - 09:11 to 10:08, ``-j 9``

The checks that had nothing to judge are the same as in the sign-off runs:
``frozen``, ``antenna`` (the kit has no antenna rules), ``rebuilt`` and
``faults`` at every level, ``levels`` at the partitions and ``macros`` at
the arbiter.

Known misses
~~~~~~~~~~~~

None at sign-off or in the own checks, and the open list is empty.

Weaknesses
~~~~~~~~~~

* The 25 ps delay step at the partitions' clk pins is wider than the 20 ps
  bank envelope. The tree stage decides the steps on placement estimates
  (by 0.5 ps in ``release-1.1``), and only the change stage corrects them,
  on the extraction after routing.
* The flat reference offset that the change stage measures (11.3 ps, from
  midway arrivals at SS) is smaller than the offset of the reference
  registers' early arrivals (16.1 ps in ``eco-trial``); the second change
  round's 10 ps hold margin covers the gap, and flat hold keeps 7.4 ps at
  SS.
* The change stage's test clock feed loop repeats the tree stage's loop.
* The arbiter's change stage stopped in detailed routing with
  ``DRT-1231`` in ``fifth-pass`` and ``closure`` and routed the whole block
  again; it has not stopped since, and the cause was not found.
* Mutants 4 and 104 at the top are seen at no port, and the bank's 15, 28
  and 111 only by the bank's own bench.
* The hold repair margin of 15 ps costs about 2,900 buffers in the bank and
  1,400 in the arbiter.
* The SRAM is the kit's ``fakeram_256x128``, with a typical view only and
  no layout, so SRAM timing, power and IR are estimates.
* The kit has no LVS deck: sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device.

Riverview-TME release 1.0
-------------------------

Release 1.0 is the first complete build of Riverview-TME: the top
``tme_top`` with four placed copies of the bin bank ``tme_bank`` and one match
arbiter ``tme_arbiter``, each routed to GDS in ASAP7 at 1.0 GHz, with the
March C- memory test over TCK and full scan. It is not signed off. The bank
signs off; the arbiter misses one output by 0.4 ps, and flat timing, the
partition budgets and the skew between the levels' clock trees are not met.

Build
~~~~~

The figures of this release come from one ``make signoff`` from an empty
build folder in a fresh clone of commit ``1b3f4b3`` (run ``closure``, 3 h
40 min, ``runs/closure.rst``). The release commit differs from ``1b3f4b3``
only in files that no build step reads: the top's sign-off configuration
(one crossing entry), the open rows in ``signoff/pending``, the documents,
the generated tables of *Riverview-TME scan chains* and *Partition ports*,
the run records and the layout pictures. On that build, at the release
commit, ``make handoff`` and ``signoff run --release`` ran once for each
level.

Contents
~~~~~~~~

* RTL of every level, frozen at ``a426dc2``, with the testbench, the
  reference model and the two Murphi models.
* The flow from synthesis to GDS for each level (``flow/``), the SDC of each
  level and mode (``constraints/``), and the sign-off configurations
  (``signoff/``).
* ``make handoff``: for each level GDS, LEF abstract, Liberty at SS, TT and
  FF, final netlist, SPEF at each corner and the SDC of each mode, checked
  (*Riverview-TME hand-off views*). Nothing under ``build/`` is committed.
* Documents: *Riverview-TME interface*, *Riverview-TME implementation plan*,
  *Partition ports* with the budgets, *Integration notes*, *Riverview-TME
  test access* and its chain table, *Riverview-TME hand-off views* and the
  design review table.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tme_bank``
     - ``tme_arbiter``
     - ``tme_top``
   * - Sign-off in ``closure``
     - SIGNOFF PASS
     - SIGNOFF OPEN (slack)
     - SIGNOFF FAIL (crossings, two stale open rows, levels)
   * - Setup, hold
     - +3.5 ps, +1.2 ps
     - -0.4 ps, +4.9 ps
     - +46.5 ps, +11.5 ps
   * - Placed cells, utilization
     - 34,770, 57.4%
     - 33,820, 63.8%
     - 9,491, 60.2%
   * - Static IR drop
     - 0.43%
     - 0.18%
     - 1.56%
   * - Power on the workload (TT)
     - 26.9 mW
     - 4.3 mW
     - 121.7 mW

The top meets its throughput (1 operation per cycle) and latency (10
cycles) in every bench run, and the March C- reports every SRAM over TCK
2,640 cycles after start on the final netlists, against 3,000. Every scan
chain holds at most 173 flops within one instance, and the shift
simulation passes at every level.

Release runs
~~~~~~~~~~~~

``signoff run --release`` ran on each level of the closing build at commit
``00e14af``, each into a folder of its own. Its configuration of the three
levels equals the release commit's, but for the text of the own checks'
rows in ``signoff/pending``. In the clean clone there is no copy of the
locked limits beside the project, so ``lock`` had nothing to compare;
``signoff lock`` in the working copy reads LOCK PASS.

.. list-table::
   :header-rows: 1

   * - Level
     - Outcome
   * - ``tme_bank``
     - SIGNOFF PASS, 28 checks (``record`` included)
   * - ``tme_arbiter``
     - SIGNOFF FAIL on slack (43 of 45): output setup -0.4 ps at SS at
       ``res_handle[6]`` in func and capture; 26 checks pass
   * - ``tme_top``
     - SIGNOFF FAIL on levels, because the arbiter has not passed; the other
       28 checks pass, among them DRC, LVS, crossings (with the scan input
       entry), slack (setup +46.5 ps, hold +11.5 ps), clocks (port register
       skew 44.8 ps), electrical, IR (1.56% and 1.42%) and record

The top's run took 92 minutes at ``-j 8``, beside the partitions' at
``-j 3``.

Known misses
~~~~~~~~~~~~

* ``tme_arbiter`` setup: -0.4 ps at SS on the output ``res_handle[6]`` in
  func and capture. The change stage judged its outputs against a port
  reference picked before its extraction and saw +14.4 ps. A trial with the
  reference picked after the extraction saw the miss, but repair_timing
  found no move on the path (two buffers, an inverter and the port buffer
  behind the register).
* Clock levels: 17 of 18 pairs and corners over the 40 ps allowance (43.2
  to 199.1 ps). ``u_bank0``'s registers come 134.1 ps after the top's at SS
  and 106.0 ps at FF, about 60 ps more than the tree stage estimated on
  placement, and late against early arrival adds about 65 ps to every pair.
* Flat timing: setup -0.3 ps at SS (``req_valid`` into the ingress clock
  gates, func and mbist) and hold -3.2 ps at FF (``res_data[35]`` and six
  more outputs, func and mbist; -3.3 ps in capture), because flat timing
  counts the port budgets from the mean of every level's registers, which
  ``u_bank0``'s late tree moves after the top's own.
* Partition budgets: 72 group, mode and corner checks miss in the closing
  flat run, from ``u_bank0``'s late clock and from output loads of 14 to 36
  fF in the top (measured in ``fourth-pass``) against the 10 fF of the
  partitions' SDCs.

Weaknesses
~~~~~~~~~~

* The arbiter's change stage stops in detailed routing with ``DRT-1231``
  on ``stage7[93]/SE``, a kept pin on no changed net, and then routes the
  whole block again. The cause was not found in five variants.
* Mutants 4 and 104 at the top are seen at no port, and the bank's 15, 28
  and 111 only by the bank's own bench.
* The hold repair margin of 15 ps costs about 2,900 buffers in the bank and
  1,400 in the arbiter.
* The top's timing views give a minimum clock tree path above the maximum
  at every corner, not traced.
* The SRAM is the kit's ``fakeram_256x128``, with a typical view only and
  no layout, so SRAM timing, power and IR are estimates.
* The kit has no LVS deck: sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device. The lock check could not run in the
  clean clone, which has no copy of the locked limits beside it; ``signoff
  lock`` in the working copy reads LOCK PASS.
