Riverview-TME implementation plan
=================================

Riverview-TME matches MPI message arrivals against posted receives for one
800 Gb/s port, at one request per 1.0 GHz cycle. It is built in ASAP7 as a
top level, ``tme_top``, that holds four copies of the bin bank ``tme_bank``
and one match arbiter ``tme_arbiter``. Each of the three is hardened as its
own partition. What is seen at the ports and in the registers is specified in
*Riverview-TME interface*, and the signals between the partitions in
*Partition ports*. This note is the specification of everything below them.

Sizes below are the plan's estimates unless a run is named. The first
synthesis and placement of every level (run ``trial-placement`` in
*Runs*) measured the counts that set ``WAYS`` and the scan chains.

Design
------

===============  ==============  ==============================================  ===========
Level            Instances       Contents                                        Cells
                                                                                 (estimate)
===============  ==============  ==============================================  ===========
``tme_top``      one             input register, decode, bin hash, stamp         12,000
                                 counter, check-bit encoder, broadcast
                                 register, configuration registers and event
                                 counters, result assembly, MBIST controller,
                                 BIST data register
``tme_bank``     ``u_bank0`` to  ``WAYS`` SRAMs behind their collars, valid      20,000 each
                 ``u_bank3``     bits, ECC decoders, compares, in-flight table,
                                 write buffer, ranking, candidate register
``tme_arbiter``  ``u_arbiter``   16-entry any-tag list in flops, window replay,  19,000
                                 held posts, tournament, decision and result
                                 registers
===============  ==============  ==============================================  ===========

The placed design is about 12,000 + 4 x 20,000 + 19,000 = 111,000 cells
around sixteen ``fakeram_256x128`` SRAMs, and the unique logic is about
51,000 cells.

``WAYS`` is 4, and the accepted range is 3 to 6. Each bank has one SRAM per
way, and word b of that SRAM holds the way's slot of bin b. There are 256
bins, so one way holds 256 x 4 = 1,024 receives across the banks, and the
engine holds 1,024 x ``WAYS`` = 4,096 bin receives plus 16 in the list. The
first synthesis gives the bank's cells per way, and ``WAYS`` is set from that
count so that the design stays near 111,000 placed cells. A change of
``WAYS`` redoes the bank outline and the scan chain counts below.

We keep ``WAYS`` at 4. The trial placement counted these cells (taps
excluded):

===============  ========  ============  =========================
Level            Placed    Of which      Placed less buffers
                           buffers       (estimate in brackets)
===============  ========  ============  =========================
``tme_bank``     28,039    5,439         22,600 (20,000)
``tme_arbiter``  24,491    6,544         17,947 (19,000)
``tme_top``      4,863     2,296         2,567 (12,000)
all levels       141,510   30,596        110,914 (111,000)
===============  ========  ============  =========================

The logic that the function needs comes to 110,914 cells at ``WAYS`` = 4,
which is the 111,000 of the estimate. The repair buffers of a first
placement add 30,596, about a fifth, and are a closure target rather than a
property of the function. ``WAYS`` = 3 would bring the placed total to about
123,000 (a bank of about 23,500), nearer 111,000 with the buffers counted,
but would leave twelve SRAMs where the requirements call for sixteen and a
12-bit fail field in the BIST data register. The top's own logic is a fifth
of its estimate, because the estimate counted the MBIST and configuration
logic generously, and the banks carry more than theirs.

Pipeline
--------

Slots are named by the edge at which they are accepted. Slot k is accepted at
edge E(k), and its cycle n is the clock period that ends at E(k+n). A register
"in cycle n" loads at E(k+n). A slot without a request is a bubble and changes
nothing. "Slot k-2" below means the slot accepted two edges before slot k,
whether it holds a request or not.

=====  ========  ===============================================  ===================
Cycle  Level     Work                                             Loaded at the end
=====  ========  ===============================================  ===================
0      top       request arrives from the west port               input register
1      top       decode, bin hash, stamp, check bits of a post,   broadcast register
                 configuration access
2      top       broadcast wires to the four banks and the        bank and arbiter
                 arbiter                                          input registers
3      bank      bin address through the collar to every SRAM,    SRAM input latches
                 valid bits of the bin from flops, write-buffer
                 search, or one buffered write when the slot is
                 not an arrival
4      bank      SRAM read data, with buffered words in place of  raw register
                 the SRAM's
5      bank      syndrome, correction, uncorrectable and          corrected register
                 corrected flags of the live ways
6      bank      64-bit compare with the any-source wildcard for  compare register
                 every way and every in-flight post, ages
7      bank      decisions of slots k-6 to k-3 applied, three     candidate register
                 oldest live hits ranked, free-way mask
7      arbiter   list compare, two oldest live list hits          list candidates
8      arbiter   replay of slots k-2 and k-1, tournament, held    decision register
                 posts, decision
9      bank,     valid bits and write buffer take the decision,   valid bits, write
       top       result assembly                                  buffer, result
                                                                  register
10     top       ``res_valid`` and ``res_data`` at the north      sampled outside at
                 port                                             E(k+10)
=====  ========  ===============================================  ===================

The result of slot k is sampled at E(k+10), so the latency is 10 edges for
every request. The specification allows 13 cycles, and the three spare cycles
are kept for retiming. Any stage added between cycles 7 and 9 widens the
window below.

Configuration requests go to the banks and the arbiter as ``bc_op`` none,
except a flush (a ``CONTROL`` flush or a ``HASH_SEED`` write), which goes as
``bc_op`` flush. The top reads and writes
``STAMP`` and ``HASH_SEED`` in cycle 1, where they are used, and reads and
writes the event counters in cycle 9, where they count. Because every slot
passes each of those points in order, a read sees the effect of every earlier
slot and of no later one.

Requests in flight
------------------

Window
~~~~~~

Every decision is a consume, an allocate or a drop on one bank and way (or
on one list slot), or a flush of everything. The
arbiter's decision for slot j is in its decision register at E(j+8), and the
bank loads it straight into its valid bits and write buffer at E(j+9). The
bank therefore has no separate decision register. For slot k:

==================  ============================================  =======
Decisions of slots  Applied by                                    When
==================  ============================================  =======
up to k-7           the valid bits and write buffer as read       cycle 3
k-6 to k-3          the bank, from its in-flight table            cycle 7
k-2 and k-1         the arbiter, replayed on the bank candidates  cycle 8
==================  ============================================  =======

The decision of slot k-3 reaches the bank at E(k+6), in time for the
candidate register at E(k+7). Those of k-2 and k-1 come one and two cycles
too late. Each bank therefore sends its three oldest live hits, because two
decisions can remove at most two of them.

Decision rules
~~~~~~~~~~~~~~

The bank in cycle 7 and the arbiter in cycle 8 apply the same rules, one
decision at a time, oldest first, whatever the kinds. A consume, allocate or
drop acts only when its bin is the bin of slot k. A flush always acts.

