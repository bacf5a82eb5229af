Riverview-TME interface
=======================

Riverview-TME matches MPI message arrivals against posted receives for one
800 Gb/s port. The receive pipeline sends one 96-bit request per core clock
cycle, and the engine returns one 40-bit result for every accepted request,
in request order and a fixed number of cycles later. This note gives what is
seen at the ports and in the configuration registers, fully enough to verify
from. The reference model in ``model/`` follows it.

We number bits from 0. A field written ``[a:b]`` holds bits a down to b, with
bit a the most significant. ``WAYS`` is the number of ways in each of the four
banks (4 in this release), so the engine holds ``4 x WAYS`` receives per bin
and 16 any-tag receives.

Ports
-----

All ports but ``tck``, ``trst_n`` and the ``tap_`` group belong to the core
clock ``clk``. Inputs are sampled and outputs change on the rising edge.
``clk`` runs at up to 1.0 GHz and ``tck`` at up to 50 MHz, and either may run
slower, ``clk`` down to 25 MHz and ``tck`` down to 10 MHz. Outside a reset and
a memory test ``clk`` may stop, and the engine then holds its state.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``req_valid``
     - in
     - 1
     - west
     - a request is offered on ``req_data``
   * - ``req_ready``
     - out
     - 1
     - west
     - the engine accepts a request at this edge if ``req_valid`` is high
   * - ``req_data``
     - in
     - 96
     - west
     - the request
   * - ``res_valid``
     - out
     - 1
     - north
     - ``res_data`` holds a result, for exactly one cycle
   * - ``res_data``
     - out
     - 40
     - north
     - the result
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low
   * - ``tck``
     - in
     - 1
     - south
     - test clock, 50 MHz, asynchronous to ``clk``
   * - ``trst_n``
     - in
     - 1
     - south
     - test reset, active low
   * - ``tap_sel``
     - in
     - 1
     - south
     - the chip's TAP controller selects the BIST data register
   * - ``tap_capture``
     - in
     - 1
     - south
     - capture state of the TAP controller
   * - ``tap_shift``
     - in
     - 1
     - south
     - shift state of the TAP controller
   * - ``tap_update``
     - in
     - 1
     - south
     - update state of the TAP controller
   * - ``tap_tdi``
     - in
     - 1
     - south
     - serial data in
   * - ``tap_tdo``
     - out
     - 1
     - south
     - serial data out
   * - ``test_mode``
     - in
     - 1
     - south
     - scan test; low in functional use and during MBIST
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable; low in functional use
   * - ``scan_in``
     - in
     - 145
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 145
     - south
     - scan chain outputs

``req_ready`` depends only on the engine's state, never on ``req_valid`` in
the same cycle. A request is accepted at a rising edge of ``clk`` at which
``req_valid`` and ``req_ready`` are both high. The sender may hold a request
as long as it likes. It may also drop ``req_valid``, or change ``req_data``,
before the request is accepted. An accepted request is never lost or retried.

Requests
--------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [95:94]
     - op
     - 0 arrival, 1 post, 2 configuration, 3 reserved
   * - [93]
     - any_source
     - post: the receive matches any source
   * - [92]
     - any_tag
     - post: the receive matches any tag and goes to the any-tag list
   * - [91:72]
     - handle
     - post: receive handle, returned by the arrival that consumes it
   * - [71:64]
     - rtag
     - request tag, returned in the result of arrivals, posts and reserved
       requests
   * - [63:48]
     - context
     - communicator context
   * - [47:24]
     - source
     - source rank
   * - [23:0]
     - tag
     - MPI tag

An arrival's ``any_source``, ``any_tag`` and ``handle`` bits are ignored. A
reserved request (op 3) changes nothing and returns the bad-request status.

A configuration request uses these fields. All other bits are ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [95:94]
     - op
     - 2
   * - [80]
     - write
     - 1 write, 0 read
   * - [79:72]
     - address
     - register address
   * - [31:0]
     - data
     - write data

Results
-------

Results leave in request order. The result of a request accepted at rising
edge E is presented on ``res_data`` with ``res_valid`` high in the cycle that
ends at edge E + 10, so the receiver samples it at E + 10. This latency is the
same for every request and every mode of traffic. ``res_valid`` is low in
every other cycle, and ``res_data`` is then undefined.

