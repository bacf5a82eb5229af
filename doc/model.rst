Matching protocol models
========================

The matching rules and the bank and arbiter pipeline are model-checked with
rumur before the RTL relies on them. There are two Murphi models in
``model/``. ``messages.m`` holds the matching rules as requests and results
exchanged between a host and the engine. ``pipeline.m`` holds the bank and
arbiter pipeline cycle by cycle, with a sequential model of the same requests
in the same state. ``make -C model`` builds and runs both with two threads,
and ``make -C model mutants`` shows that every check fails on a broken copy.
Every counterexample is kept as a testbench case in
``tests/cases/model_counterexamples.txt``.

Case format
-----------

The case file is plain text. A case starts with ``case NAME`` and ends with
``end``. Lines starting with ``#`` are comments, and each case opens with a
comment that gives the result the bench must see. Every other line is one
operation, played one per cycle in order, with its fields separated by
spaces and ``-`` for a field that does not apply.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``post BIN CONTEXT SOURCE TAG FLAGS HANDLE``
     - a post request (op 1)
   * - ``arrive BIN CONTEXT SOURCE TAG - -``
     - an arrival request (op 0)
   * - ``flush - - - - - -``
     - a configuration write of 1 to ``CONTROL``
   * - ``read - - - - - -``
     - a configuration read of ``ID``
   * - ``idle - - - - - -``
     - one cycle with ``req_valid`` low
   * - ``error BIN SLOT``
     - flip two bits of the SRAM word of that slot and bin

All values are hexadecimal. ``FLAGS`` is ``-``, ``S`` (any source), ``T`` (any
tag) or ``ST``. ``BIN`` is the bin that the hash gives with the reset seed of
0, and is there for checking only. The cases use context 0x0001 with tags
0x000001 and 0x000100, which both fall in bin 0x00. Source 0x000005 matches
the arrivals, and source 0x000009 marks filler posts that match none.
``req_valid`` is high on every cycle of a request line, so consecutive
request lines are accepted back to back.

An error line takes no cycle. The bench flips the word at the falling edge of
``clk`` in cycle 3 of the next request, before that request's SRAM read is
clocked. The slot is numbered as in Riverview-TME interface, section Matching
(``bank x WAYS + way``).

The RTL writes a post to the array at E(k+11) at the earliest, one cycle after
the model's commit. In ``flush_clears_flags`` and ``consume_clears_flags`` the
flip therefore lands while the post's write still waits in the write buffer.
The arrival takes the buffered copy and the write then overwrites the flip, so
those two cases pass without reaching the flags that they name. The bench
marks both with a named exception, which becomes a miss if the flip ever lands
after the write. Copies with one more idle cycle, in
``tests/cases/model_cases_retimed.txt``, read the flipped word as intended.

Findings
--------

The figures here come from the model runs of section Runs, recorded with
commit ``6e6398f``.

* One reading of the plan loses receives. The plan's pipeline table has the
  banks commit a decision in cycle 9, and Partition ports has the bank
  capture ``dec_`` in a register at edge E9. If that capture register sits
  in front of the valid bits and the write buffer, they change one cycle
  late. The model then fails on ``post P``, two idle cycles and ``post Q``,
  because the free-way mask of Q does not yet show P and Q takes P's way.
  The same change also loses ``post P``, six idle cycles and ``arrive``,
  since the arrival reads before P's valid bit and write are visible and P
  has left the in-flight table. We worked that second trace out by hand.
  The model did not print it, because the first one is shorter. We
  therefore take the commit to mean that the valid bits and the write
  buffer load at E9 from the ``dec_`` port, and the model passes only with
  that. A design that keeps a capture register must look through it in the
  cycle 3 read, the write buffer search and the free-way mask. Cases
  ``forward_from_write_buffer`` and ``free_way_three_ahead`` cover both.