.. list-table::
   :header-rows: 1

   * - Decision
     - Hits
     - Uncorrectable and corrected flags
     - Free ways
   * - consume (bank, way)
     - removes the hit at that bank and way, or the held post placed there
     - clears those of that way
     - frees that way
   * - allocate (bank, way)
     - the post becomes a hit at that way if it matches slot k
     - clears those of that way
     - takes that way
   * - drop (bank, way)
     - removes any hit at that way
     - clears those of that way
     - frees that way
   * - flush
     - removes every hit and every held post older than the flush
     - clears every flag
     - frees every way

In the bank, an allocating post's hit comes from the cycle-6 compare against
the in-flight table. In the arbiter it comes from the held posts. A flag that
survives a flush or an allocate would make a later arrival drop a good
receive, so the flag rules must be applied as strictly as the hit rules.

After the replay the arbiter decides slot k:

* An arrival with a flagged live way in any bank drops the flagged way with
  the lowest slot number ``bank x WAYS + way`` and returns uncorrectable.
* Otherwise an arrival consumes the oldest surviving hit of the four banks,
  the list and the held posts.
* A bin post allocates the free way with the lowest slot number, or returns
  bin full with no decision.
* An any-tag post takes the lowest free list slot, or returns list full.
* A flush sends a flush to every bank and clears the list.

``res_corr`` is set for an arrival when a corrected flag survives the replay
in any bank, and the top counts it once.

List and held posts
~~~~~~~~~~~~~~~~~~~

The list lives in the arbiter and is updated by the arbiter's own decisions
at E(j+8). Its compare for slot k in cycle 7 therefore already holds the
decisions up to k-2, and only slot k-1 is replayed on it. The list offers its
two oldest live hits, of which that decision can remove one, and the older
survivor enters the tournament as one candidate.

A post in slot k-1 or k-2 is not yet visible to the banks for slot k, and a
list post in slot k-1 not yet visible to the list. The arbiter keeps the
match field, any-source flag, handle and placement of each such post that was
placed, and offers them to slot k as held posts. Bin posts are matched by the
bin rule and list posts by the list rule of *Riverview-TME interface*,
section Matching. A held post is younger than every bank and list candidate,
so it wins only when no other candidate survives, and the post of k-2 wins
over that of k-1. This needs no age compare. Its age is 1 or 2, so it is
never aged.

The tournament compares the ages of its five candidates (four banks and the
list) all pairs at once, ten 32-bit compares in one level, and the larger age
wins. Inside the age limit no two live receives have the same age, so the
tree needs no tie rule. The testbench does not check the order beyond the
limit.

In-flight table
~~~~~~~~~~~~~~~

The valid bits read in cycle 3 of arrival k show the decisions of slots up to
k-7. The posts of slots k-6 to k-3 are decided after that read and before
cycle 7, and their words are in neither the SRAM nor the buffer as read. Each
bank therefore keeps a record of every slot from its input register until
the last arrival that can need it has compared against it. That is slot
j+6, in its cycle 6, so the record of slot j lives from E(j+2) to cycle j+12.

* A record holds ``bc_op``, the bin, and for a post the 117 entry bits and
  the 8 check bits. It collects its slot's decision at E(j+9).
* The table is a shift line of ten records, one for each of cycles 3 to 12.
  The check bits are needed only up to the buffer load at E(j+9).
* In cycle 6 arrival k compares its match field with the posts of slots k-6
  to k-3. In cycle 7 each of them that was allocated in this bank and
  matches becomes a hit at the way that its decision names, by the rules
  above.
* A valid bit set after the read never turns the SRAM word into a hit.

The records of cycles 10 to 12 add about 350 flops per bank to the count that
the scan plan started from.

Write buffer
~~~~~~~~~~~~

The SRAMs have one port. The port in cycle t serves slot t-3. If that slot is
an arrival the port reads the arrival's bin. Otherwise the cycle is free and
the oldest waiting write is written. Bubbles, posts, flushes and
configuration requests all leave their cycle free. The bank registers the
decision at E(j+9) and commits it at E(j+10), so an allocate of slot j enters
the buffer at E(j+10) and can be written at E(j+11) at the earliest. Its own
slot j is a post, so cycle j+3 is free, eight cycles before its write can go.

The buffer of each bank has 8 entries and never holds more than 8 writes:

1. Take a cycle t in which the buffer holds writes, and let cycle s start the
   unbroken run of such cycles that ends at t. The buffer is empty in cycle
   s-1.
2. Every write held in cycle t entered during the run, so it belongs to a
   post of a slot j with s <= j+11 <= t, that is, j from s-11 to t-11.
3. The buffer is not empty from s to t, so every free cycle from s to t-1
   writes one entry.
4. Every post of a slot from s-3 to t-11 has its free cycle j+3 between s and
   t-8, inside the run. So the run writes at least as many entries as there
   are posts in slots s-3 to t-11.
5. The writes still held in cycle t are therefore at most the posts of slots
   s-11 to s-4, which is eight slots and at most eight posts.

A slot carries at most one post and a post allocates in at most one bank, so
the bound holds for each bank separately. The buffer never overflows and no
request is ever stalled for it, but it can fill completely: eight posts to
one bank followed by arrivals only reach the bound, because their eight free
cycles come before the writes are ready and from then on no cycle is free.
A write that enters in a free cycle drains in the same cycle, which the
bound needs. The buffer has no spare entry, so any change that delays the
commit by a cycle needs a ninth entry.

An unbroken run of arrivals stops the draining altogether. The waiting
writes stay in the buffer for as long as the run lasts, and arrivals read
them there. Counting only slots without a request, a post's write reaches its
SRAM within 15 of them (up to seven before its write is ready, then at most
eight writes with its own), which is inside the 16 that the interface allows.

An arrival searches the buffer in cycle 3, the cycle of its read, for the
newest entry of each way of its bin. The search sees the buffer as it stands
in cycle 3, which matches the valid bits read in the same cycle, and the
words it finds replace the SRAM words at the raw register with those ways'
ECC flags cleared. A write that drains after the read is therefore not lost
to the arrival.

An assertion in each bank's write buffer fails on a push into a full
buffer, in every testbench run. The bench also counts each bank's waiting
writes from its SRAM model and misses above 8. Its case of eight allocates
in bank 0 followed by arrivals only fills the buffer to 8 writes, and the
run passes (``+test=model_cases``, ``release-1.1b``). The pipeline model
never reaches the bound, as *Matching protocol models*, section Findings,
explains. The proof rests on one post per free read slot and on the decision
reaching the buffer at E(j+10). A change to either must redo it.

Pipeline model
~~~~~~~~~~~~~~

The matching rules and this pipeline are model-checked with rumur
(``make model``, outside CI). ``model/pipeline.m`` follows the pipeline
cycle by cycle with its window, in-flight table, held posts, write buffer and
replay, with flush and drop in its alphabet, at two banks of three ways, one
bin and a two-entry list. Both models pass, and every mutant of their rules
fails. Their findings, their runs and what they leave out are in *Matching
protocol models*. The bench plays every counterexample as a case in
``+test=model_cases``, which passes (``release-1.1b``).

Memory errors
-------------

