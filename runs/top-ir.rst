Top static IR drop
==================

The top's last sign-off run (``build/signoff/tme_top``, on the routed
``6_final.odb``) read a static drop of 4.958% on VDD, worst at ``u_bank3``,
and 4.979% on VSS, worst at ``u_bank2``. The specification allows 3% a rail,
shared as 2% for the top and 1% for each partition, and the partitions alone
drop 0.41% and 0.18%. We traced the drop to the top's M9 and M8 and to the
way the partitions are modelled, changed the M8 and M9 straps, and judged the
new grid before routing.

Method
------

The sign-off session represents each partition by one node at its centre.
That node is joined with no resistance to the middle of every M6 pin rectangle
of the partition, so the partition's whole current enters its M6 pins from the
top's V6 vias and then runs along the pins to their centres. The feed points
are four 1.6 um squares a bump on the M9 strap under it, taken from the bump
file. M7, M8 and M9 are taken at 0.401 ohm a square, V6 and V7 at 8.2 ohm a
cut and V8 at 6.3.

We repeated that session with OpenROAD's ``analyze_power_grid`` (same layer
resistances, same instance powers, same feed points) on the routed database,
after removing the top's supply wires and building the grid again from the
old or the new ``pdn.tcl``. The rebuilt old grid read 34.71 mV (4.96%) at
``u_bank3``, the same as sign-off, so the method is calibrated. Each grid was
also built alone from a copy of ``2_2_scan.odb`` (``TME_BUILD`` pointing into
``build/ir_dev``), and ``check_power_grid`` passed on VDD and VSS for both.
Every analysis took about 12 minutes and 6 GB on one thread.

To see where the drop builds up, we summed I\ :sup:`2`\ R over the segments of
each layer in the current files and divided by the total current (172.5 mA).
That gives the part of the current-weighted mean drop that each layer causes.
Partitions draw 93% of the power, so the figure is close to the drop at the
partition nodes. M6 is split into the partitions' pins and the top's own
straps. The lower layers and the vias are left out of the split, and the vias
from V6 to V8 added under 0.1 mV together.

Cause
-----

On the old grid each rail's M8 straps sat 15 um away from its bump rows (VDD
M8 at y = 40, 90 and so on, VDD bumps at y = 25, 75). The feed point nearest
the M8 strap therefore carried the whole bump current along M9. At the bump at
(40, 25) the M9 segment from y = 31 to the M8 strap carries 5.25 mA, which is
12 mV over 9.1 um of a 1.6 um strap. M8 then spread the current over 50 um at
1.6 um width before M7 took it down.

The second large term is inside the partitions' footprints. In
``VDD.current.csv`` every M6 pin of ``u_bank3`` carries current towards
x = 467.019, the bank's centre, rising from 0.06 mA at the ends to 0.38 mA
on each side of the centre. That flow exists only because the partition is
one node joined to the middle of each pin.

.. list-table:: Old grid, VDD, share of the mean drop (rebuilt old grid, ``build/ir_dev/a/old_VDD``)
   :header-rows: 1

   * - Layer
     - Peak segment current
     - I\ :sup:`2`\ R
     - I\ :sup:`2`\ R / I
   * - M9
     - 7.48 mA
     - 1.726 mW
     - 10.0 mV
   * - M8
     - 5.49 mA
     - 0.956 mW
     - 5.5 mV
   * - M7
     - 2.42 mA
     - 0.562 mW
     - 3.3 mV
   * - M6, partition pins
     - 2.64 mA
     - 2.018 mW
     - 11.7 mV
   * - M6, top straps
     - 0.48 mA
     - 0.036 mW
     - 0.2 mV

The sign-off run's own VSS files give the same picture: M9 10.6 mV, M8 5.6,
M7 2.8 and partition pins 10.3.

Hand estimate
-------------

We used a bank current of 38.6 mA (27.0 mW at 0.7 V) over 152 x 127 um and a
bump current of about 5 mA.

* M9, old grid: 0.401 / 1.6 = 0.25 ohm/um, and 9.1 um from the last feed
  point to M8 gives 2.3 ohm. At 5.25 mA that is 12 mV.
* M8, old grid: a 25 um half span at 1.6 um is 6.3 ohm. Half the bump current
  spread evenly along it drops 2.6 mA x 6.3 / 2 = 8 mV at the far end.
* M7: 0.401 / 0.544 = 0.74 ohm/um. A strap 10.8 um from its neighbour collects
  22 uA/um over the banks, and with M8 rows 50 um apart the middle of a span
  drops 22e-6 x 0.74 x 50\ :sup:`2` / 8 = 5 mV when the load is spread evenly.
* V6: 28 cuts at 8.2 ohm is 0.29 ohm a via, 0.6 mV at the peak 2.1 mA.
* M8, new grid: three 2 um straps make 6 um, and a 25 um half span is then
  1.7 ohm, about 2 mV.

