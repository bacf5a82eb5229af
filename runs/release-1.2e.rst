Release run of 1.2 (fourth), scan_en timed at the top
=====================================================

``make signoff`` ran from an empty build folder in a fresh clone of commit
``ea47e86``, beside the locked limits (run ``release-1.2e``). It was the
first run with ``scan_en`` timed in shift at every level to reach the top's
sign-off: the partitions keep half the cycle on every shift port and leave
the setup of ``scan_en`` to ``scan_out`` to the top, the arbiter's change
stage routes the nets that a stopped repair leaves, and the arbiter's
``bc_`` inputs take -13 ps. It started at 16:00. The partitions were built
side by side, the top after them from 18:44, and the top's sign-off started
at 20:48.

Both partitions sign off. The top misses its shift budget on the path from
``scan_en`` through the partitions to ``scan_out``, by 610.2 ps at SS. The
run was stopped at 21:43 during the top's sign-off, before its own
checks, so that the results could land; the top has no verdict.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tme_bank``
     - ``tme_arbiter``
   * - sign-off (``--record``)
     - SIGNOFF PASS, 28 checks, 18:44 to 19:16
     - SIGNOFF PASS, 27 checks, 18:02 to 18:21
   * - setup, func at SS
     - +4.3 ps
     - +16.5 ps
   * - hold, FF
     - +2.1 ps
     - +1.8 ps
   * - setup from ``scan_en``, shift at SS
     - +510.6 ps (``gen_way[2].u_raw_gate/u_icg/SE``)
     - +1,262.0 ps (``stage4[30]$_DFF_P_/SE``)
   * - timed endpoints, under an exception
     - 52,743, 30
     - 19,239, 16
   * - power at TT under the workload
     - 25.41 mW
     - 4.03 mW
   * - cell area
     - 4,745.1 um2
     - 3,609.1 um2

The figures equal those that the partitions gave on ``release-1.2d``'s
databases with the mends (record *Release run of 1.2 (third), with scan_en
timed*), and the ``record`` check now has them in ``runs/signoff.csv``.
The bank's change stage again stopped on ``DRT-1231`` in its first round
and routed the whole block again (92 router violations, which sign-off's
routing check and DRC deck do not find). The arbiter's second round
routed every net.

The own check ``make scan-enable`` on the partitions' sign-off layouts
gives the figures of the third run: bank latest 1,780.6 ps at SS and
earliest 72.8 ps at FF, arbiter 1,105.1 ps and 60.1 ps, hold from
``scan_en`` +35.5 ps and +34.0 ps at FF.

Top
---

The top's flow ran from 18:44 to 20:48 (detailed routing 42 minutes, the
change stage two rounds, the second routing 42 nets with no router
violation). Its sign-off had passed lock, size, structure, equiv, design,
rtl, bench, coverage, gatesim, crossings, placement, mutants, lvs and grid
when the run was stopped, with DRC at about 135 of its 308 windows. Its
timing session in shift at SS had written its setup report, which reads the
path of the next section at -610.2 ps, so its slack check fails. The other
modes' reports were not read, and no verdict was given for the top.

.. image:: img/release-1.2e_tme_top_final.png
   :alt: tme_top after routing, release-1.2e

The partitions' change stages and sign-off figures are above; the
arbiter's layout:

.. image:: img/release-1.2e_tme_arbiter_final.png
   :alt: tme_arbiter after routing, release-1.2e

``runs/signoff.csv`` holds this run's recorded figures of both partitions;
its top rows are still those of ``release-1.2c``, since the top's sign-off
did not end.

Path from scan_en to scan_out at the top
----------------------------------------

Every chain of a partition ends in an AND of ``scan_en`` and its last
flop, so in shift ``scan_en`` crosses the top twice: from the top's port
to the partition's pin, and from the partition's ``scan_out`` to the top's
port. With 2 ns outside at each port and 30 ps of uncertainty, the path
has 970 ps in all. The worst path at SS, from a session started by hand
with the scan enable check's inputs (the top's sign-off layout and
extraction, the partitions' slow views, the top's shift constraints) and
``report_checks -from scan_en -to scan_out*``, abridged:

.. code-block:: text

    2479.0   input external delay (2000 ps after the reference register's clk, 479.0)
    2483.1 v scan_en (in)
    2601.0 v hold3980/Y (HB4xp67_ASAP7_75t_R)          118.0 ps
    2662.3 v scan_en_port429/Y (BUFx12_ASAP7_75t_R)     60.8 ps
       ... 15 BUFx16f wire and load_slew buffers of repair_design
    3575.4 v u_bank0/scan_en (tme_bank)               1092.3 ps after the port
    3876.9 v u_bank0/scan_out[19] (tme_bank)           301.5 ps inside the bank
    4059.2 v scan_out[19] (out)                        182.3 ps to the port
    3449.0   data required time (5479.0 - 30 - 2000)
    -610.2   slack (VIOLATED)

The top's ``scan_en`` is one net from its port buffer to the 1,531 SE pins
of the top's own scan flops and clock gates and to the five partitions'
pins. The flow buffers it with ``repair_design`` for slew and fanout only,
and every repair stage sets a setup false path from ``scan_en``, so no
stage saw the 970 ps of this path. The partitions' pins hang at the ends of
chains of those buffers: ``u_bank0``'s pin is reached 1,092.3 ps after the
port, of the about 490 ps that the path leaves once the partition (301.5
ps) and the top's output wire (182.3 ps) are counted.

The placement estimate shows the same miss. Timed in shift on the top's
placed database of this run (``3_2_place``, ``estimate_parasitics
-placement``, SS, ideal clocks), the worst path through each partition's
pin:

.. list-table::
   :header-rows: 1

   * - Partition pin
     - This run's placement
     - Trial 1: branch after the port buffer
     - Trial 2: branch at the port (``70610c7``)
   * - ``u_bank0/scan_en``
     - -539.0 ps
     - -49.4 ps
     - +174.5 ps
   * - ``u_bank1/scan_en``
     - -103.6 ps
     - -372.1 ps
     - +241.9 ps
   * - ``u_bank2/scan_en``
     - +194.4 ps
     - +76.8 ps
     - +302.2 ps
   * - ``u_bank3/scan_en``
     - +344.4 ps
     - -189.2 ps
     - +431.1 ps
   * - ``u_arbiter/scan_en``
     - +166.5 ps
     - -96.4 ps
     - +333.2 ps

Both trials ran the top's global placement and placement stages again
from this run's ``2_3_pdn`` database, outside the build, with 4 threads.
In trial 1 the partitions' buffer hung on the port buffer's output, and
global placement put it among the loads of the top's own tree, so the
path still went through four of the tree's buffers before it (wire3508
alone 172.7 ps). In trial 2 the port drives two buffers, one for the
top's own SE pins and one for the partitions' pins, and the worst path
reads:

.. code-block:: text

    2019.3 v scan_en (in)
    2062.8 v scan_en_partitions429/Y (BUFx12f_ASAP7_75t_R)
    2105.1 v wire3563/Y (BUFx16f_ASAP7_75t_R)
    2257.2 v wire3562/Y (BUFx16f_ASAP7_75t_R)
    2617.5 v u_bank0/scan_out[28] (tme_bank)
    2795.5 v scan_out[28] (out)
    2970.0   data required time (ideal clocks)
     174.5   slack (MET)

The placement estimate read this run's path 71 ps better than sign-off
(-539.0 against -610.2 ps), and the tree stage's hold repair may put a
delay cell at the port, which cost 118.0 ps in this run. Should both come
at once, 174.5 - 71 - 118 leaves about -15 ps, so only a new run can tell
whether the branch is enough. The change went into ``flow/global_place.tcl``
(commit ``70610c7``); it changes no partition, which has no such pins.

Not run
-------

The own checks flat timing, scan enable, clock levels and budget check
were started by hand on this run's build, with their make targets, while
the top's sign-off was still running (from about 21:00, once its
parasitics were written), in that order; the budget check's first start
came before the clock levels check and failed, as it must, on the missing
uncharged spread, and was run again after it. Their results:

.. code-block:: text

    flat func SS: setup 4.3 ps (TNS 0.0), hold 15.3 ps (TNS 0.0), no negative slack
    flat func FF: setup 305.6 ps (TNS 0.0), hold 2.1 ps (TNS 0.0), no negative slack
    flat shift SS: setup -662.0 ps (TNS -34976.9), hold 11.2 ps (TNS 0.0), negative slack: setup -662.0 ps
    flat shift FF: setup -39.8 ps (TNS -404.5), hold 2.1 ps (TNS 0.0), negative slack: setup -39.8 ps
    flat capture SS: setup 4.3 ps (TNS 0.0), hold 11.2 ps (TNS 0.0), no negative slack
    flat capture FF: setup 306.3 ps (TNS 0.0), hold 2.1 ps (TNS 0.0), no negative slack
    flat mbist SS: setup 4.3 ps (TNS 0.0), hold 15.3 ps (TNS 0.0), no negative slack
    flat mbist FF: setup 305.6 ps (TNS 0.0), hold 2.1 ps (TNS 0.0), no negative slack
    clock levels: 0 failures
    budget check: 9 failures
    FAIL shift SS u_bank0 scan_en in: late by 612.0
    FAIL shift SS u_bank0 scan_en in: sender late by 659.1
    FAIL shift SS u_bank1 scan_en in: late by 261.0
    FAIL shift SS u_bank1 scan_en in: sender late by 304.6
    FAIL shift SS u_bank2 scan_en in: late by 16.3
    FAIL shift SS u_bank2 scan_en in: sender late by 51.5
    FAIL shift FF u_bank0 scan_en in: late by 205.2
    FAIL shift FF u_bank0 scan_en in: sender late by 250.7
    FAIL shift FF u_bank1 scan_en in: sender late by 25.2

The clock levels check puts the four banks within 13.1 ps of each other
at SS (late means). Every budget check failure is ``scan_en`` in shift,
late at a bank's pin.

Settling of ``scan_en`` (``make scan-enable``), in ps from the port:

.. code-block:: text

    level        cnr  SE pins    latest at pin                                    earliest at pin                       setup      hold
    tme_top      SS      1531    1317.5 u_ingress/in_data[61]$_DFF_P_/SE             133.2 u_bist_tdr/u_data_gate/u_icg_split1/SE  -610.2      66.7
    tme_top      FF      1531     852.7 u_ingress/g_copy[0].copy_bin[0]$_DFF_P_/SE    65.5 u_bist_tdr/u_data_gate/u_icg_split1/SE     6.0      50.2
    tme_bank     SS      5845    1780.6 gen_way[2].u_raw_gate/u_icg_split3/SE        136.0 bist_xbit_d[0]$_DFF_P_/SE                    510.6      84.8
    tme_bank     FF      5845    1221.9 gen_way[2].u_raw_gate/u_icg_split3/SE         72.8 bist_fail[0]$_SDFF_PP0_/SE                  1147.8      35.5
    tme_arbiter  SS      2786    1105.1 stage4[30]$_DFF_P_/SE                        120.3 dec2_way[2]$_SDFF_PN0_/SE                   1262.0      80.5
    tme_arbiter  FF      2786     754.1 stage4[30]$_DFF_P_/SE                         60.1 dec2_way[2]$_SDFF_PN0_/SE                   1661.5      34.0
    flat         SS     27692    2922.3 u_bank0/gen_way[2].u_raw_gate/u_icg_split3/SE     133.2 u_bist_tdr/u_data_gate/u_icg_split1/SE      -662.0      70.4
    flat         FF     27692    1956.5 u_bank0/gen_way[2].u_raw_gate/u_icg_split3/SE      65.5 u_bist_tdr/u_data_gate/u_icg_split1/SE       -39.8      43.6

    FAIL tme_top SS setup: slack -610.2 ps at scan_out[19]
    FAIL flat SS setup: slack -662.0 ps at scan_out[19]
    FAIL flat FF setup: slack -39.8 ps at scan_out[19]

In flat timing at SS, 131 SE pins inside ``u_bank0`` also miss (the worst
-146.6 ps, at the clock gate ``gen_way[2].u_raw_gate/u_icg``), since the
bank's own tree adds its 1,780.6 ps to the top's late delivery. The
arbiter's ``bc_`` inputs, which failed the budget check in
``release-1.2c``, arrive 5.0 ps before the arbiter's early mean at FF at
the earliest (``bc_now[31]``), 8.0 ps inside their minimum delay of -13 ps,
in every mode. ``scan_en`` reaches a partition pin no earlier than 142.4 ps
after that partition's early mean (the arbiter, FF).

Not run: the own checks ``measure``, ``chains``, ``shift``, ``mbist-gate``
and ``xcheck`` of this build, which ``make signoff`` runs after the top's
sign-off, had not run when the run was stopped; the bad-input targets;
``make handoff`` and ``signoff run --release``, since the top does not
sign off. The top was not built again with the branch of ``70610c7``.