The top computes the 8 check bits of every post in cycle 1 and broadcasts
them on ``bc_check``, so the bank writes 125 coded bits and three zero bits
without an encoder of its own. The code and its matrix are given in
*Riverview-TME interface*, section Memory errors.

The decoder sits in cycle 5, between the raw register and the corrected
register of each way. Each syndrome bit is the exclusive OR of about 61
stored bits (491 ones in the matrix over 8 rows), a tree six XOR2 levels
deep. Matching the syndrome against the 125 columns takes two or three more
levels, and the correction one XOR, so the decoder is about ten levels in
all. It is timed with the rest of the bank, whose sign-off passes with
+3.2 ps of setup slack in every mode and corner (``release-1.1b``).

The flags are qualified in the same cycle. A way raises its corrected or
uncorrectable flag only if its valid bit was set at the read and its word
came from the SRAM, not from the buffer. The SRAM word is never rewritten
after a correction.

Age order
---------

Every candidate carries ``age = (now - stamp) mod 2^32``, where ``now`` is
the arrival's ``bc_now``, and the larger age is older. The banks compute the
ages in cycle 6 for their ways and in-flight posts, and the list in cycle 7.

The compare is right while every live receive is younger than 2^32 posts,
and the specification states the limit at 2^31, so that the aged status
appears while the order is still correct. A hit aged 2^31 or more has bit 31
of its age set. If the winner has it, the result keeps its normal hit and
handle with status aged, and the top counts it in ``AGED``. Re-stamping old
entries was rejected, because flooring their stamps loses the order among
them.

Memory built-in self-test
-------------------------

The MBIST controller in the top runs March C- on all 4 x ``WAYS`` SRAMs at
once on raw 128-bit words, one operation per cycle: 10 operations on each of
256 words, 2,560 cycles. The controller drives the ``bist_`` signals of
*Partition ports* to every bank. The bank registers them once and drives the
collar muxes in front of each SRAM, and delays ``bist_cmp`` and ``bist_xbit``
by two cycles so that they meet the read data at the raw register. A
difference there sets that SRAM's sticky flag. The path from the controller
register to the flag is four cycles long.

A test runs as follows:

1. The host reads the BIST data register until ready is 1 and then writes run
   as 1. An update while ready is 0 is ignored, and the run bit is held at 0.
2. The run bit reaches ``clk`` through a two-flop synchronizer. The
   controller starts on its rising edge. The edge detector's register is set
   to 1 by a core reset, so a run bit that is already 1 starts nothing.
3. The controller takes ``req_ready`` low and waits until the last accepted
   slot has returned its result and every write buffer is empty.
4. ``bist_en`` rises, and the banks clear their flags in the next cycle.
5. The march runs.
6. The top copies the 16 bank flags into its own fail register and sets done.
7. ``bist_en`` falls. The controller places one flush in the broadcast slot,
   with no result, and raises ``req_ready`` in the next cycle. A request
   accepted then is behind the flush in the pipeline and sees an empty
   engine by the window rules.
8. Done reaches ``tck`` through a two-flop synchronizer, and the fail flags
   are captured with it as qualified data. The host then writes run as 0,
   which clears done.

The drain in step 3 is short. The last slot's result leaves ten cycles after
its acceptance, and its write enters the buffer after nine. Every SRAM cycle
from the last slot's cycle 4 on is free, so the buffer, which never holds
more than eight writes, is empty 18 cycles after the last acceptance. The
controller allows 19 for the drain, which also covers the bank's register on
``bist_en``, and 10 after the last march operation for the four cycles that
the read takes to reach the flags.

.. table:: Start to done, in ``clk`` cycles, as planned

   =============================================================  ======
   Step                                                           Cycles
   =============================================================  ======
   run through the ``clk`` synchronizer, with the ``tck`` phase   3
   edge detection, ``req_ready`` low                              1
   drain of results and write buffers (17 needed)                 19
   March C-                                                       2,560
   last read to final flags (4 needed)                            10
   fail register and done                                         1
   done through the ``tck`` synchronizer (three ``tck`` periods)  60
   total, against 3,000                                           2,654
   =============================================================  ======

The testbench measures 2,681 cycles in ``+test=mbist`` (``release-1.1b``),
27 more than this sum. The difference has not been traced step by step, and
the test still keeps 319 cycles of margin.

The BIST data register of *Riverview-TME interface*, section Memory built-in
self-test, sits in the top on ``tck``, next to the controller. Its shift
register is 3 + 4 x ``WAYS`` = 19 bits. The ready bit comes from a ``clk``
register that a core reset clears and that is set when ``req_ready`` first
rises, through a two-flop synchronizer on ``tck``.

The bank's flags are cleared by a core reset, but the top's fail register,
which the ``tck`` side reads, is set to all ones by it. The ``tck`` side sees
done fall two or three ``tck`` cycles after the flags have become ones, so a
capture that still sees done reads a failure. A capture that samples a flag
while it changes gets either the finished test's value or a one, and both
are correct.

Clocks
------

=========  ====================  ==========  ===================================
Clock      Period                Pin         Loads
=========  ====================  ==========  ===================================
``clk``    1.0 ns, 5 ns in       south edge  every register and SRAM, and the
           shift                             ``tck`` registers in test mode
``tck``    20 ns, asynchronous   south edge  BIST data register and its
           to ``clk``                        synchronizers, in the top
=========  ====================  ==========  ===================================

.. table:: Modes

   ===========  =======  ==================  =============  ===========  =========
   Mode         ``clk``  ``tck`` registers   ``test_mode``  ``scan_en``  Levels
   ===========  =======  ==================  =============  ===========  =========
   ``func``     1 ns     on ``tck``, 20 ns   0              0            all
   ``mbist``    1 ns     on ``tck``, 20 ns   0              0            top, bank
   ``shift``    5 ns     on ``clk``          1              1, timed     all
   ``capture``  1 ns     on ``clk``          1              0            all
   ===========  =======  ==================  =============  ===========  =========

Setup uncertainty is 30 ps and hold uncertainty 8 ps. Cells and wires take a
5% derate, and the SRAM's typical-only Liberty view takes 10%, so every SRAM
figure is an estimate.

.. table:: Crossings

   ==========  ======================  ======================  ==============================
   Signal      From                    To                      Scheme
   ==========  ======================  ======================  ==============================
   run         ``tck`` data register   MBIST controller        two-flop synchronizer
                                                               (``tme_sync``), then the edge
                                                               detector
   done        MBIST controller        ``tck`` data register   two-flop synchronizer
   ready       ``clk`` ready register  ``tck`` data register   two-flop synchronizer
   fail flags  top fail register       ``tck`` shift register  qualified data, stable from
                                                               before done rises
   ``rst_n``   pin                     ``clk``                 two-flop synchronizer
   ``trst_n``  pin                     ``tck``                 two-flop synchronizer
   ==========  ======================  ======================  ==============================

The fail flags need only reach the shift register within one ``tck`` period,
because done takes at least that long to follow them. Their paths get a
datapath-only maximum delay of one ``clk`` period for that reason, and
``clk`` and ``tck`` are otherwise asynchronous groups.

