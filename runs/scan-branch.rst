The top with the partitions' scan_en branch
===========================================

``make signoff`` ran in a fresh clone of commit ``82e7a10`` (run
``scan-branch``), beside the locked limits, on a copy of the build folder
of ``release-1.2e`` (commit ``ea47e86``, *Release run of 1.2 (fourth),
scan_en timed at the top*). Between the two commits only the top's global
placement script (in a branch that only the top takes) and documents
changed. The flow reruns a stage when the
content of its inputs changes, so every level ran again from its global
placement, and the partitions' global placements gave databases equal byte
for byte to those of ``release-1.2e``; their later stages did not run
again. Synthesis ran again, since its signature names the clone's path, and
gave equal netlists at every level. The partitions' views were written
again, since the clone's scripts are newer files, and are equal byte for
byte too. The top was built again from its global placement, with the
branch of ``70610c7``: the port drives one buffer for the partitions' five
``scan_en`` pins and one for the top's own 1,526 SE pins. Every level was
signed off again.

The run started at 22:26. The top's flow ran from 22:37 to 00:45
(detailed routing 40 minutes, the change stage 54 minutes in two rounds),
and its sign-off started at 00:45.

Both partitions give SIGNOFF PASS again. The top's sign-off (00:45 to
02:24) fails two checks, ``clocks`` and ``electrical``, and passes the
other 27, timing in every mode included: setup +56.6 ps (capture, SS),
hold +9.6 ps (FF), and in shift at SS +212.7 ps on the path from ``scan_en`` through ``u_bank0``
to ``scan_out[20]``, which ``release-1.2e`` missed by 610.2 ps. Flat
timing, the clock levels check and the scan enable check pass; the budget
check fails on the arbiter's ``bc_valid``.

.. code-block:: text

    SIGNOFF FAIL tme_top (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  clocks       23 of 26 items passed, 5617 s
            fail port_skew/func/SS/clk: 0.053579 ns (at most 0.05), u_mbist/req_ready$_SDFF_PN0_/CLK at 0.4033, mean 0.4569; 2 of 139 port registers over
            fail port_skew/capture/SS/clk: 0.053871 ns (at most 0.05), u_mbist/req_ready$_SDFF_PN0_/CLK at 0.4033, mean 0.4571; 2 of 160 port registers over
            fail port_skew/mbist/SS/clk: 0.053579 ns (at most 0.05), u_mbist/req_ready$_SDFF_PN0_/CLK at 0.4033, mean 0.4569; 2 of 139 port registers over
    FAIL  electrical   20 of 25 items passed, 4813 s
            fail slew/func/SS: 1 pins over; worst eco_slew3/A 0.3453 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst eco_slew3/A 0.3453 ns (at most 0.32)
            fail slew/capture/SS: 1 pins over; worst eco_slew3/A 0.3453 ns (at most 0.32)
            fail slew/mbist/SS: 1 pins over; worst eco_slew3/A 0.3453 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

.. image:: img/scan-branch_tme_top_final.png
   :alt: tme_top after routing, scan-branch

Port register skew
------------------

``u_mbist/req_ready``, the register of the ``req_ready`` output, is clocked
53.6 ps before the port registers' mean at SS, against the 50 ps limit
(``release-1.2c``: 37.3 ps). A session started by hand on the top's final
database and sign-off's SS extraction, with the func constraints, shows it
on ``clkbuf_leaf_0_clk_regs``, a leaf buffer with two registers, behind
three of the tree stage's balance buffers (``balance_303904``,
``balance_313905``, ``balance_33877``) on ``clkbuf_1_0_0_clk_regs``; its
late arrival there is 431.4 ps. The tree stage trims the leaf nets against
the level's median on placement estimates; on the extraction the change
stage steps the partitions' clk pins and balances the test clock feed
again, but not the top's own leaf nets of ``clk``, so a port register that
the extraction brings early stays early. Why this leaf came early in this
layout was not traced further, and nothing is mended for it.

Port buffer of scan_en
----------------------