* The list must lag the arbiter by exactly one decision. A held post wins
  only when nothing else hits, which is right only while every held post is
  younger than every list candidate. If the list compare for operation k
  already sees the any-tag post of k-1, then ``post P`` (tagged), ``post L``
  (any tag) and a matching ``arrive`` return L although P is older. The
  plan's list, which offers its hits with the decisions up to k-2, passes.
  Cases ``list_behind_held_post`` and ``list_behind_held_post_gap``.
* The arbiter's rule that an allocate clears the uncorrectable flag of its
  own way is never needed. A way can only be allocated in the window after
  the consume or drop that freed it, which has already cleared the flag. A
  copy without that clearing passes the whole errors cut (1,180,694 states).
  The rule is harmless and stays.
* The write buffer never held more than 6 waiting writes in the errors cut,
  against the bound of 7 that a commit at E9 gives. A copy with the limit
  set to 5 fails and one with 6 passes. The bound needs seven posts to one
  bank in a row, which one bin with three live receives cannot give, so the
  model does not test it. The RTL commits one cycle later, from a registered
  ``dec_``, and its bound is 8 (the plan, section Write buffer), which the
  model does not cover either. The bench covers it instead. It counts each
  bank's waiting writes from the SRAM model, misses above 8, and fills one
  buffer to 8 writes in ``+test=model_cases``, which passes
  (``release-1.1b``).

No other counterexample was found in the plan.

Message model
-------------

The host sends arrivals, posts, flushes and requests that change nothing
(a configuration read or an empty cycle), with at most two in flight. The
engine takes one request at a time and returns one result for each. Inside,
the banks answer operation k with the decisions up to k-3 applied, the list
with those up to k-2, and the arbiter replays k-2 and k-1 oldest first on
the bank candidates, replays k-1 on the list and offers the posts of k-2 and
k-1 as held posts. Then the banks commit k-2 and the list k-1.

The model has one context, tags 0x000001 and 0x000100, two sources, one bin
of two banks with one way each, and a list of two. Posts name the first
source or any source, so arrivals from the second source match only
any-source receives. Any-source posts use the first tag only.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - a consumed receive was posted, is still live in the host's record and
       matches the arrival
   * - order
     - it is the oldest matching live receive in post order, and an arrival
       without a hit has no matching live receive
   * - data
     - the receive that a bank or the list removes carries the handle that
       the result returned, and the list flag is right
   * - full bin and list
     - bin full and list full are returned exactly when every slot is live
   * - unexpected message
     - a result with no request waiting, or for another kind of request, is
       an error, and so is a decision that consumes a free way or allocates
       a live one
   * - deadlock
     - no state without a next step, and from every state all results can
       still arrive (rumur liveness)

Pipeline model
--------------

The model is the plan's pipeline from cycle 3 to the commit, one rule firing
per clock cycle. Cycles 0 to 2 only delay a request, so a request enters at
its SRAM read. Stamps are taken in request order as in cycle 1.

* Each bank reads the valid bits, the SRAM word and the newest buffered
  write of each way in cycle 3, and compares there. Nothing changes the read
  data in cycles 4 to 6.
* A committed post waits in the bank's write buffer of 8 entries, which
  drains one write in each cycle whose cycle 3 slot holds no arrival.
* Every decision committed after an arrival's read reaches that arrival's
  view in order, which gives the in-flight table for posts k-6 to k-3 and
  the consumes, drops and flushes of the same operations.
* In cycle 7 the bank offers its three oldest hits, its uncorrectable flags
  and the free-way mask from the valid bits. The list offers its hits with
  the decisions up to k-2.
* In cycle 8 the arbiter replays k-2 and k-1 on the bank candidates, k-1 on
  the list, offers the posts of k-2 and k-1 as held posts, and decides.
* The decision commits at the end of cycle 9 into the valid bits and the
  write buffer. The list takes it at the end of cycle 8.
* Between any two cycles, two bits of a live SRAM word can flip.

The model has two banks of three ways, one bin and a list of two. Every
arrival and every post carry the same match field, so each post matches
each arrival. At most three receives are live, and at most one SRAM word is
bad.