With ``test_mode`` high, every ``tck`` register is clocked from ``clk``
through ``tme_clock_mux``, so every chain shifts on ``clk``. In capture the
crossings then become ordinary 1 ns paths and are timed as such.

Every load-enabled register is clocked through ``tme_clock_gate`` (the kit's
``ICGx1``), with its load enable on the enable pin and ``scan_en`` on the
test enable, so that shift reaches every flop. SRAM clocks are never gated.
Access is controlled on the SRAM's chip enable, and the ungated clock keeps
the Liberty's clock energy on every cycle, which the power limit assumes.
Registers that load in every cycle (the SRAM write data, for one) have no
gate.

Each partition builds its own clock tree from its ``clk`` pin, and its
Liberty view carries the resulting insertion delay. The top builds its tree
from the ``clk`` port at the middle of the south edge, with its registers
at the latest partition's (470.8 ps at SS in ``release-1.1b``). Each partition's
``clk`` pin has a branch of its own from a root buffer at the port,
repeated by a ``BUFx16f`` every 100 um or less so that its delay scales
over the corners as the top's cells do, with its last repeater at the
branch's end beside the pin, and delay buffers in front of the pin bring the
partition's registers (pin arrival plus the mean insertion that its views
carry) to the top's at both corners. Port registers are kept near the mean
arrival of their tree. Each branch follows a path of at most three legs
around the partitions, and the top's registers are balanced to the latest
partition where it comes after 440 ps. The tree stage estimates the top's
clock wires at M7's resistance, which on ``closure-2``'s routed top lay
within 12 ps of the extraction (run ``clock-levels``). The partitions' late
mean arrivals in flat timing land within 16.3 ps of the top's at SS
(``release-1.1b``). On trees of about 460 ps the derates part late from
early arrival by 67 to 76 ps, and the trees share only the ``clk`` port and
the root buffer. The port budgets carry this as described in section
Budgets: each partition's own run sees the spread of its own tree, the
receiving level's uncharged spread goes into the allowance, and the clock
levels check holds every pair of levels against it (runs ``clock-levels``
and ``budget-contract``). In ``release-1.1b`` that check passes in every
mode at SS and FF: the four banks' late means lie within 12.3 ps at SS,
a bank to the arbiter comes to 16.5 ps at most against 40 ps, and the
widest pair is the top to ``u_bank1`` at 43.3 of 60 ps. The tree stage
sets the delay buffers in front of the partition pins on placement
estimates. In release 1.1 they were 25 ps steps, wider than the 20 ps
envelope of the banks, and in ``release-1.1`` the tree stage gave the south
banks one step too many (banks over 36.2 ps at SS). The steps are now one
``BUFx12f`` in SLVT, 13.5 ps at SS and about 9 ps at FF, so the tree stage
itself can hold the envelope. The change stage still reads each partition's
registers against the top's on the extraction and trims: a partition that
comes after the top loses as many delay buffers next to its pin as whole
steps it is late, and one that comes before gains steps in front of them
(``partition_delay_eco``). The buffer furthest from the pin stays, because
the first buffer at a pin makes the partition about 7 ps earlier, not later.
Where every partition comes more than half a chain cell before the top's
registers, the top's register delay chains lose cells first, as many from
each chain, and the partitions are then stepped against the earlier mean.
In ``trial-1.2`` every partition came 10.2 to 17.0 ps before the top on the
extraction, and a step at each of the five left the top's flat late mean
at 502.9 ps. In the same run the north banks' branches ended 66 um from
their pins with 103 and 122 ps edges at TT, and the change stage's copy of
their last repeaters put both banks 15 to 20 ps earlier than its balance
had counted (banks 20.3 ps apart); the repeater at the branch's end removes
that leg. It made the partitions 20 to 39 ps later in ``release-1.2``, whose
extraction showed that each repeater, not the wire, made the branch's
delay: 26 ps at SS with its input beside it, 30 to 32 ps over a 54 um leg.
The repeaters now stand up to 100 um apart, the clock net repair's wire
limit, which takes the north banks from six repeaters to four.

In test mode the tck registers run on ``clk`` through the clock mux. Its
``clk`` input is fed from the port net by a buffer of its own, not from the
tree, and delay buffers on that feed bring the registers behind the mux to
the mean arrival of ``clk``'s other registers with ``test_mode`` high, since
the test modes count every port budget from that mean. On placement
estimates the tree stage left those registers 41 ps early on the
extraction in ``release-1.1``, where ``u_bist_tdr/u_trst_sync/stage1``
missed the 50 ps port register skew limit with 74.2 ps at SS. The
registers behind the mux spread over about 50 ps at SS and 30 ps at FF
among themselves, and in ``trial-1.2`` a feed balanced on their mean at SS
left the earliest 55.6 ps early at FF in capture. Both the tree stage and
the change stage (the latter on the extraction) therefore balance the feed
on the range of those registers against clk's mean at SS and FF together:
a feed buffer goes on, or the last one comes off, while that makes the
worse end at the worse corner smaller, and then a leaf net that holds the
earliest of them takes a ``BUFx8`` in front of its registers while that
helps (``test_clk_trim_``). On ``trial-1.2``'s extraction this left them
1.9 to 31.5 ps after clk's mean at SS and 30.0 to 12.2 ps before it at FF,
where the earliest had come 55.7 ps before it at FF.

The tree is built in three steps.

* Gates that drive more than 12 registers are split into copies
  (``ICGx3``) of at most 12, grouped by location, and each copy is placed
  among its registers. The copies share the enable and test enable.
* Each copy with more than four registers drives them through one
  ``BUFx6f`` at their centre, which keeps their clock edges under 60 ps.
* The tree builder gets only the root nets. Gate copies and free registers
  are its sinks, so each copy is clocked with the free registers and its
  registers follow one gate and one buffer later. Left to itself
  the tree builder puts a deep tree under every gate and clocks the gate up to
  170 ps before the registers, which takes that much from every enable path
  and made the write-data gate of the bank miss by 190 ps (run
  ``clock-tree``).
* The tree builder clusters the gate copies and SRAMs of a bank ten at a
  time within 30 um. Its default of four within 168 um built the bank's gate
  branch five buffers deep with 207 buffers, which drew 2.5 of the bank's
  11.0 mW in ``release-1.1b``, and ten within 30 um builds it four deep with
  89 at the tree stage.
* Clock nets whose registers arrive early against the level's median latency
  get delay buffers at their driver, one for every 15 ps in the partitions.
* The top delays its registers once, by a chain of ``BUFx16f`` in SLVT
  ahead of each of the two trees that the tree builder makes for them (the
  gate copies' and the free registers'), up to the target mean of the
  tree's registers or until 5% of its leaf nets would come more than 40 ps
  after the target. Its leaf nets are then trimmed in 25 ps steps, and a
  tree node takes the steps that every leaf below it needs. In
  ``release-1.1b`` the top put 770 ``BUFx8`` on its leaf nets instead, which
  drew 3.6 of its 10.0 mW.
