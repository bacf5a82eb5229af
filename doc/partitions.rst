Partition ports
===============

The top ``tme_top`` holds four copies of ``tme_bank`` (``u_bank0`` to
``u_bank3``) and one ``tme_arbiter`` (``u_arbiter``). Every signal that
crosses a partition edge is launched by a register at the sending port and
captured by a register at the receiving port, so each transfer is one
register-to-register cycle. Widths and codes are in ``rtl/tme_pkg.sv``.

Cycles are counted from the edge E0 at which the top accepts a request. Cycle
n is the clock period that ends at edge E(n), and a register "in cycle n"
loads at E(n).

Broadcast, top to banks and arbiter
-----------------------------------

Driven by the top's broadcast register (loaded at E1), so valid in cycle 2 and
captured by each partition's input register at E2.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Bank
     - Arbiter
     - Meaning
   * - ``bc_valid``
     - 1
     - yes
     - yes
     - an operation is in this slot
   * - ``bc_op``
     - 2
     - yes
     - yes
     - 0 arrival, 1 post, 2 flush, 3 none (configuration, reserved)
   * - ``bc_any_src``
     - 1
     - yes
     - yes
     - post: any-source flag
   * - ``bc_any_tag``
     - 1
     - yes
     - yes
     - post: goes to the list (banks ignore such a post)
   * - ``bc_bin``
     - 8
     - yes
     - yes
     - bin of the post or arrival
   * - ``bc_match``
     - 64
     - yes
     - yes
     - match field
   * - ``bc_handle``
     - 20
     - yes
     - yes
     - post: receive handle
   * - ``bc_now``
     - 32
     - yes
     - yes
     - post: its stamp; arrival: the stamp counter (``now``)
   * - ``bc_check``
     - 8
     - yes
     - no
     - post: check bits of {handle, stamp, any_src, match}

Candidates, bank to arbiter
---------------------------

Driven by the bank's candidate register (loaded at E7), valid in cycle 8,
captured by the arbiter at E8. On the arbiter bank i's group is named
``cand<i>_``. They refer to the operation that was on ``bc_`` in cycle 2.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``cand_hit``
     - 3
     - hit h is present; hits are ordered oldest first (0 oldest)
   * - ``cand_way``
     - 3 x 3
     - way of hit h at ``[3h+2:3h]``
   * - ``cand_age``
     - 3 x 32
     - age of hit h at ``[32h+31:32h]``
   * - ``cand_handle``
     - 3 x 20
     - handle of hit h at ``[20h+19:20h]``
   * - ``cand_bad``
     - WAYS
     - live way with an uncorrectable error, in the bin of an arrival
   * - ``cand_corr``
     - WAYS
     - live way with a corrected error, in the bin of an arrival
   * - ``cand_free``
     - WAYS
     - free ways of the operation's bin (posts and arrivals)

The bank reports the state of its bin with every decision up to the
operation three places earlier applied. The decisions of the two operations
just before are replayed by the arbiter.

Decisions, arbiter to each bank
-------------------------------

Driven by the arbiter's decision register (loaded at E8), valid in cycle 9,
captured by the bank at E9. On the arbiter bank i's group is named
``dec<i>_``. The decision refers to the operation that was on ``bc_`` in
cycle 2, so a bank pairs it with its own record of that operation.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``dec_valid``
     - 1
     - the operation changes this bank
   * - ``dec_kind``
     - 2
     - 0 consume, 1 allocate, 2 drop, 3 flush
   * - ``dec_way``
     - 3
     - the way consumed, allocated or dropped in the operation's bin

A flush is sent to every bank. Consume, allocate and drop go to one bank.

Result, arbiter to top
----------------------

Driven by the arbiter's decision register (loaded at E8), valid in cycle 9,
captured by the top's result register at E9.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``res_valid``
     - 1
     - the arbiter's result for the operation on ``bc_`` in cycle 2
   * - ``res_status``
     - 3
     - ok, bin full, list full, uncorrectable or aged
   * - ``res_hit``
     - 1
     - an arrival consumed a receive
   * - ``res_list``
     - 1
     - the receive came from, or went to, the list
   * - ``res_handle``
     - 20
     - the consumed receive's handle (arrivals with a hit)
   * - ``res_corr``
     - 1
     - an arrival saw a corrected error in a live receive of its bin

