Release run of 1.2 (third), with scan_en timed
==============================================

``make signoff`` ran from an empty build folder in a fresh clone of commit
``af6c41d``, beside the locked limits (run ``release-1.2d``). It was the
first run in which no level's shift constraints hold ``scan_en`` by case
analysis, so its paths to the SE pins, the clock gates' test enables and
the SRAM enables, and through each chain's end gate to ``scan_out``, are
timed in shift. It also gave the arbiter's ``bc_`` inputs a minimum delay
of -13 ps, for the budget check that ``release-1.2c`` failed there. It
started at 10:57. An earlier start at ``ad731cd`` (10:16) was stopped
after 40 minutes, when the CI run of that commit failed sign-off's early
check: the partitions' ``scan_en`` had 2350 ps of input delay in shift,
and sign-off asks at least 2500 ps of every partition input there.

The partitions' sign-off runs fail, and the run was stopped at 14:05 in
the top's tree stage, since neither partition could sign off and the top
could not reach sign-off in the time left.

Partition sign-off
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - ``tme_arbiter``
     - ``tme_bank`` (stopped in its run)
   * - slack
     - fails, ``output_setup/shift/SS`` -50.9 ps, ``scan_en`` to
       ``scan_out[13]``, 16 of 67 endpoints
     - fails, ``output_setup/shift/SS`` -67.0 ps, ``scan_en`` to
       ``scan_out[26]``, 30 of 214 endpoints
   * - sdc
     - fails, ``scan_out`` output delay 2.2 ns in shift, at least 2.5 ns
     - not reached
   * - routing, lvs, parasitics
     - fail, two nets open in ``u_list`` (``u_list/_05340_``, ``net2005``)
     - not reached
   * - setup in func at SS
     - +16.0 ps
     - not reached

Sign-off's lines for the arbiter::

    FAIL  slack        44 of 45 items passed, 296 s
            fail output_setup/shift/SS: -0.050892 ns (at least 0), scan_en to scan_out[13]; 16 of 67 endpoints miss, by 0.7437 ns in all
    FAIL  sdc          28 of 29 items passed, 781 s
            fail output_delay/shift: scan_out[0], scan_out[10], scan_out[11] and 13 more: [0, 2.2] ns against the mean clock arrival at SS (min at most 0, max at least 2.5)
    FAIL  routing      5 of 6 items passed, 495 s
            fail opens: 2 of 27879 signal nets open: u_list/_05340_ (u_list/_13090_/A2 on M1 at 49.977 19.827 um does not reach u_list/_12751_/Y), net2005 (u_list/_12754_/A on M1 at 39.339 34.711 um does not reach u_list/_12747_/A)

Path from scan_en to scan_out
-----------------------------

Each chain ends in an AND of ``scan_en`` and its last flop, so in shift
``scan_en`` reaches ``scan_out`` through the partition. With half of the
5 ns cycle on each port, as sign-off asks of a partition, nothing is left
inside. The run gave ``scan_out`` 2200 ps, which left 270 ps, and the path
took more. In the arbiter at SS:

.. code-block:: text

    2.7361 v scan_en (in)
    2.8467 v hold5447/Y (HB4xp67_ASAP7_75t_R)        110.6 ps
    2.9041 v scan_en_port906/Y (BUFx12_ASAP7_75t_R)   57.4 ps
    2.9866 v scan_gate_13/Y (AND2x2_ASAP7_75t_R)      82.5 ps
    3.0528 v scan_out_buffer_13/Y (BUFx4_ASAP7_75t_R) 66.3 ps

The hold repair put one ``HB4xp67`` at the root of the tree, which serves
every SE pin's hold at once, so 110.6 ps of the 321 ps inside are that
cell. The path's real budget is at the top: 2 ns at each of the top's ports
leave 970 ps for the top's wires and the partition. The partitions keep
half the cycle on ``scan_out`` and leave this path's setup out, with that
reason, and the top's own run and flat timing time it whole (commit
``79ad1f8``). Flat timing's partition pin arrivals at outputs count only
data launched by registers, so the budget check's ``scan_out`` rows stay on
the chains' own paths.

Open nets in the arbiter
------------------------

