The top with its early port register leaves delayed
===================================================

Run ``port-leaves`` built the top again at commit ``f8a2ece`` and signed
off every level. It ran in the clone of ``scan-branch``, brought to
``f8a2ece``, on a copy of that run's build folder (*The top with the
partitions' scan_en branch*), beside the locked limits. Between
``82e7a10`` and ``f8a2ece`` the flow changed in four files:

- ``flow/scan_stitch.tcl`` (``c9e39bd``): the top's chain end gates take
  the ``scan_en`` port buffer's output;
- ``flow/eco.tcl`` (``c9e39bd``): a slew buffer goes half way to a driver
  more than 50 um from its loads;
- ``flow/eco.tcl`` and ``flow/flow.mk`` (``128c220``): a level's own
  change-stage steps in ``flow/<level>/eco_steps.tcl``, an input of that
  level's change stage only;
- ``flow/tme_top/eco_steps.tcl`` (``f8a2ece``): the top's change stage
  delays the leaf net of a port register that comes more than 30 ps
  before the mean of the top's registers at SS;
- ``flow/global_place.tcl`` changed in a comment only.

The flow reruns a stage when the content of its inputs changes, so:

- every level's global placement ran again and gave databases equal byte
  for byte to ``scan-branch``'s, since no placement stage after it ran;
- every level's stitch stage ran again, the partitions' with equal
  databases (their tree stages did not run);
- the partitions' change stages ran again and gave databases equal byte
  for byte to ``scan-branch``'s. Their later stages did not run, and
  their final databases, GDS and the twelve view files compare equal
  (``cmp``);
- the top was built again from its stitch stage.

The run was driven by the flow's make targets, side by side, rather than
one ``make signoff``:

- 03:51: ``make -j2 views-tme_bank views-tme_arbiter`` (the partitions),
  and ``make route-tme_top`` with ``-o`` on the partitions' views, so
  that the top did not wait for the partitions' change stages, whose
  outputs it reads only through the views;
- 04:43: ``make final-tme_top`` with the same ``-o``;
- 05:35, once the partitions' views compared equal:
  ``make signoff-tme_bank signoff-tme_arbiter``;
- 06:07: ``make signoff-tme_top views-tme_top``, with ``-o`` on the
  partitions' sign-off targets, so that they did not run twice;
- then ``make own-checks``.

These are the targets that ``make signoff`` runs, at the same thread
counts. The own checks flat timing, clock levels, budget check and scan
enable were also started by hand at 07:01, with their make targets, once
the top's sign-off had written its extraction, and ``make own-checks``
ran them again.

