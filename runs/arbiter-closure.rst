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

Result outputs after the closing run
------------------------------------

In the closing run (``closure``) the arbiter missed setup by 0.4 ps at SS
at ``res_handle[6]``. The change stage then read +14.4 ps on the same path,
and the miss went to sign-off unrepaired. Two causes were found.

* The port budgets count from the register nearest the mean clock arrival,
  and that register is picked when the SDC is read. The stages read the SDC
  before any wire was estimated, and picked a register whose clock came
  15 ps later on real wires than the one that sign-off picks. The stages
  now read the SDC once with ideal budgets, estimate the wires on the
  placement, and read it again. The change stage reads it after its first
  extraction (``9669813``).
* The output register stood beside its fan-in, far from its port. Its
  first buffer (``place4187``) stood at (39.7, 20.8) um and the port at
  (70.6, 81.6) um, and the register reached the pin through two repair
  buffers and an inverter. Its input path had 46.5 ps of slack.
  ``repair_timing`` found no move on it in the change stage (``RSZ-0075``,
  no buffered net for the register's ``QN``). From the first extraction of
  the trial below with the registers left in place, SS alone (arrival in
  ps):

.. code-block:: text

   res_handle[6]$_DFF_P_/CLK  SDFHx4_ASAP7_75t_SL   236.9
   res_handle[6]$_DFF_P_/QN   SDFHx4_ASAP7_75t_SL   285.5
   place4187/Y                BUFx12f_ASAP7_75t_SL  305.6
   _2955_/Y                   INVx3_ASAP7_75t_SL    332.2
   place4113/Y                BUFx6f_ASAP7_75t_SL   352.3
   output908/Y                BUFx12f_ASAP7_75t_SL  376.7
   res_handle[6] (out)                              377.6
   data required time                               377.0
   slack (VIOLATED)                                  -0.6

The placement stage now moves each output register, with the single-load
cells between it and its port buffer, half of the way to that buffer. The
scan inputs do not count as loads, because the chains are stitched later.
Trial runs of the arbiter from the closing run's global placement
(``output-trial``), at global route with the router's estimate:

.. list-table:: Arbiter at global route
   :header-rows: 1

   * - Output registers
     - Worst output
     - Worst slack
     - Register inputs
   * - left in place
     - -2.8 ps (``res_handle[6]``)
     - +3.8 ps
     - not the worst
   * - moved the whole way
     - +16.8 ps
     - -5.7 ps
     - -4.9 ps (``res_handle[8]``)
   * - moved half of the way
     - +10.9 ps
     - +10.9 ps
     - +10.9 ps or more

With the registers left in place and the budgets read on the placement
wires, the change stage still read -2.0 ps at ``res_handle[6]`` on the
trial's first extraction, with three corners loaded, and could not repair
it (``RSZ-0075``).
