Testbench, coverage and mutants at the top
==========================================

``signoff run signoff/tme_top.toml --only mutants,coverage`` on the RTL with
the twelve testbench runs.

::

  PASS  coverage     3 of 3 items passed, 103 s
  FAIL  mutants      0 of 2 items passed, 516 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
          fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

The bench itself passed all twelve runs (``bench_ops_per_cycle`` 1,
latency 10 cycles, ``bench_mbist_cycles`` 2,681).

Survivors
---------

* Valid-bit row enables of bins in ``u_bank2`` and ``u_bank3`` (four
  mutants). A post takes the lowest free slot, so banks 2 and 3 hold a bin's
  ninth to sixteenth receives, and no run fills more than a few bins that
  far.
* Write-buffer forwarding in ``u_bank1`` and the ranking inside ``u_bank2``,
  for the same reason.
* An age compare bit in the tournament, where two candidates differ only in
  the low bit of their ages.
* A context bit of list slot 11 and one bit of the list's age order: no run
  uses every list slot with contexts that differ in every bit.
* A list reset term, reached only by a core reset with list posts in
  flight.
* The MBIST's last element doing a write as well: nothing checks the SRAM
  contents after a test.
* The length of the clear after reset, which the specification bounds (16
  cycles) but does not fix.
* The data register's shift held on, which a TAP driver without Exit1-DR
  and Pause-DR states does not show.
* A clock gate's test enable, which ``[[inserted]]`` now holds low so that
  sign-off sets it aside.

The shortfall stands in ``signoff/pending`` until the testbench reaches
these cases. The design was not changed for any of them.