* On the extraction, the top's change stage puts ``BUFx8`` balance
  buffers, one at a time and each measured, in front of the leaf driver of
  any port register more than 30 ps before the mean of the top's
  registers at SS, until the leaf's earliest port register is within
  30 ps (up to three). The tree stage trims leaf nets on placement
  estimates, and in ``scan-branch`` the extraction left
  ``u_mbist/req_ready`` 53.6 ps early, over the 50 ps port register skew
  limit; in ``port-leaves`` three leaf nets took one buffer each and the
  port registers lie within 34.3 ps of the mean at SS.

SRAM clock pins stay on the root net. The tree builder clusters them with the
gate copies, so they are clocked about one gate delay before the registers.
Their inputs come from nearby registers, so their 50 ps hold is met with few
buffers.

Resets
------

Both resets are synchronous, because the scan flop (SDFH) has no reset pin.
Only control state is reset: valid bits, the valid flag of every pipeline
stage and record, write-buffer and list valid bits, the stamp counter, hash
seed, event counters, MBIST state, done, and the fail register (to ones).
Data registers carry no reset. A four-state simulation shows that no control
output is unknown after reset (``XCHECK PASS`` in ``release-1.1b``).

``rst_n`` enters a two-flop synchronizer in the top. The synchronized reset
clears the top and, through one register per partition placed near that
partition's port edge, drives each partition's ``rst_n`` pin. The partition
captures it in a port register and buffers it from there. The partitions are
therefore in reset four or five cycles after the pin.

``trst_n`` enters a two-flop synchronizer on ``tck`` and clears the BIST data
register and its run bit. In test mode its synchronizer is clocked from
``clk`` like the other ``tck`` registers.

The minimum lengths are those of *Riverview-TME interface*, section Resets.
The ``rst_n`` length of 64 cycles must let ready be seen low on the ``tck``
side. The ready register is cleared by the synchronized reset directly,
within 3 cycles of the pin, and the ``tck`` synchronizer sees it within three
``tck`` periods, 60 cycles, so 63 of the 64 cycles are used. Ready must not
be cleared through the partition reset pipeline, which would add two cycles
and overrun the 64. The ``trst_n`` length of 4 ``tck`` cycles covers its
synchronizer with one cycle to spare.

Scan
----

Every flop is an ASAP7 SDFH scan flop. Scan is inserted after synthesis by
our own OpenDB script, which replaces each flop with its SDFH equivalent,
because the kit's scan replacement fails on ASAP7. Chains never leave one
partition instance or the top and hold at most 200 flops each, with lengths
as even as the count allows. They are first stitched after placement in
placement order, which gives each chain its ports and domain, and are
rebuilt on the clock tree at the tree stage, before any timing repair:

* A chain link has no logic, so its hold margin is the clock skew between
  its two flops. In ``release-1.1b`` most links joined flops on different
  leaf nets and 3,102 of the bank's hold buffers fed only scan inputs.
* The flops of a domain are cut into as many regions as it has chains, by
  halving along the wider side, with whole leaf nets kept together, so at
  most one leaf net is split per cut.
* In each chain the leaf nets follow one another from the latest clock
  arrival to the earliest, so that a link between two leaves is never
  launched earlier than it is captured. Inside a leaf net the flops follow
  their nearest neighbours.
* The first and last flops are port registers, so each chain starts and ends
  on the leaf nearest its ports among those within 10 ps of the domain's
  mean arrival at both corners.
* A link between two leaves that still misses the hold margin takes the
  kit's delay cells (``HB1xp67`` to ``HB4xp67``), grown one size at a time
  on the slack of both corners and at most two in a row, because the
  largest loses half its delay from SS to FF while the tree loses a third.
  These are named ``scan_delay_`` and count as hold cells.

.. table:: Chains

   ===============  ======  =================  ==================  ===============
   Level            Chains  ``scan_in`` and    Flops, first        Flops held with
                    a copy  ``scan_out`` bits  synthesis           15% headroom
   ===============  ======  =================  ==================  ===============
   ``tme_bank``     30      30i to 30i+29      5,136               5,217
                            for ``u_bank<i>``
   ``tme_arbiter``  16      120 to 135         2,604               2,782
   ``tme_top``      9       136 to 144         1,409               1,565
   ===============  ======  =================  ==================  ===============

C = 4 x 30 + 16 + 9 = 145. The plan had 28 chains in a bank and 8 in the top
(C = 136). The first synthesis counted more flops than the estimates (the
bank's in-flight table and port registers, the top's five broadcast copies),
so the counts were set again as the smallest number of chains that keeps 15%
headroom under 200 flops. The flop counts come from the generic synthesis of
each level's RTL. The chain reports of the built levels give 171 or 172
flops a chain in the bank, 165 or 166 in the arbiter and 26 to 173 at the
top, where chain 142 holds only the 26 ``tck`` registers (``release-1.1b``).

The chains shift at 200 MHz on ``clk``. The SRAMs are not on any chain, and
ATPG treats their read data as unknown in capture. The path from the SRAM
through the collar to the raw register is covered by the MBIST, which reads
through it.

``scan_en`` reaches every SE pin, every clock gate's test enable and every
SRAM enable through a buffer tree that the flow builds for slew and fanout.
At the top the port drives two buffers: one for the top's own SE pins and
one for the partitions' ``scan_en`` pins, whose path on through each chain
end gate to ``scan_out`` has 970 ps. It is timed in shift as an input, with
the 2 ns port budget and a minimum of 0, at SS and FF. Hold on its paths is repaired with the other hold
paths. Its settling time at the SE pins is measured on every run and given
to the test team (*Riverview-TME test access*, section Scan).

Hold repair
-----------

Hold is repaired at the tree stage, at global route and in the change stage,
each time in functional operation with ``scan_en`` free and again with
``test_mode`` high. The 8 ps hold uncertainty of the constraints stays in
every run, and the flow adds a margin on top of it:

* Paths that cross a level's edge (its ports, and at the top the partitions'
  pins) keep 15 ps, because flat timing reads them differently from the
  level's own run. They are repaired first, in two passes with the level's
  own registers and SRAMs excluded as start points and then as end points.
* Paths between a level's own registers and SRAMs, chain links among them,
  take 5 ps. On these paths global route's estimate of hold lay at most
  3.3 ps (arbiter) and 4.2 ps (bank) above sign-off's for the endpoints that
  repair had left near the margin, and the change stage repairs what is left
  on the extraction (*Trial of the area and power recovery*, section Hold
  margins).
* The change stage repairs on the extraction with no margin, in two rounds
  at every level so that the second sees the first's routing (the top keeps
  10 ps in its second round).

Repair may use the kit's delay cells (``HB1xp67`` to ``HB4xp67`` in RVT),
which the flow's list of weak cells bars elsewhere. The SRAM inputs need up
to 90 ps at FF for their 50 ps hold with the typical view's derate, and on
``release-1.1b``'s stitched bank the hold cells at global route fell from
2,117 with buffers alone to 745 with the delay cells (*Trial of the area and
power recovery*, section Tree stage trials).

Floorplan
---------

Sizes
~~~~~

