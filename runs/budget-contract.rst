Partition outputs in flat timing: where the 30 ps came from
===========================================================

In ``closure-3`` the budget check found the banks' candidates 29.3 to
31.4 ps later in flat timing than their share, the arbiter's result
28.1 ps, the BIST fail flags 7.7 to 10.1 ps and the decisions 3.4 to
12.6 ps, while every partition met the same shares in its own sign-off
(the worst, ``cand_handle[55]``, with +0.09 ps). Two readings were open.
Either flat timing launches on the late arrival of the whole clock path
and the partitions' own runs charge only their own trees, or the own runs
already charge their spread on port paths and the lateness is in the
output path, the driver into the top's real wire against the lumped load
of the SDC. We compared, before changing anything, the own sign-off path
and the flat path of the worst output of each group, line by line.

Method
------

All figures are from ``closure-3`` at SS in func mode. The own paths come
from a session on each partition's sign-off layout and extraction with its
``func.sdc`` (the sign-off run's ``setup.rpt`` gives the same slack to the
last digit, +3.8 ps for ``res_handle[2]``). The flat paths come from a
flat timing session of the whole design with the top's SDC, reported
through the driver inside the partition. Late and early means are over the
registers of each level, SRAMs left out.

The timer's reference edge
--------------------------

A port delay here has a reference register (``-reference_pin``, the
register nearest the level's mean arrival). The own reports show which of
its arrivals OpenSTA takes. On a max path the reference is taken at its
late arrival, with the same derated delays as the launch on the shared
part of the tree and no common-path credit:

::

   launch   ^ clkbuf_0_clk/Y        47.1   130.3       (tme_bank, cand_handle[55])
   capture  ^ clkbuf_0_clk/Y        47.1  1130.3
            ^ u_wbuf/gen_slot[7].word[86]$_DFF_P_/CLK   1334.1
              clock reconvergence pessimism    0.0
              output external delay       -830.0

On a min path it is taken at its early arrival (the arbiter's
``res_handle[2]`` hold check ends at the reference's early 196.4 ps, where
its late arrival is 233.4 ps). So a partition's own run charges, on an
output, only the launching register's offset from the reference at the
same edge, and none of the late against early spread. The first reading
is right and the plan's reading, that the own run requires an output
against the reference's early arrival, is not borne out.

Line by line
------------

.. list-table:: Worst output of each group, func at SS, ``closure-3`` (ps)
   :header-rows: 1

   * - Output
     - Own: launch after reference
     - Own: clock to port (load)
     - Own: used of 140
     - Flat: launch after late mean
     - Flat: clock to driver output (load)
     - Flat: used after late mean
     - Flat: used after midway mean
   * - ``u_bank2/cand_handle[55]``
     - +4.5
     - 135.5 (25.6 fF)
     - 140.0
     - +5.2
     - 126.7 (19.6 fF)
     - 131.9
     - 169.4
   * - ``u_bank0/bist_fail[3]``
     - -30.5
     - 152.9 (25.3 fF)
     - 122.4
     - -32.4
     - 143.8 (4.2 fF)
     - 111.4
     - 150.1
   * - ``u_arbiter/res_handle[2]``
     - +24.2
     - 112.0 (15.2 fF)
     - 136.2
     - +24.4
     - 105.1 (2.1 fF)
     - 129.5
     - 168.1
   * - ``u_arbiter/dec0_valid``
     - +5.6
     - 119.2 (26.7 fF)
     - 124.8
     - +5.8
     - 108.2 (23.7 fF)
     - 114.0
     - 152.6

The launching register's offset is the same in both to 2 ps. The output
path is 7 to 11 ps faster in flat timing than in the own run, because the
SDC's loads (15 to 25 fF) are above the driver's real load and the own
path also counts the wire to the port. The whole lateness is the edge the
flat figures were counted from: the budget check took the midway mean,
while the timer takes the late arrival, and the late mean lies 37.5 to
38.6 ps after the midway one at SS. Counted from the late mean, every
output is within its share. The banks' candidates keep 7.3 to 8.1 ps of
it, under the 10 ps that the contract wants, and the arbiter's result
10.5 ps.

What changed
------------

* The budget check counts latest arrivals from the late mean and earliest
  ones from the early mean, the edges the timer uses. An input adds the
  receiving partition's uncharged spread (its late less early mean in flat
  timing less the same in its own run) less the common-path credit between
  sender and receiver. Every output share must keep 10 ps in flat timing.
* The clock levels check holds each sender and receiver pair, in every mode
  and corner, with the same terms, and the four banks inside a 20 ps
  envelope. Its old definition (late against early mean of two trees
  composed from separate sessions, one 40 ps allowance) failed 18 of 18
  pairs and corners in ``closure-3`` at 41.3 to 93.6 ps.
* The flat and clock level sessions read the sequential libraries without
  the ICG's clock condition, as the sign-off command does. Before, in shift
  mode with ``scan_en`` held high, only 434 of the bank's 5,136 registers
  had a clock in those sessions, so flat shift timing and the shift means
  left the registers behind clock gates out. With them, flat shift hold is
  +11.3 ps at SS and +6.7 ps at FF on ``closure-3`` (it read +4.7 and
  +9.2 ps).
* The partitions' flow repairs outputs against their share less 10 ps
  (``output_margin``), since the banks' candidates had no room, and the
  arbiter's scan inputs and reset take minimum delays of -31 and -21 ps
  after arriving up to 21.0 and 10.4 ps before its early mean.

Terms measured on ``closure-3``
-------------------------------

.. list-table:: Uncharged spread and credits, ps
   :header-rows: 1

   * - Term
     - SS
     - FF
   * - Arbiter, late less early mean, flat / own
     - 77.2 / 36.4
     - 46.2 / 19.2
   * - Bank, late less early mean, flat / own
     - 74.1 to 77.4 / 49.5
     - 43.6 to 47.5 / 28.0
   * - Uncharged spread, arbiter
     - 40.7
     - 27.0
   * - Uncharged spread, banks
     - 24.5 to 27.8
     - 15.6 to 19.5
   * - Common-path credit, between partitions
     - 14.6
     - 6.6
   * - Common-path credit, top and partition
     - 0.0
     - 0.0

With these, the worst pair skews on ``closure-3`` are 48.4 ps from the
arbiter to ``u_bank1`` and 44.1 ps from the top to ``u_bank1`` (func and
shift at SS), 15.3 ps from ``u_bank0`` to the arbiter (FF) and 19.1 ps from
the arbiter to the top. The four banks' late means spread over 16.4 ps at
FF and their early means over 13.2 ps at SS. The allowances that follow
from them are derived in the plan (Budgets).

Not checked here: the terms at TT, where the sign-off command judges only
clock slew, and the common-path credit inside a partition, which the own
runs do not give and the checks leave out.