The top's flow times: stitch 16 s, tree 6 minutes, global route 6
minutes, detailed route 36 minutes, change stage 71 minutes in two rounds
(the partitions' change stages ran at the same time), leakage, fill and
final 3 minutes.

.. image:: img/port-leaves_tme_top_final.png
   :alt: tme_top after routing, port-leaves

Sign-off
--------

Every level gives SIGNOFF PASS. The partitions' sign-off ran from 05:35
to 06:07 (``tme_arbiter`` to 05:59), the top's from 06:07 to 07:44.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tme_bank``
     - ``tme_arbiter``
     - ``tme_top``
   * - sign-off (``--record``)
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
   * - setup, func at SS
     - +4.3 ps
     - +16.5 ps
     - +65.0 ps
   * - hold, FF
     - +2.1 ps
     - +1.8 ps
     - +6.9 ps
   * - shift at SS, worst path from ``scan_en``
     - +510.6 ps
     - +1,262.0 ps
     - +243.1 ps (to ``scan_out[13]``)
   * - port register skew, func
     - 40.6 ps (SS)
     - 14.5 ps (SS)
     - 34.3 ps (SS), 31.6 ps (TT), 30.9 ps (FF)
   * - clock slew, TT
     - 49.2 ps
     - 41.4 ps
     - 53.6 ps
   * - power at TT under the workload
     - 25.41 mW
     - 4.03 mW
     - 112.32 mW

The partitions' figures equal those of ``scan-branch``. The top's
recorded figures are in ``runs/signoff.csv``. The verdicts and two
check lines from the sign-off logs, and three items of the top's report
(``report.json``):

.. code-block:: text

    SIGNOFF PASS tme_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tme_arbiter: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  electrical   25 of 25 items passed, 4422 s
    PASS  clocks       26 of 26 items passed, 5127 s
            port_skew/func/SS/clk: 0.034263 ns (at most 0.05), u_result/res_data[31]$_DFF_P_/CLK at 0.4925, mean 0.4583; 0 of 139 port registers over
            port_skew/func/FF/clk: 0.030882 ns (at most 0.05), u_reset/u_sync/stage1$_DFF_P_/CLK at 0.2722, mean 0.303; 0 of 139 port registers over
            output_setup/shift/SS: 0.24311 ns (at least 0), scan_en to scan_out[13]

Change stage
------------

On its first extraction the top's change stage found three port
registers' leaf nets more than 30 ps before the mean of the top's
registers at SS (454.9 ps) and put one ``BUFx8_ASAP7_75t_L`` balance
buffer in front of each leaf driver:

.. code-block:: text

    eco: 170 port registers, mean clock arrival 454.9 ps at the slow corner, 3 leaf nets with a port register over 30.0 ps early
    eco: u_reset/u_sync/stage1$_DFF_P_ (clkbuf_leaf_19_clk_regs) 1 balance buffers, now 29.3 ps before the mean
    eco: u_result/res_valid$_SDFF_PN0_ (clkbuf_leaf_16_clk_regs) 1 balance buffers, now 13.8 ps before the mean
    eco: u_mbist/req_ready$_SDFF_PN0_ (clkbuf_leaf_0_clk_regs) 1 balance buffers, now 27.8 ps before the mean

The step counts 170 port registers where sign-off counts 139 in func: it
takes every register on a timed path from an input or to an output, so
it holds more than sign-off's set, not fewer. On the stage's final
extraction, in a session started by hand with the func constraints, the
port registers lie from -30.7 to +34.3 ps about the mean of the top's
registers at SS, -31.6 to +29.1 ps at TT and -30.9 to +25.6 ps at FF
(``scan-branch``: -53.6 ps at SS).

The same step moved the arbiter's ``bc_valid``: its launching register
``u_ingress/g_copy[4].copy_valid`` shares ``clkbuf_leaf_19_clk_regs`` with
``u_reset/u_sync/stage1``. Its earliest arrival at FF in the top's timing
went from 284.1 to 298.3 ps. The partition balance also took one delay
buffer from the arbiter's clk pin (6.8 ps after the top's registers at SS,
over half a step), where ``scan-branch`` (6.5 ps) took none.

The three nets over the slew limit on the first extraction were buffered,
two of them half way from a driver more than 50 um away. The second round
found none; its last extraction read one pin at 320.3 ps at SS
(``u_ingress/g_copy[4].copy_match[13]/SI``), which the stage does not
repair; sign-off's electrical check passes.

Own checks
----------

``make own-checks`` ran from 07:49 to 08:20 and every own check passes:

