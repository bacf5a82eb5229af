Data slew at the top
====================

After the ``third-pass`` change stage two ingress outputs stayed over the
320 ps slew limit at SS, and the sign-off run left electrical open on them:

.. code-block:: text

   u_ingress/_1715_/Y                    320.0  330.8  -10.8 (VIOLATED)
   u_ingress/_1659_/Y                    320.0  324.2   -4.2 (VIOLATED)

Before that stage, the routed top had 68 pins over the limit by its own
extraction (worst 378.2 ps), so the change stage carried most of the repair.

Cause
-----

Both are ``INVx1`` cells of the ingress that drive one bank pin each, 80 um
away (``bc_match[135]`` to ``u_bank2/bc_match[7]``, ``bc_handle[57]`` to
``u_bank2/bc_handle[17]``). Global routing's estimate of ``bc_match[135]``
gave 14.8 fF of wire and a slew of 243.5 ps. The routed and extracted net
has 19.9 fF and 330.8 ps. The estimate is 26% under the extraction, which
is more than the 15% margin with which the top repaired slew before
routing, so ``repair_design`` left the inverter alone. The change stage
then put a buffer at the centre of the loads, which is right beside the bank
pin, so the inverter still drove the whole wire.

Fix
---

The top repairs slew 30% under the limit before routing (``slew_margin`` in
``flow/tme_top/settings.tcl``), which covers the 26% measured on these nets.
The partitions keep 15%, since their sign-off runs pass electrical with it.

.. list-table:: Slew at SS by the top's own extraction
   :header-rows: 1

   * - Point
     - ``third-pass``
     - ``fourth-pass``
   * - Routed, before the change stage
     - 68 pins, worst 378.2 ps
     - 3 pins, worst 332.6 ps
   * - After the change stage
     - 2 pins, worst 330.8 ps
     - none (round 1 left 8 ``scan_en`` pins, worst 347.5 ps, which round 2 buffered)
   * - Sign-off run, electrical
     - open (2 pins)
     - passes (25 of 25)

Note that the pins left before the change stage are again on the
``scan_en`` tree (``place2436``, ``load_slew2900``), whose repair before
routing runs with scan enable released. ``repair_design`` after extraction
still prints EST-0027 in the change stage, so the stage relies on its own
buffers at the loads for such nets.