We size each level from 0.36 um2 per scan flop (``SDFHx1``) and 0.09 um2 per
other cell, plus about 10% for tap cells and hold buffers. Utilization is
standard cells (taps included, fill and decap excluded) plus macros, over the
core area, on the final routed database. Every size is redone from the first
synthesis.

===============  ==========  ===============  ===============  ===========  ============
Level            Cells       Standard cells   Macros           Utilization  Outline
===============  ==========  ===============  ===============  ===========  ============
``tme_bank``     20,000      about 3,300 um2  4 x 1,404.5 um2  56% target   140 x 117 um
``tme_arbiter``  19,000      about 2,600 um2  none             62%          65 x 65 um
``tme_top``      12,000 own  about 1,500 um2  five partitions  by outline   508 x 254 um
===============  ==========  ===============  ===============  ===========  ============

The bank has 4,500 flops at 0.36 um2 (1,620 um2) and 15,500 other cells at
0.09 um2 (1,395 um2), which is 3,015 um2 and about 3,300 um2 with taps and
hold buffers. The SRAM's LEF is 16.72 x 84 um, 1,404.5 um2 each and
5,618 um2 for four. The Liberty's area attribute (1,376 um2) is not used.
At 56% the bank needs (3,300 + 5,618) / 0.56 = 15,925 um2, which at 1.2:1 is
about 138 x 115 um. We round up to 140 x 117 um (16,380 um2, 1.2:1). That
outline holds 0.56 x 16,380 - 5,618 = 3,555 um2 of standard cells at 56%, so
at the estimate it sits at 54%, and the first synthesis sets the final width.

The arbiter needs 2,600 / 0.62 = 4,194 um2, so 65 x 65 um (4,225 um2, 61.5%).

The top's height is set by the two stacked banks: 5 + 117 + 10 + 117 + 5 =
254 um, with 5 um to each die edge and a 10-um channel between the banks. The
2:1 outline then gives 508 um of width, and the middle column between the two
bank columns is 508 - 2 x (5 + 140) = 218 um wide.

Measured outlines
~~~~~~~~~~~~~~~~~

The first full pass (run ``first-pass``) built every level to GDS at these
outlines. Utilization is standard cells with taps, and macros, over the core,
on the routed database before fill. These outlines are the goals that the
specification's limits take at RTL freeze.

===============  ================  ================  ===========
Level            Die (um)          Core (um)         Utilization
===============  ================  ================  ===========
``tme_bank``     152.118 x 126.90  149.958 x 124.74  57.4%
``tme_arbiter``  82.026 x 81.81    79.866 x 79.65    63.9%
``tme_top``      548.10 x 274.06   538.06 x 263.79   by outline
===============  ================  ================  ===========

The bank's core is 7% larger than the plan's because the scan netlist
measured 4,394 um2 of cells against 3,300, and the arbiter's because its
synthesis maps for delay (run ``arbiter-closure``).

Outlines for release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan sizes every core from its synthesized cell area, the growth
still to come and the utilization target, at the fixed aspects (banks
1.2:1, the arbiter square), and the top from two stacked banks at 2:1 with
channels under 10 um, so the recovered area gives the new outlines without
any other change. The growth was 10% at both partitions. The bank's cells
grew 9.6% from synthesis to the end in ``trial-1.2``, so the bank now takes
9%; the arbiter's grew 8.2% with its new synthesis in ``release-1.2``, so
it now takes 8%.

===============  ================  ================  =================
Level            Die (um)          Core (um)         Utilization
===============  ================  ================  =================
``tme_bank``     151.79 x 126.63   149.63 x 124.47   56.1%
``tme_arbiter``  78.41 x 78.57     76.25 x 76.41     62.3%
``tme_top``      547.02 x 273.52   536.98 x 263.25   by outline
===============  ================  ================  =================

Run ``release-1.2c``; utilization as measured on the routed database by
``make measure``. In ``release-1.2`` the arbiter, at 10% growth, came to
61.2%.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``a426dc2``. Later RTL changes need a reason
from a report, a review or a failing test.

Top
~~~

.. table:: Placement as built (lower-left corner in um, ``release-1.1b``)

   =============  ==========  ==================  ===========  ===============
   Instance       Position    Corner              Orientation  Port edge faces
   =============  ==========  ==================  ===========  ===============
   ``u_bank0``    north-west  (5.076, 141.984)    MY           east
   ``u_bank1``    north-east  (390.960, 141.984)  R0           west
   ``u_bank2``    south-west  (5.076, 5.136)      MY           east
   ``u_bank3``    south-east  (390.960, 5.136)    R0           west
   ``u_arbiter``  die centre  (233.064, 96.144)   R0           none
   =============  ==========  ==================  ===========  ===============

The plan had the corners at (5, 132), (363, 132), (5, 5), (363, 5) and
(221.5, 94.5) on the 508 x 254 um die. The built positions follow from the
measured outlines above.

* The two banks of each column are separated by a plain channel of 10 um,
  9.95 um as placed (``release-1.1b``).
* The arbiter sits at the die centre, 75.9 um from each bank's port edge as
  placed (``release-1.1b``), against 76.5 um in the plan.
* The ingress (input register, decode, hash, encoder and broadcast register)
  and the result stage share the placement region north of the arbiter,
  next to the arbiter's broadcast pins and the ``res_`` pins above the middle
  column. The request enters on the west edge through the channel between
  ``u_bank0`` and ``u_bank2``, 152 um long, whose 10 um hold some 200 tracks
  on each horizontal layer.
* The MBIST controller and the BIST data register sit south of the arbiter,
  near the test and scan pins on the south edge, where ``clk`` also enters.
* The middle column is far wider than the top's logic needs, because the 2:1
  outline and the 1.2:1 banks fix it. The top's logic is held in it by two
  placement regions, north and south of the arbiter, each as wide as the
  column less 10 um on each side and along the die edge. The strips are left
  to the port buffers and to the buffers that repair adds. Regions only as
  wide as the arbiter crowded the broadcast and result wires, which the
  global router then took up to nine times their length around each other
  (run ``top-routing``).

The banks are not mirrored north to south, so a pin has the same height
within the north and the south banks. The ``cand_`` and ``dec_`` pins
therefore sit at the middle of the port edge, and the arbiter's groups for
bank i sit at the half of its side nearest bank i. The plan took the
candidate wire as 76.5 um across and about 31 um along, about 108 um for
every bank. As placed, the pins of the views lie 75.9 um across and about
42 um (north banks) to 54 um (south banks) along. The broadcast reaches the
two near banks over about 140 um and the two far banks over about 205 um,
routed around the arbiter. The lengths along and those of the broadcast
were measured on ``fourth-pass``, and ``release-1.1b`` places every
partition at the same corner. In flat timing the candidate crossing keeps
+143.3 ps of setup slack at SS (``release-1.1b``) and the broadcast
+391.5 ps (``release-1.1``; not read again in ``release-1.1b``).

Bank
~~~~

The bank is drawn with its port edge west, and every signal pin is on that
117-um edge. Its four SRAMs, each with every signal pin on one long edge in
M4, stand flush with the north core edge over the east 91 um, in two facing
pairs with their pins inward:

* The east region is 4 x 16.72 + 2 x 12 = 90.9 um wide. Each 12-um channel
  holds the collars, raw and corrected registers, ECC decoders and compares
  of its pair's two ways, about 530 um2 or 53% of 12 x 84 um.
* The west region is 140 - 91 = 49 um wide, next to the port edge. It holds
  the input registers, valid bits, in-flight table, write buffer, ranking and
  candidate register.
* The strip under the SRAMs is 117 - 84 = 33 um high and holds the rest of
  the shared logic.

An odd ``WAYS`` breaks the facing pairs and needs another arrangement.

Arbiter
~~~~~~~

The candidate and decision pins for bank i are on M4 on the side facing
bank i (west for banks 0 and 2, east for banks 1 and 3), on the half nearest
that bank. The broadcast pins, ``clk``, ``rst_n`` and the result pins run
along the north side on M3, toward the ingress and the result stage, and the
scan pins are on the south side on M3.

Layers
~~~~~~

* Partitions route on M1 to M6, with supply straps on M5 and M6 and supply
  pins on M6.
* The top routes on M1 to M7 and crosses partitions on M7 only, so
  crossings run north to south.
* M8 and M9 carry only power.

Power grid
----------

* Standard cells have their rails on M1 and M2 at every level, and every
  level straps them on M5 and M6. The top adds M7 straps, which reach its own
  M6 straps and the partitions' M6 supply pins, then M8 and M9. Rails stacked
  straight up to M7 broke the V6 spacing rule and M5's width table, so each
  layer step goes through a strap.
* The top is fed at the chip's bumps. VDD and VSS each lie on a 50-um grid,
  and the VSS grid is offset 25 um from the VDD grid in both directions. M9
  straps run at a 25-um pitch with alternating rails, so every bump lies over
  a strap of its own rail.
* Feed points are placed on the M9 straps under each bump and spread over
  its pad, not put at one point.
* Each bump row has three 2 um M8 straps under its pad, so that the bump's
  current goes down through V8 where it arrives. With one M8 strap 15 um
  away the top dropped 4.96% (run ``top-ir``).
* Static IR drop is at most 3% per rail. The drops of the levels add, so the
  top takes 2% and each partition 1%. The bank drops 0.43% and the arbiter
  0.18%, and the top 1.56% on VDD at the ``u_bank1`` node and 1.42% on VSS
  (``release-1.1b``), so every level keeps within its share.
* Each SRAM is charged 4 mW at full access. Its Liberty gives 1.345 pJ on
  each clock edge and 0.13 mW of leakage, about 2.8 mW at 1 GHz, and the
  bank's sign-off limits add 1.2 mW per macro. That share holds only with the
  clock running every cycle, which is one reason SRAM clocks are never gated.
* The power of the logic comes from the activity of ``+test=workload`` at
  TT. Sign-off gives 27.0 mW for the bank, 4.3 mW for the arbiter and
  122.3 mW for the whole top (``release-1.1b``).

Budgets
-------

Every transfer between partitions is one register-to-register cycle. Its
1000 ps less 30 ps of setup uncertainty leaves 970 ps, which the sending
level, the top's wiring, an allowance for skew between the levels' clock
trees and the receiving level share (*Partition ports*, section Port
budgets). Each partition counts its port delays from a reference register
near its mean clock arrival, and no source latency enters its SDC. The
timer takes the reference at its late arrival on setup paths and at its
early arrival on hold paths, with no common-path credit, so a partition's
own run charges the launching register's offset from the reference but
none of the late against early spread of the tree (run
``budget-contract``).

Flat timing of a transfer from sender *s* to receiver *r* then holds
whenever both levels meet their shares and

    L\ :sub:`s` - L\ :sub:`r` + U\ :sub:`r` - C\ :sub:`sr` <= A

where L is the mean late arrival of clk at a level's registers in flat
timing, U the receiver's uncharged spread (its late less early mean in
flat timing less the same in its own run, 0 for the top), C the credit for
the clock path that the two share, and A the allowance. The hold side is
held pin group by pin group: an input's earliest arrival, counted from the
receiver's early mean plus U less C, must not come before its minimum
delay.

The terms measured on ``closure-3`` at SS and FF in every mode are U of
24.5 to 40.7 ps at SS (15.6 to 27.0 at FF), C of 14.6 ps between
partitions (6.6 at FF) and none between the top and a partition. The
allowances below take the worst skew measured, add the room left in the
20 ps envelope that the four bank placements must keep, and round up.

.. list-table:: Allowance by sender and receiver (ps)
   :header-rows: 1

   * - Sender to receiver
     - Worst skew, ``closure-3``
     - With the bank envelope
     - Allowance
     - Taken from
   * - a bank to the arbiter (``cand``)
     - 15.3
     - 18.9
     - 40
     - the top's wiring, 140 ps
   * - the arbiter to a bank (``dec``)
     - 48.4
     - 56.8
     - 60
     - the top's wiring, 450 ps
   * - the top to a partition
     - 44.1
     - 52.5
     - 60
     - the top's share, 590 ps
   * - a partition to the top
     - 19.1
     - 19.1
     - 40
     - the top's share

The same terms on ``release-1.2``, with the new trees (the bank's gates
clustered, the top's registers behind one chain per tree, a repeater at
each branch's end), are U of 28.8 to 42.1 ps at SS (19.1 to 28.5 at FF) and
C of 14.6 ps between partitions (6.6 at FF), and the four banks lie within
13.1 ps, which leaves 6.9 ps of the envelope. The allowances still hold
every pair with room, so they and the shares stay as they are:

.. list-table:: Allowances against the terms of ``release-1.2`` (ps)
   :header-rows: 1

   * - Sender to receiver
     - Worst skew, ``release-1.2``
     - With the bank envelope
     - Allowance
   * - a bank to the arbiter (``cand``)
     - 27.8
     - 34.7
     - 40
   * - the arbiter to a bank (``dec``)
     - 27.0
     - 33.9
     - 60
   * - the top to a partition
     - 36.5
     - 43.4
     - 60
   * - a partition to the top
     - 11.4
     - 11.4
     - 40

The bank to arbiter pair rose from 15.3 to 27.8 ps because the banks now
come as late as the arbiter at SS (``u_bank0`` 0.3 ps after it), and it
keeps 5.3 ps of its 40 ps with the envelope added. The arbiter to bank
and top to partition pairs could give up about 20 ps and 15 ps, which
would go to the receivers' shares; that change is not made in 1.2.

On ``release-1.2c``, with a branch repeater every 100 um, the terms are U
of 25.9 to 37.1 ps at SS (17.6 to 25.7 at FF) and C of 14.6 ps between
partitions (6.6 at FF), and the four banks lie within 9.4 ps, which leaves
10.6 ps of the envelope. The worst skews are 26.5 ps from a bank to the
arbiter, 22.4 ps from the arbiter to a bank, 34.3 ps from the top to a
partition and 7.1 ps from a partition to the top, all within their
allowances with the envelope added, so the allowances and shares stay as
they are. The arbiter's ``bc_`` inputs, though, came 2.1 ps before their
minimum delay of 0 at FF in that run's budget check, a flat loss that the
contract lets the arbiter's minimum input delays take.

Only the candidates are short of time, and they keep the 40 ps of the
earlier plan. Every output share keeps 10 ps in flat timing, so the
partitions' flow repairs outputs against their share less 10 ps, while
sign-off, the views and the hand-off read the share itself. Minimum input
delays are 0 except where the top's signal comes before the receiver's
early mean: the arbiter's scan inputs (21.0 ps before it) take -31 ps, its
reset (10.4 ps) takes -21 ps, and the banks' scan inputs (2.6 ps before it
at ``u_bank3`` in ``trial-1.2``) take -13 ps, as do the arbiter's ``bc_``
inputs (2.1 ps before it at FF in ``release-1.2c``), each the measured lead
plus about 10 ps of margin. The budget check and the clock levels check
measure these terms on every run.