The sequential model takes each request in its cycle 3, in request order,
and keeps the expected result until cycle 8. An error counts for the
requests that read after it, so it marks the receive bad in the sequential
model only if that receive is still live there and held in that word.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - results
     - status, hit, list flag and handle equal the sequential model's
   * - decisions
     - every consume, allocate and drop names the slot that the sequential
       model chose
   * - data
     - a committed consume removes the receive whose handle was returned
   * - write buffer
     - no bank holds more than 7 writes after any edge, and an allocate
       never finds the buffer full
   * - consistency
     - a valid way holds its receive in the SRAM or the write buffer
   * - deadlock
     - no state without a next cycle

The full model takes 18 minutes on one thread, so ``make pipeline`` runs
two cuts. The errors cut has no any-tag posts. The list cut has no
memory errors and numbers the slots with the banks interleaved
(``way x BANKS + bank``). With at most three live receives, the
specification's order keeps every receive in bank 0, and the interleaved
order is needed to reach bank 1 and the compare between banks. The slot
order shows at the ports only when two receives are bad at once, which the
model never has. ``make pipeline-full`` runs the whole model.

Runs
----

The runs below are those recorded with the models of commit ``6e6398f``,
and ``model/`` has not changed since. ``make model`` is not part of
``make signoff``, so ``release-1.1b`` did not run it. They used rumur
2025.02.02 with the verifiers built at ``-O2 -mcx16``.

.. list-table::
   :header-rows: 1

   * - Model
     - Threads
     - States
     - Rules fired
     - Time
     - Result
   * - messages
     - 2
     - 4,023,999
     - 8,332,401
     - 130 s
     - pass
   * - pipeline, errors cut
     - 2
     - 1,180,694
     - 5,054,108
     - 78 s
     - pass
   * - pipeline, list cut
     - 2
     - 1,561,921
     - 7,583,793
     - 120 s
     - pass
   * - pipeline, full
     - 1
     - 6,879,714
     - 35,474,189
     - 1084 s
     - pass
   * - pipeline, full, banks interleaved
     - 1
     - 6,208,562
     - 32,067,903
     - 957 s
     - pass

``make -C model`` took 5 min 55 s in all, compiles included, so each
model finishes within five minutes on two threads. Each full run was made
once with ``make pipeline-full THREADS=1``, the interleaved one on a copy
with ``INTERLEAVE`` set to true. Both ran before a last edit of
``pipeline.m`` that removed a guard which was always true and changed
comments, so they were not repeated on the final text.

The bench plays the 17 cases of ``tests/cases/model_counterexamples.txt``,
the two retimed copies and the directed pipeline cases in
``+test=model_cases``. The run passes on the RTL and on the synthesized and
final netlists of the top, as the ``bench`` and ``gatesim`` checks of the
``release-1.1b`` sign-off run recorded.

Mutants
-------

Each mutant changes one rule with sed and must fail. Pipeline mutants start
from the errors cut, except the list one, which starts from the list cut.
With one thread the search is breadth first, so each trace is a shortest
one. Traces list one operation per cycle and leave out the idle cycles that
only carry the failing request to its decision. All 17 were caught, and the
unmodified models pass (commit ``6e6398f``, not repeated since).