Results of arrivals, posts and reserved requests:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [39:38]
     - op
     - the request's op
   * - [37:35]
     - status
     - see below
   * - [34]
     - hit
     - arrival: a receive was matched and consumed
   * - [33]
     - list
     - arrival: the matched receive came from the any-tag list; post: the
       post had ``any_tag`` set, whether or not it found room
   * - [32:28]
     - zero
     -
   * - [27:20]
     - rtag
     - the request's rtag
   * - [19:0]
     - handle
     - arrival with hit: the matched receive's handle; post: the posted
       handle; otherwise zero

Results of configuration requests:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [39:38]
     - op
     - 2
   * - [37:35]
     - status
     - ok or bad request
   * - [34:32]
     - zero
     -
   * - [31:0]
     - data
     - read: the register's value; write and bad request: zero

A configuration result carries no rtag. Results keep request order, so the
host pairs them by position.

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
     - Given to
   * - 0
     - ok
     - any request that completed normally, including an arrival with no
       match
   * - 1
     - bin full
     - a post whose bin has no free way in any bank
   * - 2
     - list full
     - an any-tag post while all 16 list slots are live
   * - 3
     - uncorrectable
     - an arrival whose bin holds a live entry with an uncorrectable error
   * - 4
     - aged
     - an arrival whose matched receive is aged 2^31 posts or more
   * - 5
     - bad request
     - a reserved request, or a configuration request to an unused address

Codes 6 and 7 are not used.

Matching
--------

The engine behaves as if it handled the accepted requests one at a time, in
order, each completing before the next starts. Every result and register
value below is defined by that order. Requests to the same bin, way, list slot
or register may follow each other in consecutive cycles, and their outcome is
still the one given here.

Stamps
~~~~~~

The engine keeps a 32-bit stamp counter. Every post, whatever its outcome,
takes the counter's value as its stamp and then increments it by one
(modulo 2^32). An arrival reads the counter as its ``now`` without changing
it. The age of a live receive at an arrival is ``(now - stamp) mod 2^32``, and
the receive with the larger age is older. Without a ``STAMP`` write, every
live receive has an age of at least 1.

Order by age is exact while every live receive is younger than 2^31 posts.
This is a limit of the engine. Among matching receives that no ``STAMP``
write separates, once one is aged 2^31 or more the engine may consume any of
them, and reports the one that it consumed.

A ``STAMP`` write moves the ages of receives posted before it against those
posted after it. Where an arrival matches receives from both sides of such a
write, the engine consumes the oldest matching receive of one side and
reports it correctly, but which side is not specified. Hosts write ``STAMP``
only on an empty engine or for test.

Bins
~~~~

A receive posted with ``any_tag`` low goes to the bin

.. code-block:: text

   v   = {context, tag} ^ {seed[7:0], seed[31:0]}        (40 bits)
   bin = v[7:0] ^ v[15:8] ^ v[23:16] ^ v[31:24] ^ v[39:32]

where ``seed`` is the ``HASH_SEED`` register. An arrival looks in the bin that
its own context and tag give.

Each bin has ``4 x WAYS`` slots, numbered ``s = bank x WAYS + way`` with bank
0 to 3 and way 0 to ``WAYS - 1``. Slot s of bin b is word b of the SRAM of
``u_bank<bank>``, way ``way``. A post takes the free slot with the lowest
number. A post that finds no free slot changes nothing and returns bin full.

A receive in a bin matches an arrival when

* their contexts are equal,
* their tags are equal, and
* their sources are equal, or the receive has ``any_source`` set.

List
~~~~

A receive posted with ``any_tag`` high goes to the free list slot with the
lowest number (0 to 15). A post that finds all 16 slots live changes nothing
and returns list full. A list receive matches an arrival when their contexts
are equal and their sources are equal or the receive has ``any_source`` set.
Its tag is not compared.

Arrivals
~~~~~~~~

An arrival is handled in this order.

1. If a live receive in its bin holds an uncorrectable error (see Memory
   errors), the result has status uncorrectable, hit 0, list 0 and handle 0.
   The live receive with the error in the lowest-numbered slot is removed,
   and nothing else changes. Other bad receives in the bin stay until later
   arrivals remove them one at a time.
2. Otherwise the oldest matching receive of the bin and the list is
   consumed: it is removed, and the result has hit 1, its handle, and list 1
   if it came from the list. The status is aged if its age is 2^31 or more,
   else ok.
3. With no matching receive, the result has status ok, hit 0, list 0 and
   handle 0.

A removed receive's slot is free for the next request.

Posts
~~~~~

A post's result has hit 0, its own handle, and list 1 if it went to the list
(whether or not it found room). Its status is ok, bin full or list full.

Flush
~~~~~

A flush removes every receive of every bin and of the list. The stamp
counter, the hash seed and the event counters keep their values. The request
that flushes returns a normal configuration result, and the next request sees
an empty engine.