The current files agree with these to within a factor of two. The mean
figures lie below the hand estimates' worst points, as they should.

Change
------

Only M8 and M9 changed, because they carry nothing but power.

* Each bump row now has three M8 straps of 2.0 um at a 6 um pitch under its
  16 um pad (VDD at y = 19, 25 and 31, VSS 25 um higher, every 50 um). The
  two outer feed points of each bump lie over an M8 strap and the others are
  2 um from one, so the bump current goes down through V8 where it arrives.
* M9 straps go from 1.6 to 2.0 um with the same centres. The bump file written
  by ``scripts/bump_sources.tcl`` from the new grid is identical to the
  committed one, so it was not regenerated.
* M7 is unchanged. The grid takes 100 straps of 0.544 um over a core width of
  538 um, 10.1% of M7, before and after.
* M8 goes from 6.7% to 22.7% of the core height and M9 from 6.5% to 8.2% of
  the core width. Both stay within the deck's 2 um width limit, and the
  straps of a group are 4 um apart against the 1 um that wide metal needs. V6 keeps
  ``-cut_pitch 0.078`` and V8 ``-cut_pitch 0.114``.

A group of five straps at 3 um, and one of four at 4 um, were tried first.
pdngen built only the straps that were at least 6 um apart and gave no
message, so the script asks for the three that it builds.

Result
------

.. list-table:: Static drop, same method on both grids (``build/ir_dev/a``)
   :header-rows: 1

   * - Node
     - Old VDD
     - New VDD
     - Old VSS
     - New VSS
   * - ``u_bank0``
     - 31.78 mV
     - 11.62 mV
     - 29.27 mV
     - 10.02 mV
   * - ``u_bank1``
     - 33.40 mV
     - 15.05 mV
     - 27.98 mV
     - 9.41 mV
   * - ``u_bank2``
     - 33.07 mV
     - 9.48 mV
     - 34.85 mV
     - 12.62 mV
   * - ``u_bank3``
     - 34.71 mV
     - 12.78 mV
     - 33.88 mV
     - 11.73 mV
   * - ``u_arbiter``
     - 7.62 mV
     - 2.80 mV
     - 6.81 mV
     - 2.37 mV
   * - Worst cell (channel at y = 136 to 141)
     - 21.51 mV
     - 7.78 mV
     - 28.93 mV
     - 8.38 mV
   * - Worst of the net
     - 4.96%
     - 2.15%
     - 4.98%
     - 1.80%

The old VSS column is the sign-off run's own. The others come from the
rebuilt grids on the routed database.

.. list-table:: New grid, share of the mean drop
   :header-rows: 1

   * - Layer
     - VDD
     - VSS
   * - M9
     - 0.15 mV
     - 0.14 mV
   * - M8
     - 3.1 mV
     - 2.9 mV
   * - M7
     - 1.3 mV
     - 1.3 mV
   * - M6, partition pins
     - 6.4 mV
     - 5.6 mV
   * - M6, top straps
     - 0.05 mV
     - 0.04 mV

The channels between the banks of each pair now lie next to a VDD group
(y = 118 to 132) and a VSS group (y = 143 to 157), and their worst cells drop
under 8.4 mV, so they needed no supply of their own.

The partition nodes
-------------------

Of the remaining mean drop, about 6 mV on each rail (a little over half) lies
in the partitions' M6 pins, between the top's V6 vias and the centre of each
pin. If the same current entered evenly over all of a partition's M6 pins,
each V6 via would feed its own stretch of pin and that lateral flow would
mostly vanish. We therefore estimate that the one-node representation adds
about 6 mV (0.9%) to the partition nodes on the new grid and about 11 mV
(1.6%) on the old one. The top's own path, from feed point to V6, then leaves
about 5 mV (0.7%). This is an estimate from the current files, not a solved
network with the current spread over the pins. The worst point under an even
load would also move to the pins farthest from an M8 group, which the
estimate does not give.

Open points
-----------

* VDD still misses the top's share at ``u_bank1`` (15.05 mV, 2.15% against
  2%) under the sign-off model. VDD and VSS with the partitions' own figures
  (2.56% and 1.98%) are within the 3% of the specification. ``u_bank1`` lies
  under the last VDD bump row (y = 225), and 44 um of M7 run above it to the
  die's edge with no VDD row of M8. That was seen but not changed here.
* The new grid was not routed, so its sign-off figures, the DRC deck on the
  wide M8 and M9 groups and the V8 arrays, and the top's routing over the new
  M8 are unchecked. The drop was computed at the routed database's cell
  placement, on a grid rebuilt over that database's wiring.
* Current density was not judged. ASAP7 gives no limits.
* ``write_pg_spice`` stopped with ``map::at`` in our session, so node
  voltages along the path were not solved. The split by layer above comes
  from I\ :sup:`2`\ R in the current files instead.
