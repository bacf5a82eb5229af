Mutant survivors of the bank and the top
========================================

The last runs left four survivors: bank mutants 15 and 28 of the all draw
and 111 of the control draw, and top mutant 4 of the all draw. The RTL was
not changed for any of them. Each bank survivor is now caught by a new bank
testbench (``tb/tme_bank_tb.sv``) that drives one ``tme_bank`` at its own
ports. None of the four can be seen at the top's ports, so the top-level
testbench, which is the only bench that the sign-off configurations run,
was left as it was.

The survivors
-------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What it alters at the bank's ports
   * - bank 15 (all)
     - ``!fill[5][w]`` stuck at 1 in ``final_source``
     - An allocate to a way that is still live leaves the old receive in
       place for the arrival four slots later, so its hit, age and handle
       are ORed with the new post's.
   * - bank 28 (all)
     - ``bc_op[1]`` stuck at 0 in ``bc_op == BC_POST``
     - A none slot (configuration or reserved request) with ``bc_any_tag``
       low is taken for a post, so ``cand_free`` is not zero for it.
   * - bank 111 (control)
     - the reset of the ``post`` shift register removed
     - Posts in flight at a reset still give a free-way mask after it.
   * - top 4 (all)
     - bit 50 of ``forward_word`` in ``u_bank1.u_wbuf`` stuck at 1
     - Nothing (see below).

Why the top cannot see them
---------------------------

* Bank 15 acts only when a bank is told to allocate a way that is live after
  every earlier decision. The arbiter allocates only ways that are free after
  its replay of ``cand_free``, and that mask is right for every slot, so it
  never sends such a decision. The top runs of ``second-pass`` (8 seeds,
  about 1.9 million results) showed no difference at the ports.
* Bank 28 changes ``cand_free`` of none slots, and the bin and payload
  registers of the in-flight table for those slots. The table is read only
  under an allocate of its own slot, and the arbiter reads free masks only
  for bin posts, so neither reaches a result.
* Bank 111 needs a post in the shift register after a reset. The ingress
  clears ``bc_valid`` at the edge at which the bank's reset register falls,
  so the register shifts in zeros and is empty nine cycles into the reset,
  against the 64 cycles that the interface requires. A shorter reset would
  not show it either, because the arbiter drops the same slots at the same
  edge and never reads their masks.
* Top 4 forces one bit of a word forwarded from the write buffer. Every
  buffered word is a post with check bits from the top, so the forced bit
  is either already 1 or a single-bit error that the decoder corrects in the
  same cycle. The corrected entry is the original one, and the bank clears
  both flags of a forwarded word ("Riverview-TME implementation plan",
  section "Memory errors"), so ``cand_corr`` and the ``CORRECTED`` register
  do not move. The conflicts run already reads ``CORRECTED`` as zero after
  arrivals that take forwarded receives of ``u_bank1`` ways 0 and 3 with
  all-zero match fields, which have bit 50 clear, and the mutant passes it. The raw register is
  also the memory test's compare register, but the top starts a test only
  after every request has returned, so no forward meets a test read.

These points rest on reasoning and on the earlier simulations. The mutant
check's proof did not decide any of them.

The bank testbench
------------------