Configuration registers
-----------------------

A read returns the value that the register holds after every earlier request
and before any later one. A write takes effect for the next request.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - read
     - 0x544D4501
     - design identifier and revision
   * - 0x01
     - ``CONTROL``
     - write
     - 0
     - writing bit 0 as 1 flushes the engine; reads return 0
   * - 0x02
     - ``HASH_SEED``
     - read, write
     - 0
     - seed of the bin hash; a write also flushes the engine
   * - 0x03
     - ``STAMP``
     - read, write
     - 0
     - the stamp that the next post takes
   * - 0x04
     - ``CORRECTED``
     - read, write
     - 0
     - arrivals that corrected a single-bit error in a live receive of their
       bin; a write sets it to zero
   * - 0x05
     - ``UNCORRECTABLE``
     - read, write
     - 0
     - results with status uncorrectable; a write sets it to zero
   * - 0x06
     - ``AGED``
     - read, write
     - 0
     - results with status aged; a write sets it to zero
   * - 0x07
     - ``PARAMS``
     - read
     - 0x00100404
     - [7:0] WAYS, [15:8] banks, [23:16] list slots

The event counters are 32 bits wide and wrap. A write to ``ID`` or
``PARAMS``, or to ``CONTROL`` with bit 0 low, changes nothing and returns ok.
Any request to another address returns bad request and changes nothing. A
hash seed write flushes because the bins of live receives would otherwise
change.

Memory errors
-------------

Each slot's entry (match field 64 bits, any-source 1, stamp 32, handle 20)
is held in a 128-bit SRAM word with 8 check bits of a single-error-correcting,
double-error-detecting code.

.. list-table:: SRAM word
   :header-rows: 1

   * - Bits
     - Field
   * - [63:0]
     - match field (context, source, tag as in the request)
   * - [64]
     - any_source
   * - [96:65]
     - stamp
   * - [116:97]
     - handle
   * - [124:117]
     - check bits
   * - [127:125]
     - written as zero, not checked

The code is a minimum odd-weight-column code as described in the FTCS-12
preprints (1982), "Self-Testing Embedded Parity Trees", section
Applications, part "Self-Testing Embedded Detector for SEC-DED Circuits",
after Hsiao. Its parity-check matrix H has one column per stored bit. The
column of data bit j (word bits 0 to 116) is the j-th byte, counting from 0,
of this sequence: the bytes of weight 3 in increasing value (56), then those
of weight 5 (56), then the first five of weight 7 (0x7F, 0xBF, 0xDF, 0xEF,
0xF7). The column of check bit i (word bit 117 + i) is the byte with only bit
i set. Check bit i is the exclusive OR of the data bits whose column has bit
i set, so every stored word has syndrome zero.

On a read, the syndrome is H times the 125 stored bits.

* Zero: no error.
* Equal to a column: a single-bit error in that bit, which is corrected in
  the data used for matching. The SRAM word is not rewritten.
* Anything else: an uncorrectable error.

Errors matter only in live receives. A corrected error in a live receive of
an arrival's bin counts once in ``CORRECTED`` for that arrival, however many
such receives there are. The engine never rewrites a word except when a post
takes its slot or a memory test runs.

A posted receive reaches its SRAM word within 16 cycles of its post in which
no request is accepted. Before that it may wait in a write buffer, from which
arrivals read it unchanged.

Memory built-in self-test
-------------------------

The BIST data register is reached through the chip's TAP controller, which
drives ``tap_sel``, ``tap_capture``, ``tap_shift`` and ``tap_update`` from its
own state on ``tck``. The register has ``3 + 4 x WAYS`` bits, 19 in this
release.

.. list-table:: BIST data register
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - run
     - written by update; a rising edge starts a test
   * - 1
     - done
     - the test started by the current run bit has completed
   * - 2
     - ready
     - the core is out of reset, so a run bit may be written
   * - 3 + s
     - fail[s]
     - SRAM of slot s (``u_bank<s / WAYS>``, way ``s mod WAYS``) failed;
       valid while done is 1

At each rising edge of ``tck`` with ``tap_sel`` high:

* ``tap_capture`` high: the shift register loads {fail, ready, done, run}.
* ``tap_shift`` high: the shift register moves one bit toward bit 0, with
  ``tap_tdi`` entering the top bit. ``tap_tdo`` shows bit 0 at all times.
* ``tap_update`` high: the run bit takes shift register bit 0, if ready is 1.
  With ready at 0 the update is ignored.