The top keeps each request's op, rtag and handle, and the value of any
configuration read, in its own delay line, and assembles the final result.

Memory test, top to banks and back
----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir at bank
     - Width
     - Meaning
   * - ``bist_en``
     - in
     - 1
     - the collars take the SRAMs from the functional path
   * - ``bist_ce``
     - in
     - 1
     - SRAM chip enable
   * - ``bist_we``
     - in
     - 1
     - SRAM write enable
   * - ``bist_addr``
     - in
     - 8
     - SRAM address
   * - ``bist_wbit``
     - in
     - 1
     - write data, copied to all 128 bits
   * - ``bist_cmp``
     - in
     - 1
     - compare the read data in this slot
   * - ``bist_xbit``
     - in
     - 1
     - expected read data, copied to all 128 bits
   * - ``bist_fail``
     - out
     - WAYS
     - sticky fail flag of each way's SRAM

The bank registers the ``bist_`` inputs once and drives the SRAM pins from
that register through each way's collar. The top drives ``bist_cmp`` and
``bist_xbit`` in the same cycle as the ``bist_ce`` of the read that they
check, and the bank delays them to meet that read's data at its raw register.
The fail flags are cleared in the cycle after the registered ``bist_en``
rises and keep their value until it rises again. A core reset clears them in
the bank, while the top's own copies, which the BIST data register reads, are
set to 1.

Reset, clock and scan
---------------------

Each partition has ``clk``, ``rst_n`` (synchronous, active low, driven by a
register in the top), ``scan_en``, ``scan_in`` and ``scan_out`` (30 chains
in a bank, 16 in the arbiter). The scan ports are declared in the RTL with
``scan_out`` tied low, and the chains are stitched after placement.

Port budgets
------------

Every transfer between partitions is one cycle of 1000 ps. We take 30 ps of
setup uncertainty, which each partition's own constraints count once, and
split the remaining 970 ps between the sender, the top's wiring, an
allowance for skew between the clock trees of sender and receiver, and the
receiver. The allowance depends on the pair (plan, section Budgets), and
only the candidates keep the 40 ps of the earlier split.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Sender
     - Wire in the top
     - Allowance
     - Receiver
   * - broadcast and BIST control (top to bank, arbiter)
     - 590 ps in the top
     - included
     - 60 ps
     - 320 ps (input delay 650 ps)
   * - candidates (bank to arbiter)
     - 140 ps (output delay 830 ps)
     - 140 ps
     - 40 ps
     - 650 ps (input delay 320 ps)
   * - decisions (arbiter to bank)
     - 140 ps (output delay 830 ps)
     - 450 ps
     - 60 ps
     - 320 ps (input delay 650 ps)
   * - result and BIST fail (arbiter, bank to top)
     - 140 ps (output delay 830 ps)
     - 790 ps in the top, including the wire
     - 40 ps
     -

Each SDC counts its port delays from the register nearest its mean clock
arrival, which the timer takes at its late arrival on setup paths and at
its early arrival on hold paths. A receiver's input delay holds the
sender's share, the wire and the allowance, so the broadcast's 650 ps is
the top's 590 ps plus 60 ps. A sender's output delay holds everything after
its own share, so 830 ps leaves 1000 - 30 - 830 = 140 ps inside the sender,
of which 10 ps must be left in flat timing. The partitions' flow therefore
repairs outputs against 130 ps (``output_margin``). In shift, clk has a
period of 5000 ps and every partition port gets half of it, which leaves
the top 2500 - 60 - 2000 = 440 ps for its wire to an input and
2500 - 40 - 2000 = 460 ps from an output. The path from ``scan_en``
through each chain's end gate to ``scan_out`` is budgeted by the top and
left out of the partitions' setup (plan, section Budgets). The minimum delays are 0, except the arbiter's scan inputs
(-31 ps), reset (-21 ps) and ``bc_`` inputs (-13 ps) and the banks' scan
inputs (-13 ps), which the top drives before the receiver's early mean
clock arrival. Inputs
are driven by a ``BUFx2_ASAP7_75t_R``, and outputs carry the largest load
that the top's routed wiring put on their group in ``closure``, rounded up
(15 or 25 fF). The
arbiter has no mbist constraints and runs as in func, so its func budgets
stand for mbist.

