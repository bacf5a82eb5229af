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
setup uncertainty and a further 40 ps for skew between the separately built
clock trees of the sender and the receiver, including the 5% derate on their
uncommon clock paths, and split the remaining 930 ps as below. Each
partition's own constraints count the 30 ps of uncertainty once.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Sender
     - Wire in the top
     - Receiver
   * - broadcast and BIST control (top to bank, arbiter)
     - 610 ps in the top
     - included
     - 320 ps (input delay 650 ps)
   * - candidates (bank to arbiter)
     - 140 ps (output delay 830 ps)
     - 140 ps
     - 650 ps (input delay 320 ps)
   * - decisions (arbiter to bank)
     - 140 ps (output delay 830 ps)
     - 470 ps
     - 320 ps (input delay 650 ps)
   * - result and BIST fail (arbiter, bank to top)
     - 140 ps (output delay 830 ps)
     - 790 ps in the top, including the wire
     -

The top's budget for the broadcast, 1000 - 30 - 40 - 320 = 610 ps, runs from
its clock pin to the partition pin. Flat timing of the assembled top, with
every level's netlist and parasitics, decides.
