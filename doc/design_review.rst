Design review
=============

The findings below were found in the implementation plan of Riverview-TME
before design work, by checking it against the requirements alone. The S
findings were found in the plan as changed for the R findings, and the C
findings in its clock contract between the levels for release 1.1. The P
findings were found in the plan's area and power recovery for release 1.2,
and the E findings in its timing of ``scan_en`` in shift.
Each finding was shown with a failing case, and the plan was changed for each one except
R7, where the reason is given. Slots are numbered as in *Riverview-TME
implementation plan*, section Pipeline.

The last column names the test or run that now covers each finding, with its
outcome and the run that recorded it. Testbench runs are named by their
``+test=`` argument and belong to the top-level testbench. Their outcome is
that of the bench check in the top's ``fourth-pass`` sign-off run, where all
twelve runs passed on the RTL and on the synthesized and final netlists
(from three random starts and from all ones). The pipeline model is
``model/pipeline.m``, run by ``make model``, and its runs and mutants are
recorded in *Matching protocol models*, sections Runs and Mutants.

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
     - ``+test=conflicts`` passes (``fourth-pass``). It holds a post in the
       write buffer while 6 to 11 arrivals read its bin, and posts in the
       buffers of later banks. ``+test=model_cases`` passes with the case of
       a write drained after the read and ``forward_from_write_buffer``, and
       its buffer reaches 8 writes (``fourth-pass``). The pipeline model
       passes, and mutant ``pipeline-no-forward`` fails as it must.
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
     - ``+test=conflicts`` passes with a matching arrival one to seven
       operations after a post, with and without an older settled receive
       (``fourth-pass``). ``+test=model_cases`` passes with
       ``in_flight_three_ahead`` and ``free_way_three_ahead``
       (``fourth-pass``). The pipeline model passes, and mutant
       ``pipeline-table-misses-k3`` fails.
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
     - ``+test=conflicts`` passes with a flush or seed write one or two
       operations ahead of a full bin, a drop one or two ahead, and a consume
       followed by an allocate of the same way (``fourth-pass``).
       ``+test=model_cases`` passes with ``replay_oldest_first`` and
       ``replay_both_decisions`` (``fourth-pass``). The pipeline model, with
       flush and drop, passes, and mutant ``pipeline-replay-order`` fails.
   * - R4. The candidate transfer into the tournament does not close.
     - With outputs at 850 ps the bank has 120 ps after its own uncertainty,
       against about 140 ps for an RVT SDFH and its output inverter at SS.
       Seven entrants need three levels of 32-bit compares, about 950 ps.
     - high
     - Held posts win by priority as the youngest, the list enters as one
       candidate, and the five remaining candidates are compared all pairs
       at once. The port budgets were then set again under S3.
     - The arbiter missed by 38.3 ps on the candidate path after placement
       (``trial-placement``) and closed at +2.2 ps after global routing
       (``arbiter-closure``). Its sign-off passes in every mode and corner
       with +6.0 ps of setup slack (``second-pass``). In flat timing the
       candidate crossing has +104.6 ps of setup slack at SS and +79.1 ps of
       hold slack at FF (``fourth-pass``).
   * - R5. A configuration read result does not fit in 40 bits.
     - Operation 2 + status 3 + request tag 8 + data 32 bits is 45 bits.
     - medium
     - A configuration result carries operation, status and data without
       the tag, since results keep request order.
     - ``+test=config`` passes (``fourth-pass``). It reads every address at
       reset and after writes, and every result is compared in all 40 bits
       with the reference model.
   * - R6. The SRAM power is counted twice.
     - The SRAM Liberty already gives about 2.8 mW per macro at 1 GHz, and
       the draft limit added 4 mW to it, charging about 6.9 mW against the
       4 mW assumed.
     - medium
     - The limit adds 1.2 mW per macro. SRAM clocks are never gated, so the
       Liberty share holds, and each bump's feed points are spread over its
       pad.
     - The IR check passes at the bank (0.43%) and the arbiter (0.18%)
       against 1%, and at the top (1.56% on VDD, 1.42% on VSS) against its
       2% share. The top and its worst partition drop 1.89% against 3%.
       Power on ``+test=workload`` at TT is 26.9 mW for the bank, 4.3 mW for
       the arbiter and 121.7 mW for the top (all ``closure``).
   * - R7. The cell ceilings allow three times the plan.
     - Ceilings of twice the estimate, with the size check's factor of 1.5,
       allow a bank of 60,000 cells.
     - medium
     - No change. Synthesis settings alone move the count by half, so the
       ceilings stay at twice the estimate. The size is held by counting
       cells at the first synthesis and setting ``WAYS`` from that count,
       and every level's count is reported against its estimate.
     - After the first placement, less repair buffers, the bank had 22,600
       cells, the arbiter 17,947 and the top 2,567, against 20,000, 19,000
       and 12,000, and 110,914 in all against 111,000
       (``trial-placement``). ``WAYS`` stayed at 4. Closure then took the
       placed counts to 4 x 35,208 + 33,828 + 7,746, of which about 26,000
       are hold buffers (``buffers``).
   * - R8. Twenty-four scan chains per bank are too few.
     - The bank has about 4,500 flops, so 24 chains of 200 leave no
       headroom, and at ``WAYS`` = 5 not even enough.
     - medium
     - The counts were set from the first synthesis with 15% headroom:
       30 chains per bank for 5,136 flops, 16 in the arbiter and 9 in the
       top (C = 145).
     - The chain reports give 30 chains of 171 or 172 flops in the bank and
       16 of 165 or 166 in the arbiter (``second-pass``), and 145 chains of
       26 to 173 flops, 24,595 in all, at the top (``fourth-pass``). The
       shift simulation passes at every level.
   * - R9. The bank's far half cannot hold the SRAMs and their channels.
     - Four 16.72-um SRAMs take 66.9 um of a 70-um half, leaving 1.6 um per
       channel where each pair's collars, decoders and compares need about
       12 um. Hold buffers for the SRAMs were not counted.
     - medium
     - The SRAM pairs take the east 91 um with 12-um channels, and the
       shared logic the west 49 um and the strip under the SRAMs. SRAM hold
       is met mainly by clocking the SRAMs slightly early, and the remaining
       hold buffers are counted.
     - The bank's first placement has its picture, 53.8% utilization and no
       overflow in a global route probe (``trial-placement``). No congestion
       map was kept. The bank routed with no violation and passed sign-off
       (``second-pass``), and its SRAM paths keep 354.7 ps of setup slack at
       SS (``fourth-pass``, ``make measure``).
   * - R10. Age order fails after 2^32 posts.
     - R1 stamped 0 and R2 stamped 3,000,000,000 both match an arrival at
       ``now`` = 2^32 + 10^9. R2 has the larger age and wins, although R1
       was posted first.
     - medium
     - The limit is stated at 2^31. Banks and the list flag a live hit aged
       2^31 or more, the result carries the aged status with its normal hit,
       and ``AGED`` counts such results. Re-stamping was rejected because it
       loses the order among old entries.
     - ``+test=aged`` passes (``fourth-pass``). It moves stamps through
       ``STAMP`` to ages of 2^31 - 1 and 2^31, for receives in flight,
       settled and in the list, across the wrap, and reads back ``AGED``.
   * - R11. A core reset just after MBIST done can read as a pass.
     - Done rises in cycle D and reaches the ``tck`` side about 20 cycles
       later. A reset at D+5 clears done and the fail flags by D+10, so the
       capture sees done with every flag clear.
     - medium
     - A core reset sets every fail flag of the top's register and clears
       done, so a cut-short done reads as a failure.
     - ``+test=handshake`` passes (``fourth-pass``). It places a core reset
       every 6 cycles from 90 cycles before done to 30 after, with a stuck
       SRAM bit so that no pass can be real, and every capture that read
       done read the failure flags of the reset. The reset is not placed in
       every cycle of the handshake.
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
     - ``+test=conflicts`` passes with this sequence and a double error
       injected into the SRAM model, and ``+test=ecc`` passes
       (``fourth-pass``). ``+test=model_cases`` passes with the two retimed
       cases that read the flipped word (``fourth-pass``). The model's own
       ``flush_clears_flags`` and ``consume_clears_flags`` pass without
       reaching the flags, as *Matching protocol models*, section Case
       format, explains. The pipeline model with a flagged way passes, and
       mutants ``pipeline-flush-keeps-flags`` and
       ``pipeline-consume-keeps-flags`` fail.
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
     - ``+test=handshake`` passes (``fourth-pass``). It writes run twice
       during a core reset and reads it back after release, resets the core
       0 to 6, 8, 12 and 20 cycles after the run update, and resets the test
       logic within three ``tck`` cycles of it. ``+test=mbist`` passes with
       2,681 cycles from start to done against 3,000 (``fourth-pass``).
   * - S3. The cross-partition budgets use the whole period and leave
       nothing for skew between separately built clock trees.
     - 150 + 150 + 670 + 30 = 1000 ps on the candidate transfer, so 20 ps of
       skew fails flat timing on the tightest path.
     - medium
     - 40 ps is subtracted before the split. Bank and arbiter outputs are at
       830 ps output delay and the arbiter's candidate inputs at 320 ps, as
       in *Partition ports*, section Port budgets.
     - Flat timing of ``release-1.1b`` passes in every mode and corner
       (setup +3.2 ps at SS, hold +5.0 ps at FF, +7.4 ps at SS in shift
       and capture). The allowance is now held pair by pair (C1 to C5), and
       the budget check passes every group, mode and corner, with every
       output within its share less 10 ps. Closed.
   * - C1. The allowance was held per level against one reference, while
       transfers run between two partitions.
     - At ``closure-3`` ``u_bank1`` sits 17.6 ps before the top and the
       arbiter 10.0 ps after it at SS, 35.7 ps apart by flat timing's
       means, so each level within 20 ps of the reference still lets two
       partitions that use their shares fully miss flat timing.
     - high
     - The allowance is held pair by pair, sender against receiver, in
       every mode and corner, from the flat sessions' late means, with the
       receiver's uncharged spread and the common-path credit (plan,
       section Budgets).
     - The clock levels check on ``release-1.1b`` passes all 160 pair and
       envelope checks: a bank to the arbiter comes to 16.5 ps at most
       against 40, and the widest pair is the top to ``u_bank1`` at 43.3 of
       60 ps. In ``release-1.1`` ``u_bank2`` to the arbiter came to 40.4 ps
       from one extra delay step in front of the south banks' clk pins,
       which the change stage now takes back. Its bad input, the arbiter's
       credit to ``u_bank1`` cut by 100 ps, fails that pair alone. Closed.
   * - C2. A source latency at the partitions' clk pins would count the top
       branch's derate twice on port paths.
     - The outputs' 29.3 to 31.4 ps lateness was read as clock. Adding the
       top's branch as source latency would charge it in every own run on
       top of flat timing's launch.
     - high
     - No source latency. The lateness was traced line by line: the timer
       takes a reference register at its late arrival on setup paths, the
       output paths are 7 to 11 ps faster in flat timing than in the own
       runs, and the whole lateness was the budget check counting from the
       midway mean (run ``budget-contract``). The check now counts from the
       late and early means, and outputs keep 10 ps of their share.
     - Budget check on ``release-1.1b`` (and ``release-1.1``, with the same
       partitions): every output group keeps at least 20 ps of its share in
       flat timing (``u_bank1``'s candidates use 120.0 of 130 ps), against
       7.3 ps in ``closure-3``. Closed.
   * - C3. A source latency in a partition SDC would enter the Liberty views
       and insertion files.
     - With a source latency S every clock-to-output arc and the insertion
       file grow by S, so the top would balance its registers about 300 ps
       after the partitions' real ones and pad every partition input at
       FF.
     - high
     - No source latency (C2). The views are written as before. The top's
       own views had clk clock tree paths that stopped at a partition pin
       (minimum 205.7 against maximum 324.5 ps rise at SS in
       ``closure-3``, 383.5 against 335.6 ps in ``closure``), and are now
       written from the whole latency.
     - No partition SDC carries a source latency (``release-1.1b``). The
       top's slow view gives ``clk`` 403.2 to 531.9 ps (rise) around its
       461.3 ps mean register arrival (``release-1.1b``; run ``top-views``
       for the trace). Closed.
   * - C4. One bank SDC cannot carry four placements within 5 ps.
     - The four banks' late register arrivals span 12.2 ps at SS and
       15.3 ps at FF, and the top's pin balance moves in 25 ps buffers.
     - high
     - The clock levels check holds each bank placement as its own pair
       with the arbiter and the top, and the four banks' late and early
       means within a 20 ps envelope, which the allowances include.
     - ``release-1.1b``: the four banks' late means lie within 12.3 ps at
       SS and 14.0 ps at FF, early means within 13.7 and 10.2 ps, inside the
       envelope. In ``release-1.1`` the tree stage had taken the south banks
       one 25 ps step too far (36.2 ps at SS); the change stage now takes
       such a step back on the extraction. The 25 ps step stays wider than
       the envelope, so the correction rests on the change stage. Closed.
   * - C5. Positive minimum input delays would break the sign-off
       command's port rule.
     - Minimum delays taken from the earliest arrivals at FF would be 11.6
       to 41.3 ps, which the command fails, and for most inputs the sender
       is the top, whose run never holds them.
     - medium
     - Minimum delays stay 0 except where the top's signal comes before the
       receiver: the arbiter's scan inputs (21.0 ps before) take -31 ps and
       its reset (10.4 ps) -21 ps. Flat timing and the budget check hold
       the top's minima.
     - ``release-1.1b``: the arbiter's scan inputs and reset arrive after
       their minimum delays (the earliest scan input 5.6 ps before the
       early mean at FF, against -31 ps; ``rst_n`` 8.5 ps after it, against
       -21 ps), and the arbiter signs off with +11.2 ps of hold. The south
       banks' scan inputs, 1.8 ps early in ``release-1.1``, now arrive 9.3
       ps after their early mean at FF at the least. Closed.
   * - C6. The top's own run and flat timing count the top's inputs from
       different registers.
     - Found in ``eco-trial``: flat timing picks the reference register
       among every level's registers, 16.1 ps earlier than the top's own
       at SS with the banks ahead of the top, so ``trst_n``, held by 7.3 ps
       in the top's run, missed flat hold by 8.9 ps.
     - high
     - The change stage measures the flat design's mean from the
       partitions' clk pins, their own mean insertion and register count,
       and repairs every input of the top for hold from that much earlier.
     - ``hold-trial`` and ``release-1.1b``: the stage measured 11.3 ps and
       flat hold at SS in shift and capture passes with +7.4 ps
       (``tap_capture``). The measured offset is a midway figure and lies
       under the early one; the second round's 10 ps margin covers the
       rest. Closed.
   * - P1. Tapping the top's registers early breaks the partition to top
       allowance.
     - A draft tapped the top's registers where the feed reaches the
       partitions, for a 380 ps goal. The feed ends at the partitions' pins
       (212.5 to 312.9 ps) and their trees add 164 to 227 ps, so the top
       would come 65 ps before ``u_bank1``, against the 40 ps allowance, and
       the ``bc_`` minimum delays would go negative.
     - high
     - The top's registers keep the partitions' mean. Their delay goes on
       one chain ahead of each tree that the tree builder makes for them,
       instead of balance buffers on 770 leaf nets, and the north branches
       stay. The clock goal is the flat late mean at SS in func, no later
       than 494.6 ps.
     - Clock levels check and flat timing. ``trial-1.2``: one chain, 113
       balance buffers at the top, flat late mean 502.9 ps, banks 20.3 ps
       apart against the 20 ps envelope. ``release-1.2``: a chain per tree
       (6 and 9 cells), 39 balance buffers, the clock levels check passes
       every pair (banks within 13.1 ps, top to ``u_bank3`` 36.5 of 60 ps)
       and flat timing passes; the flat late mean is 510.6 ps, 16.0 ps
       later than the goal, after a repeater was added at each partition
       branch's end. ``release-1.2c``: a branch repeater every 100 um
       instead of 60 (19 in all, 27 before), chains of 4 and 6 cells, 46
       balance buffers; the flat late mean is 485.4 ps, the clock levels
       check passes every pair (banks within 9.4 ps, top to a partition
       34.3 of 60 ps) and flat timing passes. Closed.
   * - P2. Hold margins set from each level's own gap expose flat hold.
     - With a margin near zero, the top's run stops near 11.3 ps and flat
       hold on ``tap_capture`` falls to about -3.3 ps, as in ``eco-trial``
       (own +7.3 ps, flat -8.9 ps on ``trst_n``).
     - high
     - Margins change only on paths between a level's own registers and
       SRAMs (5 ps). Paths that cross a level's edge keep 15 ps, the change
       stage keeps its 10 ps at the top, and the flat loss at the
       partitions' inputs goes into their minimum input delays.
     - Flat hold at SS in shift and capture and at FF, and the budget
       check's minimum columns. ``trial-1.2``: flat hold +7.0 ps at SS; at
       FF only the bank's own -4.7 ps miss; ``u_bank3``'s scan input 2.6
       ps before its minimum delay at FF. The banks' scan inputs now take
       -13 ps. ``release-1.2``: flat hold +2.1 ps at FF and +10.8
       ps at SS in shift and capture; the budget check passes every
       minimum column, ``u_bank3``'s scan inputs 4.6 ps after its early
       mean at FF. ``release-1.2c``: flat hold +2.1 ps at FF and +15.3 ps
       at SS in shift and capture, but the budget check finds the
       arbiter's ``bc_`` inputs 2.1 ps before their minimum delay of 0 at
       FF (9.3 ps after it in ``release-1.2``); they take -13 ps since.
       ``scan-branch``: ``bc_valid`` 26.2 ps before the arbiter's early
       mean at FF, 13.2 ps early. ``port-leaves``: flat hold +2.1 ps at FF
       and +15.3 ps at SS in shift and capture, and the budget check
       passes every minimum column, ``bc_valid`` 2.3 ps before the
       arbiter's early mean at FF (its launching register's leaf net was
       delayed for port register skew). Closed.
   * - P3. One delay cell sized at SS cannot hold a cross-leaf link at FF.
     - The kit's largest delay cell gives 67.1 ps at SS and 33.8 ps at FF,
       while clock cells scale by 0.63. The bank's worst link needed 66.7
       ps before repair, about 45 ps at FF. Delay cells added at stitching
       also fell outside the buffer count's stage prefixes.
     - medium
     - Chains visit their leaf nets from the latest arrival to the earliest,
       so a link between leaves is rarely launched early. Where one still
       misses, its delay cell is grown one size at a time on the slack of
       both loaded corners, and a second is allowed. The cells are named
       ``scan_delay_`` and counted as hold cells.
     - Hold at FF in shift at every level and the buffer count.
       ``trial-1.2``: 79 delay cells in the bank and 33 in the arbiter, no
       link left short; the bank's one shift hold miss (-4.7 ps) came from
       a clock driver copy after repair. ``release-1.2``: 72 delay cells in
       the bank, 22 in the arbiter and 22 at the top; hold at sign-off
       +2.1, +2.4 and +10.3 ps at every mode and corner, shift at FF
       included. Closed.
   * - P4. The power goal took 45 mW of SRAM where the figure holds 64 mW.
     - The bank's limits add 1.2 mW to each SRAM's 2.8 mW, so 122.3 mW is
       4 x 27.0 + 4.3 + 10.0 mW with 64 mW of SRAM and only 58.3 mW of
       logic. A 110 mW goal asked for a 21% cut of the logic.
     - medium
     - The goal is per level on the logic (the level's power less 4 mW per
       SRAM), at least 10% lower, from each level's own breakdown on the
       same bench, mode and corner (``scripts/power_groups.py``).
     - Sign-off power of every level. ``trial-1.2``: bank 10.98 to 9.99 mW
       (9.2% lower), arbiter 4.33 to 4.21 mW (2.8%), top 10.03 to 7.07 mW
       (29.5%). ``release-1.2``: bank 9.41 mW (14.2% lower), arbiter 4.03
       mW (7.0%), top 6.68 mW (33.4%). ``release-1.2c``: bank 9.41 mW,
       arbiter 4.01 mW (7.3%), top 6.48 mW (35.4%). The arbiter's goal stays open
       after three attempts: the hold and tree recovery (``trial-1.2``), the
       default ABC script outside the candidate paths with the leakage
       stage (``release-1.2``), and ``BUFx4`` leaf buffers (3.88 mW
       estimated), whose tree missed the arbiter's setup in
       ``release-1.2b``.
   * - P5. The cell baseline matched no sum of the records.
     - 4 x 34,784 + 33,700 + 7,691 = 180,527, not 176,175.
     - medium
     - The baseline is 180,527, and about 4,700 cells must come from the
       arbiter's growth and the top's balance buffers.
     - Placed cells per level. ``trial-1.2``: bank 29,852, arbiter
       31,868, top 6,163, 157,439 in all. ``release-1.2``: bank 29,919,
       arbiter 26,986, top 6,152, 152,814 in all. Closed.
   * - E1. The top's wire from a partition's ``scan_out`` left out the
       partition to top allowance.
     - With 2350 ps on ``scan_out``, a partition's output may arrive
       5000 - 30 - 2350 = 2620 ps after its own mean, which may sit 40 ps
       after the top's. With 350 ps of wire it reaches the top's port at
       3010 ps against 2970 ps.
     - low
     - ``scan_out`` keeps half the cycle, as sign-off asks of a partition,
       so the top's wire from it is 2500 - 40 - 2000 = 460 ps. The path
       from ``scan_en`` to ``scan_out`` counts both ends from the top's
       clock and needs no allowance. The top budgets it, and the
       partitions leave its setup out.
     - The budget check's ``scan_`` out rows in shift, flat timing in
       shift and the top's sign-off in shift. ``release-1.2d`` missed it
       with 2200 ps on ``scan_out`` (sign-off's limit is 2500 ps, and the
       arbiter's path inside took 321 ps), so the split was replaced.
   * - E2. The partitions' shift budgets gave the top 500 ps of wire and
       charged no allowance.
     - A scan input that uses 500 ps arrives at 2500 ps in the top's frame
       and at 2560 ps after a partition mean 60 ps earlier, which leaves
       2410 ps of the 2470 ps inside.
     - low
     - The top has 440 ps to an input and 460 ps from an output, as the
       budget check already holds them (*Partition ports*, section Port
       budgets).
     - The budget check's shift rows on every run.
   * - E3. The minimum delay of 0 on ``scan_en`` at the partition pins has
       no measurement behind it.
     - If ``scan_en`` reaches the arbiter as early as its scan inputs do
       (21.0 ps before its early mean), an SE pin repaired to the 15 ps
       port margin against 0 keeps 15 - 21 = -6 ps of hold at FF in flat
       timing, at the turn from shift to capture.
     - medium
     - The budget check measures ``scan_en`` as a pin group of its own, and
       its minimum delay follows the measured lead plus 10 ps, as for the
       other inputs that the top drives early.
     - The budget check's ``scan_en`` rows and flat hold in shift, from
       ``release-1.2d`` on. ``port-leaves``: ``scan_en`` reaches a
       partition pin 51.8 ps after that partition's early mean at the
       earliest (``u_bank3``, FF), and flat hold in shift is +2.1 ps at
       FF, so the minimum of 0 holds; its latest, 2,280.5 ps after
       ``u_bank0``'s late mean at SS, is inside the pin's 2,500 ps.