Checking the budgets
~~~~~~~~~~~~~~~~~~~~

Flat timing of the assembled top, with every level's netlist and
parasitics, measures the budgets (``make clock-levels budget-check`` after
``make flat-timing``). Each flat session writes the latest and earliest
arrival of clk's data at every partition pin, the late and early mean
arrival of clk at each level's registers, and the common-path credit
between each pair of levels. The clock levels check adds each partition's
late and early mean in its own run, alone with its SDC, and from them its
uncharged spread. A hierarchical pin has no timing node, so an input is
read at the partition's cells behind it, which counts the whole wire in the
top, and an output at the cell that drives it, whose delay is into its real
load. For each pin group, mode and corner the budget check compares:

* for an output, the latest arrival after the partition's late mean with
  its share less 10 ps (130 ps, 2460 ps in shift), and the earliest arrival
  after its early mean with the minimum delay, counting data launched by
  registers only, so that the path from ``scan_en`` to ``scan_out`` is
  left to flat timing
* for an input, the latest arrival after the partition's late mean, plus
  its uncharged spread and less the credit, with the input delay
* for an input, the latest arrival after the sender's late mean with the
  input delay less the allowance
* for an input, the earliest arrival after the partition's early mean, less
  its uncharged spread and plus the credit, with the minimum delay of the
  port nearest its limit

A group without an arrival fails, except the scan groups in func, capture
and mbist, where the top takes its scan inputs out of setup and scan_en
holds every chain end low. The clock levels check holds, for every sender
and receiver, mode and corner, the sender's late mean less the receiver's
plus the receiver's uncharged spread less the credit within the allowance,
and the four banks' late and early means within 20 ps of each other.

The flat timing summary also compares each pin group's worst path in the
top's own layout, timed with the partitions' Liberty views as in its
sign-off run, with the same group's worst path in flat timing. A group
without a path there fails in the same way.

Results of release-1.1b
~~~~~~~~~~~~~~~~~~~~~~~

The release run of 1.1 (``release-1.1b``) passes every budget check and
every clock levels check, in every mode at SS and FF, and flat timing
passes on every path (+3.2 ps setup at SS, +5.0 ps hold at FF, +7.4 ps
hold at SS in shift and capture). Its partitions equal those of
``release-1.1``; only the top's change stage differs.

* Every output group meets its share less the 10 ps margin; the tightest
  are ``u_bank1``'s candidates at 120.0 of 130 ps, so every output keeps
  at least 20 ps of its share.