While ready is 0 the run bit is held at 0. At most one of capture, shift and
update is high at an edge. Edges with ``tap_sel`` low change nothing.

A rising edge of the run bit starts a test. The engine takes ``req_ready``
low after the third rising ``clk`` edge that follows the update edge (the
fourth if the first synchronizer stage resolves late), so a request can still
be accepted at that edge. It then waits until every accepted request has
returned its result and every posted receive has reached its SRAM, and runs
March C- on all ``4 x WAYS`` SRAMs at once, on the raw 128-bit words, ignoring
the code:

.. code-block:: text

   up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)

A word is all zeros or all ones. Each read is compared bit for bit with the
expected word, and any difference sets that SRAM's fail flag. When the march
ends, done is set and the fail flags are held for reading. The engine is then
flushed, since the test overwrote every receive, and ``req_ready`` returns
high. From the update that sets run to done being readable by a capture
takes at most 3,000 ``clk`` cycles. The stamp counter, hash seed and event
counters keep their values across a test.

Clearing the run bit clears done. A test in progress is not stopped by
clearing run: it completes and the engine returns to service, with done left
at 0. A new test needs run written 0 and then 1, and a rising edge of run
during a test is ignored. A rising edge of run starts a test if the second
rising ``clk`` edge after its update edge (the third if the first synchronizer
stage resolves late) comes at or after the edge at which ``req_ready`` returns
high, and is ignored if it comes earlier.

Resets
------

Both resets are active low, and each may be asserted and released at any
time relative to its clock, because each passes through a two-flop
synchronizer. Each clock must keep running while its reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_n``
     - 64 ``clk`` cycles, and 3 ``tck`` cycles while ``tck`` runs
     - every receive, the write buffers, all requests in flight (whose
       results are never presented), the stamp counter, the hash seed, the
       event counters and any test in progress; done goes to 0 and every
       fail flag to 1
   * - ``trst_n``
     - 4 ``tck`` cycles
     - the BIST data register and its run bit

The ``rst_n`` length covers its synchronizer and three ``tck`` cycles, so
that ready is seen low on the ``tck`` side and a run bit written during the
reset is cleared. The ready bit is cleared straight from the synchronized
reset, ahead of the reset pipeline into the partitions.

The engine sees ``rst_n`` through its synchronizer, so the reset takes
effect at the third rising edge of ``clk`` after ``rst_n`` falls. After that
edge, and until the engine has finished its clear after release,
``req_ready`` and ``res_valid`` are low. Requests accepted at that edge or
the two before it are discarded with every other request in flight, and
their results are never presented. For a release of ``rst_n`` clear of a
rising edge of ``clk``, ``req_ready`` rises at the ninth rising edge that
samples ``rst_n`` high, so the first request can be accepted at the tenth,
and sees an empty engine.

``trst_n`` takes effect at the third rising edge of ``tck`` after it falls.
From then, and for the 3 ``tck`` cycles that its synchronizer takes after
release, the BIST data register ignores ``tap_`` inputs and ``tap_tdo`` is
0. For a release of ``trst_n`` clear of a rising edge of ``tck``, the ``tap_``
inputs act again from the third rising edge after the release. ``trst_n``
alone does not disturb request traffic. It clears the run bit, so a test in
progress completes without setting done.

A core reset alone leaves the ``tck`` side running. Ready falls on the
``tck`` side within three ``tck`` cycles of ``rst_n`` going low and rises
within three ``tck`` cycles of ``req_ready`` first rising. A run bit that is
already set when the core leaves reset does not start a test, because it was
cleared while ready was 0. ``tck`` may stop in any TAP state, and the BIST
data register then keeps its state. A core reset while ``tck`` is stopped
leaves run as it is and starts no test, so a test that the reset stopped then
reads run 1 and done 0 until run is written 0 and then 1.

Because a core reset sets every fail flag before it clears done, a capture
that sees done at 1 with fail flags from the reset reads as a failure, never as
a pass.

Test mode
---------

With ``test_mode`` high, every register of the ``tck`` domain is clocked
from ``clk``, so that every scan chain shifts on ``clk``. ``scan_en`` high
shifts the chains. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and
the chains are listed with their lengths and owners in the Scan section of
Riverview-TME test access and in its generated chain table, Riverview-TME
scan chains. ``scan_out`` is 0 while ``test_mode`` and ``scan_en``
are low.

Throughput
----------

``req_ready`` is high in every cycle outside reset, the clear after reset, and
a memory test. The engine accepts one request per cycle whatever the mix of
requests and bins, with no stall on bin conflicts.