In the arbiter's change stage, the second round's setup repair stopped on
RSZ-0074 as in every run since ``release-1.2``, and the round ended with
``0 cells changed, 2 nets to route again``. The stage then stopped its
rounds, because no cell had changed, and never routed the two nets whose
pins the stopped repair had moved. The stage now ends a round only when
neither is left (commit ``f033297``). Run again from the same routed
database, the round routed them (``eco: round 2 routed 2 nets again, 0
router violations``).

The arbiter's ``bc_`` inputs
----------------------------

With -13 ps on the ``bc_`` inputs, the arbiter's func setup at sign-off
came to +16.0 ps (+17.0 ps in ``release-1.2c``) and its placed cells to
27,011 (26,931). The budget check did not run.

Partitions again, with the mends
--------------------------------

The partitions were then judged with the constraints of ``79ad1f8`` on
this run's databases, the arbiter's with its change stage run again from
its routed database with the fix of ``f033297`` (4 minutes for the
change stage's first round, 37 for the whole stage, then the leakage
stage, fill and final as in the run). Each sign-off ran without
``--record``, in a folder of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tme_bank``
     - ``tme_arbiter``
   * - sign-off
     - 28 checks pass, ``record`` fails
     - 27 checks pass, ``record`` fails
   * - setup, func at SS
     - +4.3 ps
     - +16.5 ps
   * - hold, FF
     - +2.1 ps
     - +1.8 ps
   * - timed endpoints, recorded before
     - 52,743, 46,894
     - 19,239, 16,453
   * - endpoints under an exception, recorded before
     - 30, 0
     - 16, 0
   * - logic power at TT
     - as ``release-1.2c``
     - 4.03 mW
   * - placed cells
     - as ``release-1.2c``
     - 27,011

The ``record`` check fails only on the figures that timing ``scan_en`` is
meant to change: the endpoints that it now reaches and the setup of the
path to ``scan_out`` that the partitions leave to the top. A run with
``--record`` writes them. Sign-off's early check, which CI runs on a
placed or synthesized partition without chains, then failed that exception
as one that matches no path, so since ``f759449`` it applies only where the
chain end gates exist; on the arbiter's stitched layout it applies as
before. The bank's figures equal ``release-1.2c``'s,
since its flow does not read the shift constraints and ran the same.

The own check ``make scan-enable`` (``scripts/scan_enable.tcl``), on the
same databases:

.. code-block:: text

    level        cnr  SE pins    latest at pin                                    earliest at pin                       setup      hold
    tme_bank     SS      5845    1780.6 gen_way[2].u_raw_gate/u_icg_split3/SE        136.0 bist_xbit_d[0]$_DFF_P_/SE    510.6      84.8
    tme_bank     FF      5845    1221.9 gen_way[2].u_raw_gate/u_icg_split3/SE         72.8 bist_fail[0]$_SDFF_PP0_/SE  1147.8      35.5
    tme_arbiter  SS      2786    1105.1 stage4[30]$_DFF_P_/SE                        120.3 dec2_way[2]$_SDFF_PN0_/SE   1262.0      80.5
    tme_arbiter  FF      2786     754.1 stage4[30]$_DFF_P_/SE                         60.1 dec2_way[2]$_SDFF_PN0_/SE   1661.5      34.0

Every SE pin is timed from ``scan_en`` and every path from it has slack at
both corners. The same sessions at SS with each partition's shift
constraints as they stood before, ``scan_en`` held at 1
(``tests/cases/scan_en_held``), fail as they must::

    FAIL setup: no timed path from scan_en
    FAIL hold: no timed path from scan_en

The arbiter's ``bc_`` inputs at -13 ps cost it 0.5 ps of setup
(+16.5 ps against +17.0 ps) and 80 placed cells.

Not run
-------

The top's layout, its sign-off, the own checks (flat timing, the budget
check, the clock levels check) and the hand-off did not run, so the top's
timing of ``scan_en``, its settling in flat timing, the budget check of its
arrival at the partition pins and of the arbiter's ``bc_`` inputs are not
known. The scan enable check and its bad inputs were run on the two
partitions, in sessions started by hand with the make targets' settings,
not as ``make scan-enable`` and ``make scan-enable-fails``, which need the
top's layout too.