* Every input arrives after its minimum delay, the south banks' scan
  inputs included (``u_bank2``'s ``scan_in[2]`` 9.3 ps after it at FF);
  the closest is the arbiter's ``bc_now[28]``, 4.8 ps after it at FF.
* The change stage took the extra delay step back in front of ``u_bank2``
  and ``u_bank3``: the banks' late means at SS are 483.3, 478.3, 490.6 and
  481.2 ps, within 12.3 ps (14.0 ps at FF), and the widest pair is the
  top to ``u_bank1`` at 43.3 of 60 ps. Bank to arbiter comes to 16.5 of
  40 ps at most (``u_bank2``).

Results of release-1.1
~~~~~~~~~~~~~~~~~~~~~~

The release run (``release-1.1``), the first under these checks, fails 8
of the budget checks and 12 of the clock levels checks, all at SS. Flat
timing passes on every path (+3.2 ps setup at SS, +5.0 ps hold at FF).

* Every output group meets its share less the 10 ps margin. The tightest
  are ``u_bank1``'s candidates at 120.0 of 130 ps, so every output keeps
  at least 20 ps of its share. In ``closure-3`` the banks' candidates kept
  7.3 to 8.1 ps.
* The arbiter's scan inputs and reset come after their new minimum delays
  (the earliest scan input 1.1 ps before the early mean at FF, against
  -31 ps).
* The scan inputs of ``u_bank2`` and ``u_bank3`` come up to 1.8 ps before
  their minimum delay of 0. Both banks' clocks arrive one delay step later
  than in ``closure-3``: their late means are 514.5 and 505.0 ps at SS,
  ``u_bank0`` and ``u_bank1``'s 483.3 and 478.3 ps. The banks then spread
  over 36.2 ps against the 20 ps envelope, and ``u_bank2`` to the arbiter
  comes to 40.4 ps against its 40 ps allowance. FF passes.

The change stage now takes the extra step back on the extraction (run
``release-1.1``, section Fixes).

Results of closure-3
~~~~~~~~~~~~~~~~~~~~

The third closing run (``closure-3``) fails 54 of the checks, against 72 in
``closure-2``, and flat timing passes on every path (+28.0 ps setup at SS,
+4.7 ps hold in shift at SS). The top now estimates its clock wires at M7's
resistance, so every partition's registers lie within 17.6 ps of the
top's at SS, and the inputs of the banks no longer arrive early.

* Outputs stay late against their level's mean clock at SS, by the same
  amounts as before: the banks' candidates by 29.3 to 31.4 ps and BIST fail
  flags by 7.7 to 10.1 ps, the arbiter's result by 28.1 ps and decisions
  by 3.4 to 12.6 ps. Flat timing launches them on the late arrival of the
  whole clock path, the top's branch and the partition's tree, with its
  derate, and counts from the level's mean. Each partition's own run counts
  the derate on its own tree only.
* The arbiter's scan inputs come up to 18.9 ps, and ``rst_n`` 6.5 ps,
  before its mean clock, against a minimum delay of 0. Its registers now
  come 10.0 ps after the top's at SS.
* The arbiter's ``cand1_`` inputs come 9.9 ps late against the candidate
  budget less the allowance, counted from ``u_bank1``'s mean.

Results of closure-2
~~~~~~~~~~~~~~~~~~~~

The second closing run (``closure-2``) also fails 72 of the checks, and
flat timing passes on every path (+27.3 ps setup at SS, +4.8 ps hold at
FF). The misses now fall in two groups.

* At SS the candidates of every bank come 30.2 to 30.7 ps late against the
  bank's mean clock, the BIST fail flags 8.9 to 11.2 ps, and the arbiter's
  result 27.3 ps and decisions 3.4 to 12.6 ps. Each partition's own run
  meets these outputs, counted from its own tree. Flat timing launches them
  on the late arrival through the top's branch as well, and counts from the
  level's mean.
* The south banks' and the arbiter's registers see clk 29 to 42 ps after the
  top's at SS, so the top's scan inputs, broadcast and reset reach them up
  to 13.2 ps before their mean clock, against a minimum delay of 0.

The arbiter's ``cand1_`` inputs also come 13.1 ps late against the
candidate budget less the allowance, counted from ``u_bank1``'s mean.

Results of closure
~~~~~~~~~~~~~~~~~~

The closing run (``closure``) fails 72 of the checks. Flat timing misses
setup by 0.3 ps and hold by 3.2 ps at the top's own ports, and every path
across a partition boundary passes flat, the tightest being ``u_bank0``'s
candidates at +49.7 ps of setup at SS. The budgets are missed as follows.

* At SS the candidates of every bank come 23.3 to 42.9 ps late against the
  bank's share, ``u_bank0``'s most, and its BIST fail flags 36.8 ps. The
  arbiter's decisions come 4.2 to 13.6 ps late and its result 33.1 ps. These
  pins drive more in the top than the 10 fF of the SDCs.
* The candidates of ``u_bank0`` reach the arbiter 78.0 ps after its input
  delay, of which the bank's own lateness is 24.6 ps. ``u_bank0``'s
  registers see ``clk`` 134.1 ps after the top's at SS and 106.0 ps at FF
  (clock levels check).
* At FF the broadcast reaches ``u_bank0`` up to 31.2 ps before its mean
  clock, and ``u_bank1`` and the arbiter up to 9.3 ps, against a minimum
  delay of 0.

The Liberty views remain optimistic in setup against flat timing, most at
``u_bank1/bist_addr[4]`` in func at SS (401.0 ps in the view, 325.8 ps flat).

Results of fourth-pass
~~~~~~~~~~~~~~~~~~~~~~

The fourth-pass layouts, timed with the constraints of the current commit,
fail 61 of the checks (counted by group, mode and corner). Flat setup of
every crossing still passes, because the wire and the receivers use less
than their shares, and flat hold passes (+4.9 ps worst).

* At SS the candidates of every bank need 43.4 to 59.3 ps more than their
  140 ps, the BIST fail flags of three banks up to 25.1 ps more, and the
  arbiter's decisions and result 7.0 to 26.7 ps more. These pins drive more
  in the top than the 10 fF of the SDCs. At FF every output keeps its share.
* The candidates of ``u_bank0`` reach the arbiter 322.5 ps after its mean
  clock, 2.5 ps over its input delay, while the bank keeps to its own share
  (271.1 of 280 ps). The registers of ``u_bank0`` see clk 51.4 ps later than
  the arbiter's.
* The broadcast reaches ``u_bank0`` and ``u_bank1`` up to 33.9 ps (FF) before
  their mean clock, and ``rst_n`` reaches ``u_bank1`` up to 17.6 ps before
  it. At SS the top's registers see clk 81.4 and 46.8 ps before those
  banks' registers.

The Liberty views are optimistic against flat timing in most groups. The
largest gap is in setup at ``u_bank0/bist_addr[4]`` in func at SS, 361.4 ps
in the view against 243.2 ps flat. The top's wire brings a 679 ps transition
to that pin, which the view's constant setup time ignores, and the bank's
first buffer behind it takes 124.7 ps. The ``fourth-pass`` views carried no
slew limit on their inputs, so the top's own sign-off run did not see this
transition. The views now give every input the cells' 320 ps limit, so that
the top repairs its wires into the partitions and its sign-off checks them. In hold the views are up to 27.5 ps optimistic (shift, scan
outputs).

Both sessions read the sequential libraries without the clock gate's when
condition on its clock arcs, as the sign-off command does. Up to
``closure-3`` they read the kit's own, with which OpenSTA passes no edge
through a gate whose test enable is held high, so in shift the registers
behind the gates had no clock there (all but 434 of the bank's 5,136) and
the Liberty-view session differed from the top's own sign-off run by up to
93 ps at the partition inputs (``fourth-pass``).

.. The tables below are generated by scripts/budget_check.tcl (make budget-table).

Figures from the flat timing run ``release-1.1b``, in ps. An input delay is the period
less the setup uncertainty and the partition's own share, and holds the sender's
share and the allowance between the two levels. An output delay is the period less
the uncertainty and the partition's own share, of which 10 ps must be left in flat
timing. Latest arrivals count from the late mean arrival of clk at the registers of
the partition or of the sender, earliest arrivals from the early mean, and an input's
own figures add the receiver's uncharged spread less the common-path credit. The
worst partition, mode and corner is in parentheses.

.. list-table:: tme_bank, worst of the four banks
   :header-rows: 1

   * - Group
     - Modes
     - Delay, max / min
     - Driver or load
     - Derived as
     - Latest after own clock
     - Latest after sender's clock
     - Earliest after own clock
   * - ``bc_`` in
     - func, capture, mbist
     - 650 / 0
     - BUFx2_ASAP7_75t_R
     - 1000 - 30 - 320 = 590 + 60
     - 322.9 against 650 (u_bank3, func SS)
     - 284.9 against 590 (u_bank3, func SS)
     - 28.1 against 0 (u_bank1, func FF)
   * - ``bc_`` in
     - shift
     - 2500 / 0
     - BUFx2_ASAP7_75t_R
     - 5000 - 30 - 2470 = 2440 + 60
     - 322.9 against 2500 (u_bank3, shift SS)
     - 284.8 against 2440 (u_bank3, shift SS)
     - 28.1 against 0 (u_bank1, shift FF)
   * - ``bist_`` in
     - func, capture, mbist
     - 650 / 0
     - BUFx2_ASAP7_75t_R
     - 1000 - 30 - 320 = 590 + 60
     - 489.3 against 650 (u_bank0, func SS)
     - 450.5 against 590 (u_bank0, func SS)
     - 73.1 against 0 (u_bank3, func FF)
   * - ``bist_`` in
     - shift
     - 2500 / 0
     - BUFx2_ASAP7_75t_R
     - 5000 - 30 - 2470 = 2440 + 60
     - 489.3 against 2500 (u_bank0, shift SS)
     - 450.4 against 2440 (u_bank0, shift SS)
     - 73.1 against 0 (u_bank3, shift FF)
   * - ``bist_`` out
     - func, capture, mbist
     - 830 / 0
     - 25 fF
     - 1000 - 30 - 830 = 140, less 10 of margin
     - 119.9 against 130 (u_bank2, func SS)
     - -
     - 51.3 against 0 (u_bank3, func FF)
   * - ``bist_`` out
     - shift
     - 2500 / 0
     - 25 fF
     - 5000 - 30 - 2500 = 2470, less 10 of margin
     - 119.9 against 2460 (u_bank2, shift SS)
     - -
     - 51.3 against 0 (u_bank3, shift FF)
   * - ``cand_`` out
     - func, capture, mbist
     - 830 / 0
     - 25 fF
     - 1000 - 30 - 830 = 140, less 10 of margin
     - 120.0 against 130 (u_bank1, func SS)
     - -
     - 43.1 against 0 (u_bank0, func FF)
   * - ``cand_`` out
     - shift
     - 2500 / 0
     - 25 fF
     - 5000 - 30 - 2500 = 2470, less 10 of margin
     - 120.0 against 2460 (u_bank1, shift SS)
     - -
     - 43.1 against 0 (u_bank0, shift FF)
   * - ``dec_`` in
     - func, capture, mbist
     - 650 / 0
     - BUFx2_ASAP7_75t_R
     - 1000 - 30 - 320 = 590 + 60
     - 169.1 against 650 (u_bank0, func SS)
     - 142.4 against 590 (u_bank0, func SS)
     - 60.6 against 0 (u_bank2, func FF)
   * - ``dec_`` in
     - shift
     - 2500 / 0
     - BUFx2_ASAP7_75t_R
     - 5000 - 30 - 2470 = 2440 + 60
     - 169.1 against 2500 (u_bank0, shift SS)
     - 142.4 against 2440 (u_bank0, shift SS)
     - 60.6 against 0 (u_bank2, shift FF)
   * - ``rst_n`` in
     - func, capture, mbist
     - 650 / 0
     - BUFx2_ASAP7_75t_R
     - 1000 - 30 - 320 = 590 + 60
     - 265.4 against 650 (u_bank2, func SS)
     - 235.9 against 590 (u_bank2, func SS)
     - 37.0 against 0 (u_bank1, func FF)
   * - ``rst_n`` in
     - shift
     - 2500 / 0
     - BUFx2_ASAP7_75t_R
     - 5000 - 30 - 2470 = 2440 + 60
     - 265.4 against 2500 (u_bank2, shift SS)
     - 235.8 against 2440 (u_bank2, shift SS)
     - 37.0 against 0 (u_bank1, shift FF)
   * - ``scan_`` in
     - func, capture, mbist
     - 650 / 0
     - BUFx2_ASAP7_75t_R
     - 1000 - 30 - 320 = 590 + 60
     - none (the top takes its scan inputs out of setup)
     - none (the top takes its scan inputs out of setup)
     - 9.3 against 0 (u_bank2, func FF)
   * - ``scan_`` in
     - shift
     - 2500 / 0
     - BUFx2_ASAP7_75t_R
     - 5000 - 30 - 2470 = 2440 + 60
     - 2230.7 against 2500 (u_bank1, shift SS)
     - 2187.4 against 2440 (u_bank1, shift SS)
     - 11.6 against 0 (u_bank2, shift FF)
   * - ``scan_`` out
     - func, capture, mbist
     - 830 / 0
     - 25 fF
     - 1000 - 30 - 830 = 140, less 10 of margin
     - none (scan_en low holds every chain end low)
     - -
     - none (scan_en low holds every chain end low)
   * - ``scan_`` out
     - shift
     - 2500 / 0
     - 25 fF
     - 5000 - 30 - 2500 = 2470, less 10 of margin
     - 271.1 against 2460 (u_bank1, shift SS)
     - -
     - 69.2 against 0 (u_bank3, shift FF)

.. list-table:: tme_arbiter
   :header-rows: 1

   * - Group
     - Modes
     - Delay, max / min
     - Driver or load
     - Derived as
     - Latest after own clock
     - Latest after sender's clock
     - Earliest after own clock
   * - ``bc_`` in
     - func, capture, mbist
     - 650 / 0
     - BUFx2_ASAP7_75t_R
     - 1000 - 30 - 320 = 590 + 60
     - 276.2 against 650 (func SS)
     - 241.1 against 590 (func SS)
     - 4.8 against 0 (func FF)
   * - ``bc_`` in
     - shift
     - 2500 / 0
     - BUFx2_ASAP7_75t_R
     - 5000 - 30 - 2470 = 2440 + 60
     - 276.2 against 2500 (shift SS)
     - 241.0 against 2440 (shift SS)
     - 4.8 against 0 (shift FF)
   * - ``cand0_`` in
     - func, capture, mbist
     - 320 / 0
     - BUFx2_ASAP7_75t_R
     - 1000 - 30 - 650 = 280 + 40
     - 241.8 against 320 (func SS)
     - 232.6 against 280 (func SS)
     - 38.5 against 0 (func FF)
   * - ``cand0_`` in
     - shift
     - 2500 / 0
     - BUFx2_ASAP7_75t_R
     - 5000 - 30 - 2470 = 2460 + 40
     - 241.8 against 2500 (shift SS)
     - 232.6 against 2460 (shift SS)
     - 38.5 against 0 (shift FF)
   * - ``cand1_`` in
     - func, capture, mbist
     - 320 / 0
     - BUFx2_ASAP7_75t_R
     - 1000 - 30 - 650 = 280 + 40
     - 247.0 against 320 (func SS)
     - 242.8 against 280 (func SS)
     - 36.0 against 0 (func FF)
   * - ``cand1_`` in
     - shift
     - 2500 / 0
     - BUFx2_ASAP7_75t_R
     - 5000 - 30 - 2470 = 2460 + 40
     - 247.0 against 2500 (shift SS)
     - 242.8 against 2460 (shift SS)
     - 36.0 against 0 (shift FF)
   * - ``cand2_`` in
     - func, capture, mbist
     - 320 / 0
     - BUFx2_ASAP7_75t_R
     - 1000 - 30 - 650 = 280 + 40
     - 172.1 against 320 (func SS)
     - 155.6 against 280 (func SS)
     - 38.6 against 0 (func FF)
   * - ``cand2_`` in
     - shift
     - 2500 / 0
     - BUFx2_ASAP7_75t_R
     - 5000 - 30 - 2470 = 2460 + 40
     - 172.1 against 2500 (shift SS)
     - 155.6 against 2460 (shift SS)
     - 38.6 against 0 (shift FF)
   * - ``cand3_`` in
     - func, capture, mbist
     - 320 / 0
     - BUFx2_ASAP7_75t_R
     - 1000 - 30 - 650 = 280 + 40
     - 162.9 against 320 (func SS)
     - 155.8 against 280 (func SS)
     - 31.5 against 0 (func FF)
   * - ``cand3_`` in
     - shift
     - 2500 / 0
     - BUFx2_ASAP7_75t_R
     - 5000 - 30 - 2470 = 2460 + 40
     - 162.9 against 2500 (shift SS)
     - 155.8 against 2460 (shift SS)
     - 31.5 against 0 (shift FF)
   * - ``dec0_`` out
     - func, capture, mbist
     - 830 / 0
     - 25 fF
     - 1000 - 30 - 830 = 140, less 10 of margin
     - 111.2 against 130 (func SS)
     - -
     - 50.7 against 0 (func FF)
   * - ``dec0_`` out
     - shift
     - 2500 / 0
     - 25 fF
     - 5000 - 30 - 2500 = 2470, less 10 of margin
     - 111.2 against 2460 (shift SS)
     - -
     - 50.7 against 0 (shift FF)
   * - ``dec1_`` out
     - func, capture, mbist
     - 830 / 0
     - 25 fF
     - 1000 - 30 - 830 = 140, less 10 of margin
     - 92.0 against 130 (func SS)
     - -
     - 45.0 against 0 (func FF)
   * - ``dec1_`` out
     - shift
     - 2500 / 0
     - 25 fF
     - 5000 - 30 - 2500 = 2470, less 10 of margin
     - 92.0 against 2460 (shift SS)
     - -
     - 45.0 against 0 (shift FF)
   * - ``dec2_`` out
     - func, capture, mbist
     - 830 / 0
     - 25 fF
     - 1000 - 30 - 830 = 140, less 10 of margin
     - 93.5 against 130 (func SS)
     - -
     - 45.1 against 0 (func FF)
   * - ``dec2_`` out
     - shift
     - 2500 / 0
     - 25 fF
     - 5000 - 30 - 2500 = 2470, less 10 of margin
     - 93.5 against 2460 (shift SS)
     - -
     - 45.1 against 0 (shift FF)
   * - ``dec3_`` out
     - func, capture, mbist
     - 830 / 0
     - 25 fF
     - 1000 - 30 - 830 = 140, less 10 of margin
     - 99.7 against 130 (func SS)
     - -
     - 46.0 against 0 (func FF)
   * - ``dec3_`` out
     - shift
     - 2500 / 0
     - 25 fF
     - 5000 - 30 - 2500 = 2470, less 10 of margin
     - 99.7 against 2460 (shift SS)
     - -
     - 46.0 against 0 (shift FF)
   * - ``res_`` out
     - func, capture, mbist
     - 830 / 0
     - 15 fF
     - 1000 - 30 - 830 = 140, less 10 of margin
     - 116.0 against 130 (func SS)
     - -
     - 43.8 against 0 (func FF)
   * - ``res_`` out
     - shift
     - 2500 / 0
     - 15 fF
     - 5000 - 30 - 2500 = 2470, less 10 of margin
     - 116.0 against 2460 (shift SS)
     - -
     - 43.8 against 0 (shift FF)
   * - ``rst_n`` in
     - func, capture, mbist
     - 650 / -21
     - BUFx2_ASAP7_75t_R
     - 1000 - 30 - 320 = 590 + 60
     - 118.5 against 650 (func SS)
     - 83.4 against 590 (func SS)
     - 8.5 against -21 (func FF)
   * - ``rst_n`` in
     - shift
     - 2500 / -21
     - BUFx2_ASAP7_75t_R
     - 5000 - 30 - 2470 = 2440 + 60
     - 118.5 against 2500 (shift SS)
     - 83.3 against 2440 (shift SS)
     - 8.5 against -21 (shift FF)
   * - ``scan_`` in
     - func, capture, mbist
     - 650 / 0
     - BUFx2_ASAP7_75t_R
     - 1000 - 30 - 320 = 590 + 60
     - none (the top takes its scan inputs out of setup)
     - none (the top takes its scan inputs out of setup)
     - -5.6 against -31 (func FF)
   * - ``scan_`` in
     - shift
     - 2500 / 0
     - BUFx2_ASAP7_75t_R
     - 5000 - 30 - 2470 = 2440 + 60
     - 2079.7 against 2500 (shift SS)
     - 2044.5 against 2440 (shift SS)
     - -3.8 against -31 (shift SS)
   * - ``scan_`` out
     - func, capture, mbist
     - 830 / 0
     - 15 fF
     - 1000 - 30 - 830 = 140, less 10 of margin
     - none (scan_en low holds every chain end low)
     - -
     - none (scan_en low holds every chain end low)
   * - ``scan_`` out
     - shift
     - 2500 / 0
     - 15 fF
     - 5000 - 30 - 2500 = 2470, less 10 of margin
     - 272.4 against 2460 (shift SS)
     - -
     - 65.7 against 0 (shift FF)

.. End of the generated tables.