The stitch stage hangs each chain's end gate on the output of the port's
buffer, which it found as the port net's only load. With the partitions'
branch the port net has two loads, ``scan_en_port430`` and
``scan_en_partitions429``, so the stage kept the port's own net, and the
top's nine end gates (``scan_gate_136`` to ``scan_gate_144``) met the port
with no buffer between. The stage now leaves the partitions' buffer out of
that count, takes the port buffer's output, and stops with an error where
the port drives anything else. Run again by hand on this run's placed top
(``3_2_place``), it puts the nine gates on ``scan_en_port430``'s output
and leaves the port net with the two buffers. Carried on through the tree
stage in a copy outside the build (8 threads), and timed in shift at SS on
placement estimates, the path from ``scan_en`` through the top's own end
gates keeps +621.3 ps of setup (``scan_out[137]``) and +262.1 ps of hold
(``scan_out[144]``), behind the tree stage's hold cell ``hold3964`` and the
port buffer, and the worst path through a partition pin +174.2 ps
(``u_bank0``, 139.1 ps in this run's tree stage). At global route the copy
reads +123.0 ps there (86.7 ps in this run), and the stage's own timing
+81.9 ps setup and +5.0 ps hold in func (this run: +81.6 and +5.0 ps). The
copy was not carried further.

Slew at a change stage buffer
-----------------------------

The change stage found three nets over the slew limit on its first
extraction (``u_result``'s SE pins among them, 328.0 ps) and buffered each
at the centre of its loads. One of them, the net of ``place3189`` (a
``BUFx2`` at x = 177.7 um that ``u_ingress`` drives), runs 138 um to its
loads at x = 315.6 um, so the buffer at the loads (``eco_slew1``) ended
the same wire and read 345.0 ps at its input. The second round put another
buffer (``eco_slew3``) at the same place, 345.2 ps. The stage now puts the
buffer half way along where the driver stands more than 50 um from its
loads' centre. On this run's final database the new code, run alone on
that net, put the buffer at x = 246.8 um; the stage itself has not run
with it.

Partitions
----------

Both partitions sign off again with the figures of ``release-1.2e``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tme_bank``
     - ``tme_arbiter``
   * - sign-off (``--record``)
     - SIGNOFF PASS, 28 checks, 22:36 to 23:19
     - SIGNOFF PASS, 27 checks, 22:38 to 23:04
   * - setup, func at SS
     - +4.3 ps
     - +16.5 ps
   * - hold, FF
     - +2.1 ps
     - +1.8 ps
   * - power at TT under the workload
     - 25.41 mW
     - 4.03 mW

The recorded figures equal the rows of ``release-1.2e`` in
``runs/signoff.csv``.

Path from scan_en to scan_out at the top
----------------------------------------

Every chain of a partition ends in an AND of ``scan_en`` and its last
flop, so in shift ``scan_en`` crosses the top twice, and the path from
the port to ``scan_out`` has 970 ps (2 ns outside at each port of the 5 ns
period, 30 ps of uncertainty). The worst path through each partition's pin
at SS, timed in shift on the top's databases of this run (a session started
by hand: the partitions' slow views, the top's shift constraints, the
flow's estimate of parasitics at each stage but the last, which is the own
check ``make scan-enable`` on sign-off's extraction):

.. list-table::
   :header-rows: 1

   * - Partition pin
     - placement (``3_3_stitch``)
     - tree (``4_1_cts``)
     - global route (``5_1_grt``)
     - sign-off extraction: arrival at the pin
   * - ``u_bank0/scan_en``
     - +137.3 ps
     - +139.1 ps
     - +86.7 ps
     - 290.8 ps after the port
   * - ``u_bank1/scan_en``
     - +207.0 ps
     - +208.8 ps
     - +188.3 ps
     - 214.2 ps
   * - ``u_bank2/scan_en``
     - +264.9 ps
     - +266.7 ps
     - +201.1 ps
     - 270.5 ps
   * - ``u_bank3/scan_en``
     - +396.7 ps
     - +398.5 ps
     - +379.8 ps
     - 160.2 ps
   * - ``u_arbiter/scan_en``
     - +297.2 ps
     - +297.9 ps
     - +240.8 ps
     - 194.6 ps

In ``release-1.2e`` the top's ``scan_en`` reached ``u_bank0``'s pin 1,092.3
ps after the port. In the final netlist the branch is the port's buffer
``scan_en_partitions429`` and one to three ``BUFx16f`` repeaters of
``repair_design`` before each pin, with no delay cell: hold repair left it
alone. At global route the worst path read

.. code-block:: text

    2623.2   input external delay (2000 ps after the reference register's clk, 623.2)
    2662.9 v scan_en (in)
    2717.0 v scan_en_partitions429/Y (BUFx12f_ASAP7_75t_R)
    2763.7 v wire3563/Y (BUFx16f_ASAP7_75t_R)
    2799.0 v wire4164/Y (BUFx16f_ASAP7_75t_R)
    2967.6 v wire3562/Y (BUFx16f_ASAP7_75t_R)
    3329.7 v u_bank0/scan_out[28] (tme_bank)
    3393.0 v place3299/Y (BUFx3_ASAP7_75t_L)
    3496.1 v output348/Y (BUFx2_ASAP7_75t_L)
    3506.5 v scan_out[28] (out)
    3593.2   data required time
      86.7   slack (MET)

Sign-off's own setup report in shift at SS reads the worst path from
``scan_en`` at +212.7 ps, abridged:

.. code-block:: text

    2491.4   input external delay (2000 ps after the reference register's clk, 491.4)
    2526.9 v scan_en (in)
    2576.7 v scan_en_partitions429/Y (BUFx12f_ASAP7_75t_R)
    2617.4 v wire3563/Y (BUFx16f_ASAP7_75t_R)
    2651.8 v wire4164/Y (BUFx16f_ASAP7_75t_R)
    2757.0 v wire3562/Y (BUFx16f_ASAP7_75t_R)       265.6 ps after the external delay
    3082.4 v u_bank0/scan_out[20] (tme_bank)          325.5 ps inside the bank
    3248.7 v scan_out[20] (out)                       166.3 ps to the port
    3461.4   data required time (5491.4 - 30 - 2000)
     212.7   slack (MET)

The estimates were pessimistic here: the worst path through ``u_bank0``
read 126.0 ps below sign-off's figure at global route (+86.7 ps) and 75.4
ps below it at placement (+137.3 ps), where in ``release-1.2e`` placement
had read 71.2 ps above it.

Own checks
----------

The own checks flat timing, clock levels, budget check and scan enable were
started by hand on this run's build, with their make targets, once the
top's sign-off had written its extraction (from 01:03), while the rest of
its sign-off ran.

.. code-block:: text

    flat func SS: setup 4.3 ps (TNS 0.0), hold 15.3 ps (TNS 0.0), no negative slack
    flat shift SS: setup 186.0 ps (TNS 0.0), hold 15.3 ps (TNS 0.0), no negative slack
    flat func FF: setup 316.0 ps (TNS 0.0), hold 2.1 ps (TNS 0.0), no negative slack
    flat shift FF: setup 484.7 ps (TNS 0.0), hold 2.1 ps (TNS 0.0), no negative slack
    flat capture SS: setup 4.3 ps (TNS 0.0), hold 15.3 ps (TNS 0.0), no negative slack
    flat capture FF: setup 315.2 ps (TNS 0.0), hold 2.1 ps (TNS 0.0), no negative slack
    flat mbist SS: setup 4.3 ps (TNS 0.0), hold 15.3 ps (TNS 0.0), no negative slack
    flat mbist FF: setup 316.0 ps (TNS 0.0), hold 2.1 ps (TNS 0.0), no negative slack
    flat timing: 0 failures
    clock levels: 0 failures
    budget check: 8 failures
    FAIL func SS u_arbiter bc_ in: early by 0.0
    FAIL func FF u_arbiter bc_ in: early by 13.2
    FAIL shift SS u_arbiter bc_ in: early by 0.0
    FAIL shift FF u_arbiter bc_ in: early by 13.2
    FAIL capture SS u_arbiter bc_ in: early by 0.0
    FAIL capture FF u_arbiter bc_ in: early by 13.2
    FAIL mbist SS u_arbiter bc_ in: early by 0.0
    FAIL mbist FF u_arbiter bc_ in: early by 13.2
    PASS scan enable

Settling of ``scan_en`` (``make scan-enable``), in ps from the port:

.. code-block:: text

    level        cnr  SE pins    latest at pin                                    earliest at pin                       setup      hold
    tme_top      SS      1531    1561.6 u_ingress/g_copy[0].copy_match[4]$_DFF_P_/SE     135.7 u_bank3/scan_en          212.7     110.8
    tme_top      FF      1531     981.4 u_ingress/g_copy[0].copy_match[4]$_DFF_P_/SE      77.2 u_bank3/scan_en          512.9      49.2
    tme_bank     SS      5845    1780.6 gen_way[2].u_raw_gate/u_icg_split3/SE        136.0 bist_xbit_d[0]$_DFF_P_/SE     510.6      84.8
    tme_bank     FF      5845    1221.9 gen_way[2].u_raw_gate/u_icg_split3/SE         72.8 bist_fail[0]$_SDFF_PP0_/SE   1147.8      35.5
    tme_arbiter  SS      2786    1105.1 stage4[30]$_DFF_P_/SE                        120.3 dec2_way[2]$_SDFF_PN0_/SE    1262.0      80.5
    tme_arbiter  FF      2786     754.1 stage4[30]$_DFF_P_/SE                         60.1 dec2_way[2]$_SDFF_PN0_/SE    1661.5      34.0
    flat         SS     27692    2091.3 u_bank0/gen_way[2].u_raw_gate/u_icg_split3/SE     275.0 u_bist_tdr/u_data_gate/u_icg_split1/SE   186.0     110.8
    flat         FF     27692    1432.2 u_bank0/gen_way[2].u_raw_gate/u_icg_split3/SE     131.9 u_bist_tdr/u_data_gate/u_icg_split1/SE   484.7      49.2

``scan_en`` now meets its budget at every level and flat: the top's worst
path from ``scan_en`` is +212.7 ps at SS (``scan_out[20]``, through a bank)
and flat timing in shift +186.0 ps at SS. The top's own SE pins settle
later than in ``release-1.2e`` (1,561.6 against 1,317.5 ps at SS), and
within their 3 ns: hold repair put two ``HB4xp67`` delay cells between the
port and the port buffer (``hold3964`` at the tree stage, ``hold4194``
later), where ``release-1.2e`` had one.

The budget check passes ``scan_en`` at every partition pin, and fails on
one input that it passed in ``release-1.2e``: the arbiter's ``bc_valid``
arrives 13.0 ps before the arbiter's early mean at SS and 26.2 ps before
it at FF, against the minimum delay of -13 ps (early by 0.0 ps at SS, by
13.2 ps at FF), in every mode. In ``release-1.2e`` the earliest ``bc_``
input was 5.0 ps before the mean at FF (``bc_now[31]``). Flat timing
keeps hold at +2.1 ps at FF, so the miss is one of the partition's budget,
not of hold. In the new layout the top's inverter that drives
``u_arbiter/bc_valid`` (``u_ingress/_1591_``) reaches the pin 48.1 ps
earlier at FF (282.8 against 330.9 ps after the top's clock source), and
the arbiter's early mean is 13.9 ps later (305.0 against 291.1 ps). The
change stage balances the partitions against the top's registers at SS
only, and repairs the top's paths to the partitions' pins for hold against
the views, which do not carry the -13 ps budget.

The own checks chains, shift, mbist-gate and xcheck were also run by hand
on this build, with their make targets, from 01:43 to 01:52, and pass:

.. code-block:: text

    chains tme_bank: total 30 chains, 5136 flops, lengths 171 to 172
    chains tme_arbiter: total 16 chains, 2642 flops, lengths 165 to 166
    chains tme_top: total 145 chains, 24595 flops, lengths 26 to 173
    scan_shift tme_bank: 30 chains; tme_arbiter: 16 chains; tme_top: 145 chains, partitions as model
    MBIST GATE PASS (3 runs), done first readable after 2620 and by 2640 cycles from the update
    XCHECK PASS, 131 probes, 4858 bits

``make signoff`` then ran every own check itself after the top's sign-off
(from 02:24). ``measure`` passes:

.. code-block:: text

    PASS utilization tme_bank: 56.1 %, target 56 % within 2 points
    PASS utilization tme_arbiter: 62.4 %, target 62 % within 2 points
    PASS utilization tme_top: 59.6 %, no limit at this level
    PASS slvt tme_bank: 2.0 % of 29919 cells; tme_arbiter: 6.5 % of 27011 cells; tme_top: 2.9 % of 6174 cells, limit 35 %
    PASS channels: u_bank0 to u_bank2 and u_bank1 to u_bank3 9.98 um, limit 10 um
    PASS sram_slack tme_bank: 4 SRAMs, worst 270.6 ps, limit 30 ps
    PASS ir_share VDD: top and worst partition 1.744 %, limit 3 %
    PASS ir_share VSS: top and worst partition 1.580 %, limit 3 %

The rest of ``own-checks`` (chains, shift, mbist-gate, flat timing, scan
enable, clock levels, budget check, xcheck) gave the results above again,
and the run ended at 02:53 with the budget check as the only failing own
check:

.. code-block:: text

    tme_bank: 0
    tme_arbiter: 0
    tme_top: 1
    own-checks: 1

Not run: the bad-input targets; ``make handoff`` and ``signoff run
--release``, since the top does not sign off.