The bench stands in for the arbiter. It drives ``bc_`` and the decision
ports with the cycle timing given in "Partition ports", keeps the state of
every bin twice (with all decisions sent, and with those up to three slots back,
which a slot's candidates must show), and checks every candidate output of
every slot against the second. It decides as the arbiter would (consume the
oldest hit, allocate the lowest free way) unless a case forces a decision.
Fields that the bank must ignore, and the decision ports between decisions,
carry random values. It has four runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - Catches
   * - ``+test=slots``
     - bubbles, none slots with either ``bc_any_tag``, any-tag posts and
       flushes between the posts and arrivals of a bin
     - bank 28
   * - ``+test=window``
     - an arrival 1 to 10 slots behind a post to a live way, a drop or a
       consume in its bin, with the earlier receive settled or in flight
     - bank 15 (distance 4 only)
   * - ``+test=reset``
     - posts and arrivals in every slot up to a reset of 1, 2, 5 and 64
       cycles, then arrivals and posts to the same bins
     - bank 111 (1, 2 and 5 cycles)
   * - ``+test=random +seed=1``
     - 4,000 random slots over six bins and twelve keys, with drops and
       posts to live ways now and then
     - bank 28

The bench holds the bank to three rules that "Partition ports" and the
implementation plan imply but do not state:

* A slot that is neither an arrival nor a bin post gives all-zero
  ``cand_hit``, ``cand_bad``, ``cand_corr`` and ``cand_free``.
* An allocate to a live way replaces the way's receive, because a way holds
  one word.
* A bank reset of any length drops every slot in flight. The top never
  resets a bank for less than 64 cycles.

The bench injects no SRAM error and runs no memory test, so ``cand_bad``,
``cand_corr`` and ``bist_fail`` are only checked to stay zero, and it uses
few bins. On the mutated bank of ``build/signoff/tme_bank``, built by hand
with Verilator, it catches 19 of the 30 all-draw mutants and 12 of the 20
control mutants by itself. The top-level testbench covers the rest.

Failure on a mutant is shown by the runs of ``bank_extra`` below, and each
can be repeated with ``mutants/runs/NUMBER.log.cmd`` of that folder::

  window: slot 109 post to a live way, in flight, distance 4, earlier key, arrival (arrival, bin 3): expected/got hit 000/001
  window: slot 374 post to a live way, in flight, distance 4, new key, arrival (arrival, bin 13): expected/got hit 0 way/age/handle 1/1 00000001/00000003 5c68e/5fe9e
  slots: slot 156 slot kind 1 none slot (none, bin 41): expected/got free 0000/0001
  reset: slot 45 reset of 1 cycles, post before (post, bin 101): expected/got free 0000/1100

Hooking the bench into sign-off
-------------------------------

The bench runs in the mutant and coverage checks once
``signoff/tme_bank.toml`` carries this block, which was not added here::

  [[extra_bench]]
  top = "tme_bank_tb"
  files = ["model/tme_ref_pkg.sv", "tb/tme_tb_pkg.sv", "tb/tme_bank_tb.sv"]
  plusargs = ["+test=slots", "+test=window", "+test=reset", "+test=random +seed=1"]

The ``bank_extra`` run used a configuration in the build folder that
includes ``signoff/tme_bank.toml`` and adds the block. The mutant check
counts an extra bench for the figures but not at a release, where only the
top-level testbench binds, so the release figure of the bank stays at 28 of
30 and 19 of 20.

Runs
----

Every run is ``signoff run ... --only lock,design,bench,mutants -j 3`` on the
RTL and testbench of this record. The before figures are those of the last
whole runs, on the same RTL and top-level testbench.

.. list-table::
   :header-rows: 1

   * - Level
     - Before (all, control)
     - After (all, control)
     - Run folders
   * - ``tme_bank``
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20 (top-level testbench alone); 30 of 30, 20 of 20
       with the bank testbench
     - ``build/signoff/tme_bank``; ``build/mut_dev/bank``,
       ``build/mut_dev/bank_extra``
   * - ``tme_top``
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (survivors 4 and 104)
     - ``build/signoff/tme_top``; ``build/mut_dev/top``
   * - ``tme_arbiter``
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - ``build/signoff/tme_arbiter``; ``build/mut_dev/arbiter``

The top-level testbench passed all twelve runs in each of the three runs
in ``build/mut_dev``, and its throughput run still gives ``bench_ops_per_cycle`` 1, latency 10 cycles and
``bench_mbist_cycles`` 2,681.

The bank testbench also passed its four runs on the synthesised and the
final bank netlist (flattened netlists and cell models of the gate
simulation in ``build/signoff/tme_bank``), from three random starts and
from all ones, 32 runs in all. These were built by hand with Verilator. The
gate simulation check of sign-off has not run the bank testbench.

Open
----

* The lock check fails on every run of this record. The locked copies of
  the three limits files carry die-area goals that the project's copies do
  not have yet. That is outside this work, and no limits file was changed.
* Top control mutant 104 (the list's reset term in the arbiter's stage 5)
  still survives. It needs a one-cycle reset (``top-mutants``) and was not
  part of this work.
* Top mutant 4 remains a survivor, for the reasons above.
