Design review
=============

The implementation plan of Riverview-TME was reviewed before design work by
reviewers who had no part in it and worked from the requirements and the
plan alone. A second review followed the fixes of the first. Each finding
below was shown with a failing case, and the plan was changed for each one
except R7, where the reason is given. Slots are numbered as in *Riverview-TME
implementation plan*, section Pipeline.

None of the tests or runs in the last column exists yet, so every one is
planned. Testbench runs are named by their ``+test=`` argument, and the
pipeline model is ``model/pipeline.m``, run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 28 18

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - R1. A write drained after an arrival's read is lost to it.
     - Post P to bin X waits in the write buffer behind arrivals. Arrival A
       reads bin X and gets the old word, then the next free cycle drains P.
       When A ranks, P is in neither the buffer nor the in-flight table, so
       A misses P or hits the receive that P replaced.
     - high
     - The arrival searches the buffer in its read cycle, and the newest
       word of each way replaces the SRAM word with that way's ECC flags
       cleared.
     - ``+test=conflicts`` with this sequence (planned). Buffer properties
       of the pipeline model (planned).
   * - R2. A post three slots ahead of a matching arrival is offered by
       nobody.
     - Post P in slot 0 reaches the banks' state in cycle 10. Arrival A in slot 3 reads
       in cycle 6, before P's way is known, and the arbiter replays only
       slots 1 and 2. A misses P, or the valid bit set after the read turns
       the stale word into a hit.
     - high
     - Each bank compares every arrival in cycle 6 with the posts of its
       in-flight table and, in cycle 7, places each hit at the way that its
       decision names. A valid bit set after the read never makes the SRAM
       word a hit.
     - ``+test=conflicts`` with a matching arrival one to seven slots after
       a post (planned). Pipeline model (planned).
   * - R3. The window replay covers only consumes, in no fixed order.
     - A flush followed by a matching arrival returns a flushed handle. A
       drop leaves the bad entry in the next slot's view, which returns an
       error again. In a full bin, a consume and an allocate of way 0 are
       followed by a post that is also given way 0.
     - high
     - The arbiter replays its last two decisions oldest first, whatever
       their kind, on the bank candidates, the flags, the free-way masks and
       the held posts. A flush in the window removes every candidate and
       frees every way.
     - ``+test=conflicts`` with each of the three sequences (planned).
       Pipeline model with flush and drop in its alphabet (planned).
   * - R4. The candidate transfer into the tournament does not close.
     - With outputs at 850 ps the bank has 120 ps after its own uncertainty,
       against about 140 ps for an RVT SDFH and its output inverter at SS.
       Seven entrants need three levels of 32-bit compares, about 950 ps.
     - high
     - Held posts win by priority as the youngest, the list enters as one
       candidate, and the five remaining candidates are compared all pairs
       at once. The port budgets were then set again under S3.
     - The arbiter's placed timing on the candidate path at SS (planned).
       Flat timing across the boundary (planned).
   * - R5. A configuration read result does not fit in 40 bits.
     - Operation 2 + status 3 + request tag 8 + data 32 bits is 45 bits.
     - medium
     - A configuration result carries operation, status and data without
       the tag, since results keep request order.
     - ``+test=config``, checking every result field of each operation
       (planned).
   * - R6. The SRAM power is counted twice.
     - The SRAM Liberty already gives about 2.8 mW per macro at 1 GHz, and
       the draft limit added 4 mW to it, charging about 6.9 mW against the
       4 mW assumed.
     - medium
     - The limit adds 1.2 mW per macro. SRAM clocks are never gated, so the
       Liberty share holds, and each bump's feed points are spread over its
       pad.
     - The IR check at each level (planned).
   * - R7. The cell ceilings allow three times the plan.
     - Ceilings of twice the estimate, with the size check's factor of 1.5,
       allow a bank of 60,000 cells.
     - medium
     - No change. Synthesis settings alone move the count by half, so the
       ceilings stay at twice the estimate. The size is held by counting
       cells at the first synthesis and setting ``WAYS`` from that count,
       and every level's count is reported against its estimate.
     - First synthesis of each level, counts against the estimates
       (planned).
   * - R8. Twenty-four scan chains per bank are too few.
     - The bank has about 4,500 flops, so 24 chains of 200 leave no
       headroom, and at ``WAYS`` = 5 not even enough.
     - medium
     - The counts were set from the first synthesis with 15% headroom:
       30 chains per bank for 5,136 flops, 16 in the arbiter and 9 in the
       top (C = 145).
     - Generic synthesis flop counts of each level (done); chain report at
       each level (planned).
   * - R9. The bank's far half cannot hold the SRAMs and their channels.
     - Four 16.72-um SRAMs take 66.9 um of a 70-um half, leaving 1.6 um per
       channel where each pair's collars, decoders and compares need about
       12 um. Hold buffers for the SRAMs were not counted.
     - medium
     - The SRAM pairs take the east 91 um with 12-um channels, and the
       shared logic the west 49 um and the strip under the SRAMs. SRAM hold
       is met mainly by clocking the SRAMs slightly early, and the remaining
       hold buffers are counted.
     - The bank's first placement, with its picture and congestion map
       (planned).
   * - R10. Age order fails after 2^32 posts.
     - R1 stamped 0 and R2 stamped 3,000,000,000 both match an arrival at
       ``now`` = 2^32 + 10^9. R2 has the larger age and wins, although R1
       was posted first.
     - medium
     - The limit is stated at 2^31. Banks and the list flag a live hit aged
       2^31 or more, the result carries the aged status with its normal hit,
       and ``AGED`` counts such results. Re-stamping was rejected because it
       loses the order among old entries.
     - ``+test=aged``, with stamps moved near the limit through ``STAMP``
       (planned).
   * - R11. A core reset just after MBIST done can read as a pass.
     - Done rises in cycle D and reaches the ``tck`` side about 20 cycles
       later. A reset at D+5 clears done and the fail flags by D+10, so the
       capture sees done with every flag clear.
     - medium
     - A core reset sets every fail flag of the top's register and clears
       done, so a cut-short done reads as a failure.
     - ``+test=handshake``, with ``rst_n`` asserted in each cycle of the done
       handshake (planned).
   * - S1. A stale uncorrectable flag survives a flush and destroys a newly
       posted receive.
     - Bank 0, way 0 of bin b holds a live entry with a double-bit error.
       Slot k-2 is a flush, k-1 posts B to bin b, and k is an arrival that
       matches B. The bank reports way 0 uncorrectable. The replayed flush
       frees the ways, but only a drop cleared flags, and B is allocated to
       way 0. Slot k returns uncorrectable and drops B.
     - high
     - In the replay, and in the bank's cycle-7 application, a flush clears
       every uncorrectable and corrected flag, and a consume or allocate
       clears those of its own bin and way.
     - ``+test=ecc`` with this sequence, the error injected into the SRAM
       model (planned). Pipeline model with a flagged way (planned).
   * - S2. An MBIST start written during core reset is accepted and then
       lost.
     - The tester holds ``rst_n`` low, writes run over TCK and releases
       ``rst_n``. The edge detector starts at one, so no test starts, and a
       host polling done never sees it.
     - medium
     - A ready bit, synchronized to ``tck``, is added to the data register.
       Updates of run are accepted only while it is 1, the run bit is held
       at 0 while it is 0, and it is returned on capture so that the host
       can retry.
     - ``+test=handshake``, with run written during and just after
       ``rst_n`` (planned). ``+test=mbist`` (planned).
   * - S3. The cross-partition budgets use the whole period and leave
       nothing for skew between separately built clock trees.
     - 150 + 150 + 670 + 30 = 1000 ps on the candidate transfer, so 20 ps of
       skew fails flat timing on the tightest path.
     - medium
     - 40 ps is subtracted before the split. Bank and arbiter outputs are at
       830 ps output delay and the arbiter's candidate inputs at 320 ps, as
       in *Partition ports*, section Port budgets.
     - Flat timing across the boundary (planned). Each partition's timing
       against its budgets (planned).