.. code-block:: text

    PASS utilization tme_bank: 56.1 %, target 56 % within 2 points
    PASS utilization tme_arbiter: 62.4 %, target 62 % within 2 points
    PASS utilization tme_top: 59.6 %, no limit at this level
    PASS slvt tme_bank: 2.0 % of 29919 cells; tme_arbiter: 6.5 % of 27011 cells; tme_top: 3.1 % of 6185 cells, limit 35 %
    PASS channels: u_bank0 to u_bank2 and u_bank1 to u_bank3 9.98 um, limit 10 um
    PASS sram_slack tme_bank: 4 SRAMs, worst 270.6 ps, limit 30 ps
    PASS ir_share VDD: top and worst partition 1.744 %, limit 3 %
    PASS ir_share VSS: top and worst partition 1.580 %, limit 3 %
    chains tme_bank: total 30 chains, 5136 flops, lengths 171 to 172
    chains tme_arbiter: total 16 chains, 2642 flops, lengths 165 to 166
    chains tme_top: total 145 chains, 24595 flops, lengths 26 to 173
    scan_shift tme_bank: 30 chains; tme_arbiter: 16 chains; tme_top: 145 chains, partitions as model
    MBIST GATE PASS (3 runs)
    flat func SS: setup 4.3 ps (TNS 0.0), hold 15.3 ps (TNS 0.0), no negative slack
    flat shift SS: setup 216.0 ps (TNS 0.0), hold 15.3 ps (TNS 0.0), no negative slack
    flat func FF: setup 317.3 ps (TNS 0.0), hold 2.1 ps (TNS 0.0), no negative slack
    flat shift FF: setup 495.0 ps (TNS 0.0), hold 2.1 ps (TNS 0.0), no negative slack
    flat capture SS: setup 4.3 ps (TNS 0.0), hold 15.3 ps (TNS 0.0), no negative slack
    flat capture FF: setup 315.9 ps (TNS 0.0), hold 2.1 ps (TNS 0.0), no negative slack
    flat mbist SS: setup 4.3 ps (TNS 0.0), hold 15.3 ps (TNS 0.0), no negative slack
    flat mbist FF: setup 317.3 ps (TNS 0.0), hold 2.1 ps (TNS 0.0), no negative slack
    flat timing: 0 failures
    PASS scan enable
    clock levels: 0 failures
    budget check: 0 failures
    XCHECK PASS, 131 probes, 4858 bits

    tme_bank: 0
    tme_arbiter: 0
    tme_top: 0
    own-checks: 0

The budget check's nearest group is the arbiter's ``bc_``:

.. code-block:: text

    mode    cnr instance  group  dir    max    min     limit   latest at port            sender       limit   latest       min earliest at port            verdict
    func    SS  u_arbiter bc_    in     650    -13     650.0    285.8 bc_any_tag         top          590.0    247.9     -13.0     24.3 bc_valid           ok
    func    FF  u_arbiter bc_    in     650    -13     650.0    165.7 bc_any_tag         top          590.0    134.0     -13.0     -2.3 bc_valid           ok

``bc_valid`` comes 2.3 ps before the arbiter's early mean at FF, against
-13 ps (``scan-branch``: 26.2 ps before, 13.2 ps early). The clock levels
check keeps the banks within 6.7 ps, and its widest pair is the top to
``u_arbiter`` in shift at SS, 38.3 of 60 ps.

Settling of ``scan_en`` (``make scan-enable``), in ps from the port:

.. code-block:: text

    level        cnr  SE pins    latest at pin                                    earliest at pin                       setup      hold
    tme_top      SS      1531    1531.0 u_ingress/g_copy[0].copy_bin[2]$_DFF_P_/SE     105.9 u_bank3/scan_en          243.1     153.0
    tme_top      FF      1531     972.3 u_ingress/g_copy[0].copy_bin[2]$_DFF_P_/SE      65.5 u_bank3/scan_en          522.6      64.8
    flat         SS     27692    2057.3 u_bank0/gen_way[2].u_raw_gate/u_icg_split3/SE     233.9 u_bist_tdr/u_data_gate/u_icg_split1/SE   216.0     148.0
    flat         FF     27692    1415.4 u_bank0/gen_way[2].u_raw_gate/u_icg_split3/SE     113.9 u_bist_tdr/u_data_gate/u_icg_split1/SE   495.0      51.8

The partitions' rows equal ``scan-branch``'s.

Not run: the bad-input targets; ``make handoff`` and ``signoff run
--release``.