The gates fail too. ``make messages`` with the tournament reversed stops
with ``not the oldest matching receive`` and exit 2, and ``make mutants``
with the two-hit mutant taken from the list cut, where no bank holds three
receives, reports ``no property failed`` and exits 2.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Trace
     - Failed check
   * - pipeline-no-forward
     - no write buffer search in cycle 3
     - post P, 6 idle, arrive
     - result hit (P missed)
   * - pipeline-late-commit
     - valid bits and write buffer load one cycle late
     - post P, 2 idle, post Q
     - decision slot (Q takes P's way)
   * - pipeline-table-misses-k3
     - in-flight table covers k-6 to k-4
     - post P, 2 idle, arrive
     - result hit
   * - pipeline-flush-keeps-flags
     - replayed flush leaves uncorrectable flags
     - post P, 6 idle, flush, error slot 0, arrive
     - result status
   * - pipeline-consume-keeps-flags
     - replayed consume leaves the flag of its way
     - post P, 5 idle, arrive, idle, error slot 0, arrive
     - result status
   * - pipeline-replay-order
     - k-1 replayed before k-2
     - post P, arrive, post Q
     - decision slot
   * - pipeline-no-held-posts
     - no held posts
     - post P, arrive
     - result hit
   * - pipeline-two-hits
     - banks offer two hits
     - post, post, post, arrive, arrive, arrive
     - result hit
   * - pipeline-drain-when-idle
     - drains only in idle cycles
     - post x3, flush, post x3, flush, post x2, arrive x6
     - write buffer bound
   * - pipeline-no-list-replay
     - list candidates not replayed
     - post T, post T
     - decision slot
   * - messages-list-early
     - list sees the decision of k-1
     - post P, post L (T), arrive
     - order
   * - messages-replay-once
     - banks replay only k-1
     - post, post, post
     - full bin
   * - messages-held-after-consume
     - a consumed post of k-2 stays held
     - post P, arrive, arrive
     - ownership
   * - messages-wrong-bank
     - a consume clears the other bank's way
     - post P, arrive, arrive, arrive
     - data (consume of a free way)
   * - messages-youngest-wins
     - tournament picks the youngest
     - post P, post L (T), arrive (other source), arrive
     - order
   * - messages-no-idle-result
     - no result for a request that changes nothing
     - read, arrive
     - unexpected message
   * - messages-waits-for-next
     - engine needs a second request before it answers the first
     - (no finite trace)
     - liveness

Decisions
---------

The plan leaves these open, and the models fix them as follows.

* A decision commits into the valid bits and the write buffer at E9, as in
  the first finding.
* The list offers its hits with the decisions up to k-2 and the arbiter
  replays k-1 on them, as in the second finding.
* The arbiter holds the last two posts of either kind. An any-tag post of
  k-2 is then offered twice, by the list and as a held post. That is
  harmless, since the held post counts only when nothing else hits and the
  replay of k-1 removes both or neither.
* Of two held posts the one of k-2 wins.
* Decisions reach an arrival's view in order, so for each way the last
  decision of k-6 to k-3 wins. A consume followed by an allocate of the same
  way leaves the new post.
* The uncorrectable flag of a way counts only while the way is live in that
  view, so a valid bit set after the read never turns an old word into an
  error, as it never turns it into a hit.
* An SRAM error counts for the requests whose read follows it. The
  sequential model places it there.
* The arbiter sends a decision to every bank for every operation, with
  ``dec_valid`` low where nothing changes. The message model pairs them by
  order, as the banks do by cycle.

Left out
--------

* Bin full in the pipeline model, since three live receives never fill six
  ways. It is covered by the message model.
* The ranking of three hits in a bank together with any receive in bank 1,
  since three live receives reach only one of them in either slot order.
* A receive that does not match, any-source and any-tag compares, second
  contexts and tags in the pipeline model. Every post matches every arrival
  there. The message model has them.
* More than one bad word, corrected single-bit errors and the event
  counters.
* Stamp wrap and the aged status. Both models compare stamps by post order,
  which is what the 32-bit age compare gives below the specification's age
  limit, and renumber stamps every step.
* Handles in the message model are the post's stamp, so a design that swaps
  stamp and handle would pass.
* Truncation to three hits with more than three ways, and the list's two
  hits with more than two slots.
* Configuration registers other than the flush, the hash and other bins,
  resets, MBIST and ``req_ready``.
* Write buffer occupancy above 6, as in the fourth finding.
* Two consumes in one bank within the window in the message model, whose
  banks have one way each. The pipeline model has them.
* The cycle-level timing inside the message model, which is the pipeline
  model's job, and the ECC itself.
