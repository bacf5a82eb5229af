Arbiter candidate paths
=======================

The trial placement left the arbiter 38.3 ps short on the paths from the
candidate pins through the age tournament (``trial-placement``). Global
routing and the clock tree then took another 40 to 50 ps from the same
paths. They were closed by synthesis settings and four RTL changes, each
run through the bench (12 runs passing) before the flow.

==========================================  ===========  =========  ==========
Change                                      Stage        Setup WNS  RTL
==========================================  ===========  =========  ==========
trial netlist                               placement    -38.3 ps   ``2f370ac``
list consume registered, applied as a mask  placement    -29.3 ps   ``9fdaabd``
ABC's area script (maps for delay)          placement    -1.9 ps    ``9fdaabd``
same, stock clock tree                      tree         -36.4 ps   ``9fdaabd``
same, split gates and root tree             global route -75.0 ps   ``9fdaabd``
tournament hit taken from the entrants      tree         -17.1 ps   ``76634da``
handle and decision valid select the        tree         +0.4 ps    ``3ffe38c``
winner last, per-bank decision kind, 20 ps
setup margin in repair
same                                        global route +2.2 ps    ``3ffe38c``
==========================================  ===========  =========  ==========

Slack is at SS in func mode. Placement and tree figures use placement
parasitics, global route figures the router's estimate. The synthesis
setting is in the arbiter's flow configuration from commit ``3accf6f``.

What each change did
--------------------

* The list's valid bits took the tournament result in the same cycle. The
  consume is now registered and masks the valid bits in the next cycle. A
  slot is never written and consumed by the same operation, so the visible
  valid bits are the same in every cycle.
* ABC's area script maps for delay on this kit. It took 15% more cell area
  (3,093 to 3,562 um2 before placement) and 7,000 more cells.
* The tournament hit was the OR of the five winners (an ``OR5x2`` at 57 ps).
  Every set of valid entrants has exactly one winner, so the hit is now the
  OR of the entrants' valid bits, and an assertion holds the two equal.
* The result handle was a chain of ``AO22`` and ``AO21`` cells in which the
  winner entered first. Each entrant's handle is now masked with the consume
  ahead of the winner. Each bank's decision valid takes its own win as the
  last term.
* Synthesis merged the four equal decision-kind registers into one, whose
  wires to the four sides of the arbiter missed the output budget by 21 ps.
  Each bank's kind now looks at its own slots, which changes it only where
  that bank's decision is not valid.

The arbiter is 33,662 cells after fill, against the plan's 19,000. The whole
sign-off run on the routed arbiter is in ``first-pass``.