In shift every partition port has half of the 5 ns period, as sign-off
asks of a partition, which leaves the top 2500 - 60 - 2000 = 440 ps for its
wire to an input and 2500 - 40 - 2000 = 460 ps from an output, where 60 and
40 ps are the allowances between the levels. Each chain's end gate passes
``scan_en`` to ``scan_out``, so that path crosses a partition between two
such budgets and has nothing left inside. Its budget is the top's: 2 ns at
each of the top's ports leave 970 ps for the top's wires and the
partition, and both ends count from the top's clock, so no allowance is
charged. The partitions therefore leave its setup out (hold stays), and the
top's own run, through the partitions' timing views, and flat timing time
it whole. The minimum delay of ``scan_en`` at the partition pins is 0 until
the budget check has measured when the top delivers it, and then follows
the rule above.

.. table:: External ports

   ===================  ===================  ================================
   Port                 Budget outside       Left in the top
   ===================  ===================  ================================
   ``req_``             400 ps input delay   570 ps to the input register
   ``res_``             500 ps output delay  470 ps from the result register
   ``tap_``             8 ns each way
   ``scan_`` in shift   2 ns each way        2970 ps from ``scan_en`` to
                                             every SE pin, clock gate test
                                             enable and SRAM enable
   ===================  ===================  ================================

Paths into and out of each SRAM keep at least 30 ps of setup slack at SS, in
``func`` mode, with the collar in place. The SRAM's access time is 218 ps in
its typical view, about 240 ps with the derate, and its setup and hold are
50 ps, about 55 ps with the derate. The early SRAM clock takes margin from
the short input paths in cycle 3 and gives it to the read path in cycle 4.

The candidate transfer into the tournament is the tightest path. The bank
has 140 ps for an RVT SDFH with the inverter that its QN output needs. The
top has 140 ps for about 108 um of wire. The arbiter has 650 ps for the
replay masks, the 3:1 select of each bank's oldest surviving hit, the
ten-way age compare, the select against the list and held posts, and the
decision and result encoding. The replay masks depend only on registers
inside the arbiter, so they are ready before the candidates arrive.

The path closed in one cycle. After placement it missed by 38.3 ps, and
synthesis settings and four RTL changes closed it at +2.2 ps after global
routing (run ``arbiter-closure``). In ``release-1.1b`` the arbiter signs off
with +17.3 ps, and the candidate crossing keeps +143.3 ps of setup slack in
flat timing at SS. The fallback was therefore not used. It would add an input
register in the arbiter, so the decision would reach the banks one cycle
later, the latency would become 11 edges, the window would grow to three
slots, and each bank would send all its live hits. The write-buffer bound
would become 8, which the 8 entries hold with none to spare, and the
in-flight table would grow by one record.

Threshold voltage
-----------------

Synthesis maps to RVT cells, and timing repair may use LVT and SLVT cells.
SLVT cells stay at or below 35% of the cells of each partition and of the
top, counted on each level's final netlist by our own check.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Planned
     - Measured
     - Run
   * - throughput
     - 1 request per cycle
     - 1, no stall
     - 1.00 (``+test=workload``)
     - ``release-1.1b``
   * - arrival to result
     - 13 cycles
     - 10
     - 10 in every testbench run
     - ``release-1.1b``
   * - write buffer
     - 8 entries
     - at most 8 writes
     - 8 writes reached, never more (``+test=model_cases``)
     - ``release-1.1b``
   * - MBIST start to done
     - 3,000 cycles
     - 2,654
     - 2,681 (``+test=mbist``)
     - ``release-1.1b``
   * - utilization
     - bank 56%, arbiter 62%, within 2 points
     - 54% and 61.5% at the estimates
     - 57.7% and 63.9% (``make measure``)
     - ``release-1.1b``
   * - SRAM path slack at SS
     - 30 ps
     -
     - 241.9 ps worst (``make measure``)
     - ``release-1.1b``
   * - static IR drop
     - 3%, as top 2% and partitions 1%
     -
     - bank 0.43%, arbiter 0.18%, top 1.56%
     - ``release-1.1b``
   * - chain length
     - 200 flops
     - under 174
     - 173 at most
     - ``release-1.1b``
   * - SLVT share
     - 35% per level
     -
     - bank 21.1%, arbiter 27.5%, top 6.9%
     - ``release-1.1b``

Known risks
-----------

* The candidate transfer might not close in one cycle. It closed (section
  Budgets), so the fallback was not needed.
* The broadcast register drives about 140 bits into five partitions, the far
  banks over about 205 um, within 610 ps. It has one copy per partition, and
  the broadcast crossing keeps +391.5 ps of setup slack at SS in flat timing
  (``release-1.1``; not read again in ``release-1.1b``).
* The bank loads the decision straight into 256 x ``WAYS`` valid bits and the
  write buffer within its 320 ps. The bin decode can be prepared from the
  in-flight record, but the fanout of ``dec_`` is large. A decision register
  in the bank would widen the window. The bank closed without one, with
  +3.2 ps of setup slack at sign-off (``release-1.1b``).
* The bank's read path runs from the SRAM through its collar and the
  buffer-forwarding mux to the raw register, then through the decoder and a
  64-bit compare. Cycles 5 and 6 can be rebalanced inside the bank. At 56%
  the collars and scan logic compete for the same area near the SRAM pins.
  The bank closed at 57.7% with at least 241.9 ps of setup slack on its
  SRAM paths (``release-1.1b``).
* The bank's 5,136 flops use 98% of what 30 chains hold with 15% headroom.
  Flops added in closure would call for a 31st chain and a wider
  ``scan_in`` and ``scan_out``. Closure added none, and the chains hold 171
  or 172 flops (``release-1.1b``).
* Every SRAM figure rests on a typical-only model with a flat derate.
* The MBIST budget keeps 319 cycles of margin as measured in
  ``release-1.1b``, and 60 of its cycles assume that ``tck`` runs at 50 MHz.
* The allowances between levels rest on the uncharged spread measured on
  ``closure-3``. A partition rebuilt with a deeper tree moves these terms,
  and only the clock levels check on the assembled top shows it. That check
  passes in ``release-1.1b`` (section Clocks).
