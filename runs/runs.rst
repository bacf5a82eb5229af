Runs
====

One row for each run that decided something. Slack is setup at the slow
corner in func mode with ideal clocks after placement, unless the stage says
otherwise. A dash means that the stage does not give the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2, cells with taps)
   * - ``trial-placement``
     - ``tme_bank``
     - detailed placement
     - +0.9
     - 0.0
     - not run
     - not run
     - not run
     - 4,438 (and 5,618 of SRAM)
   * - ``trial-placement``
     - ``tme_arbiter``
     - detailed placement
     - -38.3
     - -1,252
     - not run
     - not run
     - not run
     - 3,364
   * - ``trial-placement``
     - ``tme_top``
     - detailed placement, partitions as placed views
     - +60.1
     - 0.0
     - not run
     - not run
     - not run
     - 1,001 (and 83,084 of partitions)
   * - ``top-mutants``
     - ``tme_top``
     - RTL testbench, coverage and mutants (29 of 30, 19 of 20 caught)
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``clock-tree``
     - ``tme_bank``, ``tme_arbiter``
     - clock tree, stock builder against split gates
     - -75 before repair, then -3.6 (bank); -36.4, then +0.4 (arbiter)
     - -
     - -
     - -
     - -
     - -
   * - ``arbiter-closure``
     - ``tme_arbiter``
     - global route
     - +2.2
     - 0.0
     - met
     - 0
     - -
     - -
   * - ``first-pass``
     - ``tme_bank``
     - GDS and whole sign-off (slack at sign-off, every mode and corner)
     - +3.9
     - 0.0
     - +11.5
     - 0
     - sign-off drc passes
     - 5,039 (and 5,618 of SRAM)
   * - ``first-pass``
     - ``tme_arbiter``
     - GDS and whole sign-off (slack at sign-off, every mode and corner)
     - +8.7
     - 0.0
     - +11.6
     - 0
     - sign-off drc passes
     - 4,037
   * - ``top-routing``
     - ``tme_top``
     - global route on first-pass views, wide regions and strapped grid
     - -109.8 before repair, +22.9 after
     - 0.0 after repair
     - +14.7
     - 0
     - not run
     - 1,299 (and 83,926 of partitions)
   * - ``eco``
     - ``tme_bank``
     - routed again after the change (stage report, own extraction)
     - +6.8
     - 0.0
     - +4.9
     - 0
     - 0 router violations
     - -
   * - ``eco``
     - ``tme_arbiter``
     - routed again after the change (stage report, own extraction)
     - +18.0
     - 0.0
     - +6.9
     - 0
     - 0 router violations
     - -
   * - ``second-pass``
     - ``tme_bank``
     - GDS and whole sign-off, SIGNOFF PASS
     - +3.2
     - 0.0
     - +4.9
     - 0
     - sign-off drc passes
     - 5,060 (and 5,618 of SRAM)
   * - ``second-pass``
     - ``tme_arbiter``
     - GDS and whole sign-off, SIGNOFF PASS
     - +6.0
     - 0.0
     - +6.9
     - 0
     - sign-off drc passes
     - 4,030
   * - ``second-pass``
     - ``tme_top``
     - GDS after the change stage (own extraction); no sign-off run
     - +20.5
     - 0.0
     - -15.3
     - 0
     - 0 router violations; DRC not run
     - 1,320 (and 83,926 of partitions)
   * - ``third-pass``
     - ``tme_top``
     - GDS after two change rounds, whole sign-off, SIGNOFF FAIL (clocks; ir, slack, electrical open)
     - +55.3
     - 0.0
     - -106.2 (shift, capture; func +5.6)
     - 0
     - sign-off drc and lvs pass
     - 1,327 (and 83,926 of partitions)
   * - ``fourth-pass``
     - ``tme_top``
     - GDS from the floorplan, incremental change in two rounds, whole sign-off, SIGNOFF FAIL (slack; ir open)
     - -39.1 (scan outputs through partition views)
     - -127.5
     - +9.1
     - 0
     - sign-off drc and lvs pass
     - 1,407 (and 83,926 of partitions)
   * - ``top-timing``
     - ``tme_top``
     - constraint checks on the ``fourth-pass`` layout with setup exceptions on the scan ports; constrained fails (a crossing lost its bound)
     - +31.7
     - 0.0
     - +9.1
     - -
     - -
     - -
   * - ``top-timing2``
     - ``tme_top``
     - the same with the scan input exception narrowed to clk's registers; every check passes
     - +16.9
     - 0.0
     - +9.1
     - -
     - -
     - -
   * - ``fifth-pass``
     - ``tme_bank``
     - whole sign-off, SIGNOFF PASS (clk pin at the south end of the row)
     - +3.5
     - 0.0
     - +1.2
     - 0
     - sign-off drc and lvs pass
     - 5,028 (and 5,618 of SRAM)
   * - ``fifth-pass``
     - ``tme_arbiter``
     - whole sign-off, SIGNOFF FAIL on slack (output setup after the change stage's whole reroute)
     - -1.7
     - -1.7
     - +7.1
     - 0
     - sign-off drc and lvs pass
     - 4,030
   * - ``top_timing5``
     - ``tme_top``
     - fifth-pass top, constraint, timing and IR checks only; electrical and clocks fail
     - +42.7
     - 0.0
     - +10.5
     - 0
     - not run
     - -
   * - ``closure``
     - ``tme_bank``
     - whole sign-off, SIGNOFF PASS
     - +3.5
     - 0.0
     - +1.2
     - 0
     - sign-off drc and lvs pass
     - 5,028
   * - ``closure``
     - ``tme_arbiter``
     - whole sign-off, SIGNOFF OPEN on slack (output setup after the change stage's whole reroute)
     - -0.4
     - -0.4
     - +4.9
     - 0
     - sign-off drc and lvs pass
     - 4,031
   * - ``closure``
     - ``tme_top``
     - whole sign-off, SIGNOFF FAIL on crossings (unlisted scan inputs), two stale pending rows and levels
     - +46.5
     - 0.0
     - +11.5
     - 0
     - sign-off drc and lvs pass
     - 1,364 (and the partitions)
   * - ``branch-trial``
     - ``tme_top``
     - tree stage to detailed route, closing run's synthesis and partition views; clock branches around the partitions, clk centred
     - +18.2 (global route)
     - 0.0
     - +15.0 (global route)
     - 0
     - not run
     - -
   * - ``output-trial``
     - ``tme_arbiter``
     - placement to global route from the closing run's global placement; output registers half of the way to their pins
     - +10.9 (global route)
     - 0.0
     - +15.0 (global route)
     - 0
     - not run
     - -
   * - ``closure-2``
     - ``tme_bank``
     - whole sign-off, SIGNOFF PASS
     - +0.09
     - 0.0
     - +6.1
     - 0
     - sign-off drc and lvs pass
     - 5,099
   * - ``closure-2``
     - ``tme_arbiter``
     - whole sign-off, SIGNOFF FAIL on clocks (one clock pin at 60.9 ps at TT)
     - +3.2
     - 0.0
     - +7.2
     - 0
     - sign-off drc and lvs pass
     - 4,034
   * - ``closure-2``
     - ``tme_top``
     - whole sign-off, SIGNOFF FAIL on levels alone
     - +55.6
     - 0.0
     - +10.4
     - 0
     - sign-off drc and lvs pass
     - 1,213 (and the partitions)
   * - ``arbiter-clock-trial``
     - ``tme_arbiter``
     - change stage with the extra clock round on the routed ``closure-2`` database, then whole sign-off, SIGNOFF PASS
     - +3.8
     - 0.0
     - +8.7
     - 0
     - sign-off drc and lvs pass
     - 4,035
   * - ``wire-trial``
     - ``tme_top``
     - tree stage to detailed route from ``closure-2``'s stitched placement, its bank views and ``arbiter-clock-trial``'s arbiter views; the top's clock wires estimated at M7's resistance
     - +20.5 (global route)
     - 0.0
     - +15.0 (global route)
     - 0
     - 0 router violations
     - -
   * - ``closure-3``
     - ``tme_bank``
     - whole sign-off, SIGNOFF PASS
     - +0.09
     - 0.0
     - +6.1
     - 0
     - sign-off drc and lvs pass
     - 5,099
   * - ``closure-3``
     - ``tme_arbiter``
     - whole sign-off, SIGNOFF PASS
     - +3.8
     - 0.0
     - +8.7
     - 0
     - sign-off drc and lvs pass
     - 4,035
   * - ``closure-3``
     - ``tme_top``
     - whole sign-off, SIGNOFF PASS
     - +71.9
     - 0.0
     - +10.3
     - 0
     - sign-off drc and lvs pass
     - 1,225 (and the partitions)

   * - ``contract-trial``
     - ``tme_bank``
     - global route, outputs repaired 10 ps inside their share
     - -1.5 (against 130 ps at the outputs)
     - -1.5
     - +11.8
     - not run
     - not run
     - 5,181
   * - ``contract-trial``
     - ``tme_arbiter``
     - global route, outputs 10 ps inside, scan inputs at -31 ps
     - +7.6 (against 130 ps at the outputs)
     - 0.0
     - +15.0
     - not run
     - not run
     - 4,067
   * - ``release-1.1``
     - ``tme_bank``
     - whole sign-off, SIGNOFF PASS
     - +3.2
     - 0.0
     - +5.0
     - 0
     - sign-off drc and lvs pass
     - 5,095
   * - ``release-1.1``
     - ``tme_arbiter``
     - whole sign-off, SIGNOFF PASS
     - +17.3
     - 0.0
     - +11.2
     - 0
     - sign-off drc and lvs pass
     - 4,037
   * - ``release-1.1``
     - ``tme_top``
     - whole sign-off, SIGNOFF FAIL (clocks: capture port skew 74.2 ps)
     - +55.1
     - 0.0
     - +10.0
     - 0
     - sign-off drc and lvs pass
     - 1,217 (and the partitions)
   * - ``eco-trial``
     - ``tme_top``
     - change stage again on ``release-1.1``, whole sign-off, SIGNOFF PASS
     - +54.8
     - 0.0
     - +5.6
     - 0
     - sign-off drc and lvs pass
     - 1,218 (and the partitions)
   * - ``hold-trial``
     - ``tme_top``
     - change stage of ``ec61886`` on ``release-1.1``'s routed top, timing checks only (``--only timing``), flat timing passes
     - +55.0
     - 0.0
     - +10.0
     - 0
     - not run
     - 1,218 (and the partitions)
   * - ``release-1.1b``
     - ``tme_bank``
     - whole sign-off, SIGNOFF PASS
     - +3.2
     - 0.0
     - +5.0
     - 0
     - sign-off drc and lvs pass
     - 5,095
   * - ``release-1.1b``
     - ``tme_arbiter``
     - whole sign-off, SIGNOFF PASS
     - +17.3
     - 0.0
     - +11.2
     - 0
     - sign-off drc and lvs pass
     - 4,037
   * - ``release-1.1b``
     - ``tme_top``
     - whole sign-off, SIGNOFF PASS
     - +55.0
     - 0.0
     - +10.0
     - 0
     - sign-off drc and lvs pass
     - 1,218 (and the partitions)
   * - ``trial-1.2``
     - ``tme_bank``
     - whole sign-off, SIGNOFF FAIL on hold
     - +5.7
     - 0.0
     - -4.7
     - 0
     - sign-off drc and lvs pass
     - 4,733
   * - ``trial-1.2``
     - ``tme_arbiter``
     - whole sign-off, SIGNOFF FAIL on setup of the scan inputs
     - -85.3
     - -588.7
     - +3.9
     - 0
     - sign-off drc and lvs pass
     - 3,909
   * - ``trial-1.2``
     - ``tme_top``
     - whole sign-off, SIGNOFF FAIL on port register skew in capture at FF and on the partitions' results
     - +118.2
     - 0.0
     - +6.1
     - 0
     - sign-off drc and lvs pass
     - 1,054 (and the partitions)

   * - ``release-1.2a``
     - ``tme_arbiter``
     - change stage, stopped on RSZ-0074 in setup repair
     - -8.0 (extraction)
     - -8.0
     - -5.2
     - 0
     - not run
     - 3,329 (synthesis)
   * - ``release-1.2``
     - ``tme_bank``
     - whole sign-off, SIGNOFF PASS
     - +4.3
     - 0.0
     - +2.1
     - 0
     - sign-off drc and lvs pass
     - 4,745
   * - ``release-1.2``
     - ``tme_arbiter``
     - whole sign-off, SIGNOFF PASS
     - +7.7
     - 0.0
     - +2.4
     - 0
     - sign-off drc and lvs pass
     - 3,603
   * - ``release-1.2``
     - ``tme_top``
     - whole sign-off, SIGNOFF PASS; own checks pass
     - +63.2
     - 0.0
     - +10.3
     - 0
     - sign-off drc and lvs pass
     - 1,057 (and the partitions)
   * - ``release-1.2b``
     - ``tme_arbiter``
     - change stage, stopped after its first round (``BUFx4`` leaf buffers)
     - -5.7 (extraction, ``res_status[1]``, share less the output margin)
     - -5.7
     - -1.7
     - 0
     - not run
     - 3,329 (synthesis)
   * - ``release-1.2c``
     - ``tme_bank``
     - whole sign-off, SIGNOFF PASS
     - +4.3
     - 0.0
     - +2.1
     - 0
     - sign-off drc and lvs pass
     - 4,745
   * - ``release-1.2c``
     - ``tme_arbiter``
     - whole sign-off, SIGNOFF PASS
     - +17.0
     - 0.0
     - +1.9
     - 0
     - sign-off drc and lvs pass
     - 3,601
   * - ``release-1.2c``
     - ``tme_top``
     - whole sign-off, SIGNOFF PASS; own checks pass but the budget check (arbiter ``bc_`` 2.1 ps early at FF)
     - +56.1
     - 0.0
     - +10.6
     - 0
     - sign-off drc and lvs pass
     - 1,043 (and the partitions)
   * - ``release-1.2d``
     - ``tme_arbiter``
     - whole sign-off, SIGNOFF FAIL (slack, sdc, routing, lvs, parasitics)
     - -50.9 (shift, ``scan_en`` to ``scan_out[13]``); func +16.0
     - -743.7 (shift)
     - +1.8
     - 0
     - drc passes, two nets open
     - 3,609
   * - ``release-1.2d``
     - ``tme_bank``
     - sign-off stopped with the run (slack failed, -67.0 ps in shift, ``scan_en`` to ``scan_out[26]``)
     - -67.0 (shift)
     - -1,920 (shift)
     - not reached
     - 0
     - not reached
     - 4,745
   * - ``release-1.2d`` mended
     - ``tme_arbiter``
     - change stage run again (``f033297``), sign-off with ``79ad1f8``'s constraints: every check but ``record``
     - +16.5
     - 0.0
     - +1.8
     - 0
     - sign-off drc and lvs pass
     - 3,609
   * - ``release-1.2d`` mended
     - ``tme_bank``
     - sign-off with ``79ad1f8``'s constraints: every check but ``record``
     - +4.3
     - 0.0
     - +2.1
     - 0
     - sign-off drc and lvs pass
     - 4,745
   * - ``release-1.2d``
     - ``tme_top``
     - tree stage, stopped
     - -
     - -
     - -
     - -
     - not run
     - -
   * - ``release-1.2e``
     - ``tme_bank``
     - sign-off, SIGNOFF PASS (28 checks)
     - +4.3
     - 0.0
     - +2.1
     - 0
     - sign-off drc and lvs pass
     - 4,745
   * - ``release-1.2e``
     - ``tme_arbiter``
     - sign-off, SIGNOFF PASS (27 checks)
     - +16.5
     - 0.0
     - +1.8
     - 0
     - sign-off drc and lvs pass
     - 3,609
   * - ``release-1.2e``
     - ``tme_top``
     - sign-off stopped before its verdict; shift setup -610.2 ps at SS (``scan_en`` through ``u_bank0`` to ``scan_out[19]``)
     - -610.2 (shift)
     - not read
     - +11.2 (shift, SS)
     - 0
     - sign-off lvs passes, drc not finished
     - not read
   * - ``scan-branch``
     - ``tme_bank``
     - sign-off, SIGNOFF PASS (28 checks); databases equal to ``release-1.2e``'s
     - +4.3
     - 0.0
     - +2.1
     - 0
     - sign-off drc and lvs pass
     - 4,745
   * - ``scan-branch``
     - ``tme_arbiter``
     - sign-off, SIGNOFF PASS (27 checks); databases equal to ``release-1.2e``'s
     - +16.5
     - 0.0
     - +1.8
     - 0
     - sign-off drc and lvs pass
     - 3,609
   * - ``scan-branch``
     - ``tme_top``
     - sign-off, SIGNOFF FAIL: clocks (port register skew 53.6 ps at SS) and electrical (``scan_en`` port buffer, one slew at 345.3 ps); shift setup +212.7 ps at SS
     - +56.6
     - 0.0
     - +9.6
     - 0
     - sign-off drc and lvs pass
     - 1,060 (and 83,047 of partitions)
   * - ``port-leaves``
     - ``tme_bank``
     - sign-off, SIGNOFF PASS (28 checks); databases equal to ``scan-branch``'s
     - +4.3
     - 0.0
     - +2.1
     - 0
     - sign-off drc and lvs pass
     - 4,745
   * - ``port-leaves``
     - ``tme_arbiter``
     - sign-off, SIGNOFF PASS (27 checks); databases equal to ``scan-branch``'s
     - +16.5
     - 0.0
     - +1.8
     - 0
     - sign-off drc and lvs pass
     - 3,609
   * - ``port-leaves``
     - ``tme_top``
     - sign-off, SIGNOFF PASS (29 checks); port register skew 34.3 ps at SS; shift setup from ``scan_en`` +243.1 ps at SS
     - +65.0
     - 0.0
     - +6.9
     - 0
     - sign-off drc and lvs pass
     - 1,062 (and 83,047 of partitions)

Records: ``trial-placement.rst``, ``top-mutants.rst``, ``clock-tree.rst``,
``arbiter-closure.rst``, ``first-pass.rst``, ``top-routing.rst``,
``eco.rst``, ``second-pass.rst``, ``third-pass.rst``, ``fourth-pass.rst``,
``test-clocks.rst``, ``slew.rst``, ``top-ir.rst``, ``clock-levels.rst``,
``eco-incremental.rst``, ``mutants.rst``, ``buffers.rst``,
``top-ir2.rst``, ``fifth-pass.rst``, ``closure.rst``, ``closure-2.rst``,
``closure-3.rst``, ``budget-contract.rst``, ``top-views.rst``,
``release-1.1.rst``, ``release-1.1b.rst``, ``recovery-trace.rst``,
``trial-1.2.rst``, ``release-1.2.rst``, ``release-1.2c.rst``,
``release-1.2d.rst``, ``release-1.2e.rst``, ``scan-branch.rst``,
``port-leaves.rst``.
