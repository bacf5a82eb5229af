Fourth pass: the top rebuilt from its floorplan
===============================================

Scripts of commit ``6dbddae``, constraints of the commit that adds this record. The partitions are the databases of
``second-pass``, with their timing views written again by the new view
session (``flow/views.tcl``), which reads back its extraction; their own
sign-off runs of ``second-pass`` stand, since nothing in their databases
changed. The top was built again from its floorplan with 8 threads (6 for
the tree and global route stages), through the change stage, fill, GDS and
views, and the sign-off command ran on it with ``-j 12 --record``.

The stage scripts that this run used first named each partition clock
branch net as its repeater (``partition_clk_u_arbiter_0`` for both), which
sign-off's netlist reader refused. The 23 nets were renamed on the run's
``5_3_eco`` and ``5_4_fill`` databases to the names that the committed
``flow/cts.tcl`` now gives them (``..._net``), and ``6_final`` and the GDS
were written again. Only names changed, and the stages before were not run
again with the corrected script.

What changed for the top
------------------------

* Test-mode clocking: the clock mux's feed and test-mode hold repair
  (``test-clocks``), and a port buffer on every scan input.
* Slew repaired 30% under the limit before routing (``slew``).
* Partition views with their extraction, and a clock branch of its own for
  each partition pin, balanced at both corners (``clock-levels``).
* Top grid with M8 straps under the bump rows (``top-ir``).
* Change stage that routes only what it changed (``eco-incremental``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - ``4_1_cts``
     - 323 s
     - setup +7.2 ps, hold +15.0 ps (placement estimate); 848 delay
       buffers to the 480 ps target, 23 branch repeaters, 11 buffers on the
       test clock feed, 1,241 + 12 hold buffers
   * - ``5_1_grt``
     - 430 s
     - setup -2.0 ps (TNS -10.5 ps), hold +15.0 ps, no overflow; 128
       buffers for 93 slew misses
   * - ``5_2_route``
     - 1,738 s
     - 0 violations, 19.1 GB
   * - ``5_3_eco``
     - 2,965 s
     - before: setup +13.2 ps, hold -2.2 ps, 2 nets over the slew limit.
       Round 1: 14 clock copies, 2 nets buffered, 93 cells changed, 194
       nets routed again, 0 violations; setup +28.8 ps, hold +3.4 ps.
       Round 2: 1 copy, 1 net buffered, 31 cells changed, 60 nets routed
       again, 0 violations; setup +33.6 ps, hold +11.0 ps, no slew miss,
       no clock pin over 55 ps at TT

After the change stage: 7,746 cells, 5,074 buffers, 528 SLVT (6.8%),
1,409 flops, utilization 60.1% (``5_3_eco.rpt``).

Sign-off
--------

Whole run, 5,327 s (``build/signoff/tme_top``):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1829 s
   PASS  grid         7 of 7 items passed, 2242 s
   PASS  crossings    8 of 8 items passed, 2281 s
   PASS  drc          3 of 3 items passed, 4061 s
   PASS  electrical   25 of 25 items passed, 4346 s
   FAIL  slack        57 of 60 items passed, 4346 s
         fail output_setup/func/SS: -0.039063 ns (at least 0), u_bank0/scan_out[1] to scan_out[1]
   PASS  clocks       26 of 26 items passed, 4674 s
   OPEN  ir           1 of 2 items passed, 5327 s
         fail drop/VDD: 2.1481 % (at most 2), 15 mV at u_bank1 (467.019, 205.008)
   SIGNOFF FAIL tme_top (not signed off): 27 passed; failed: slack; open: ir

Hold passes in every mode and corner (worst +9.1 ps, shift and capture at
FF), and port register skew is 39.2 ps. Power is 121.9 mW.

The six setup misses in func, capture and mbist at SS all run from a
partition's ``clk`` through its ``scan_out`` pin to a top ``scan_out`` port
(-39.1 ps worst). The partitions' views keep their clock to ``scan_out`` arcs
with scan enable free, for shift, and now carry the partitions' real clock
tree and wires, so the top times these ports against the 500 ps output
budget in modes where every chain end is held low by ``scan_en``. The
functional and capture constraints now take the scan ports out of setup
(comment at SCAN PORTS in ``constraints/tme_top/tck_modes.sdc`` and
``capture.sdc``), with the testbench's ``a_scan_quiet`` and the netlist's
equivalence with the RTL at ``scan_en`` low as the reasons. The constraint
checks were run again on the same layout (``top-timing``):

.. list-table::
   :header-rows: 1

   * - Run
     - Exceptions
     - Result
   * - ``top-timing`` (``build/signoff/top_timing``)
     - setup false paths from ``scan_in*`` and to ``scan_out*``
     - slack passes (setup +31.7 ps at SS, hold +9.1 ps), clocks,
       electrical, sdc and exceptions pass; constrained fails: the path from
       ``scan_in[142]`` to ``u_bist_tdr/run/SI``, a clk to tck crossing in
       func and mbist, lost its bound
   * - ``top-timing2`` (``build/signoff/top_timing2``)
     - the false path from ``scan_in*`` only to clk's registers, so the
       crossing keeps its bound
     - every check of the run passes: slack 60 of 60 (setup +16.9 ps at SS,
       ``scan_in[142]`` to ``u_bist_tdr/run``, a crossing bounded at
       1000 ps; hold +9.1 ps), clocks, electrical, constrained, exceptions
       and sdc



Own checks
----------

* Utilization 60.1%, SLVT 6.8%, channels 9.95 um: pass.
* Scan chains: 145 chains of 26 to 173 flops, shift simulation passes (the
  partitions' chains and shift pass too, on their ``second-pass``
  databases).
* Four-state check: passes.
* IR share: the top's own share fails (2.148% VDD against 2%); top and
  worst partition 2.489% (VDD) and 2.210% (VSS) against 3%.
* Flat timing (with the constraints of ``top-timing2``): hold passes
  everywhere (+4.9 ps worst, func at FF). Setup misses at SS by 19.2 ps in
  func and mbist, from ``scan_in[142]`` to ``u_bist_tdr/run`` (the crossing
  bound of 1000 ps, counted from a port reference at the flat mean of
  518 ps), and by 4.9 ps in capture and 4.0 ps in func on ``req_valid`` to
  the ingress clock gates (``clock-levels``).
* Clock levels, now on the sign-off runs' extraction: 16 failures
  (``clock-levels``).


What did not run
----------------

* The partitions were not built again, so the scan input buffers and the
  other script changes that reach them are not yet in their databases.
* ``make signoff`` from an empty build folder was not run in this pass.
