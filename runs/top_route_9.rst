==========================================
Top routing 9: the top on the signed lane
==========================================

Top build 9 takes top build 7's routed third round (``runs/top_route_7.rst``),
puts it on lane build 6's LEF (``flow/top/relink.py``) and runs a fourth
repair round with the changes of ``runs/top_route_8.rst``, section 3: nets
made by the round are timed on placement estimates, hold buffers keep 8 ps
of setup, and the hold mend buffers the last input pin of a path that has
setup room. The round was routed whole on the relinked database.

1. Fourth round
===============

.. code-block:: text

   relink: 8 lanes on .../sdm_lane/views/sdm_lane.lef
   ECO round 4 before setup     6.3 ps  hold   -14.5 ps  slew pins 2  cap pins 0
   [INFO RSZ-0038] Inserted 11 buffers in 29 nets.
   [INFO RSZ-0032] Inserted 129 hold buffers.
   Hold mend: 81 buffers on the paths of 37 endpoints
   ECO round 5 before setup   -17.8 ps  hold    -2.7 ps  slew pins 0  cap pins 0

The whole route took 45 minutes at 6 threads and ended with 0 violations.

2. Report inputs
================

Hold on the report inputs went from -14.5 to -2.7 ps in the flow's
reading, but their setup fell from +6.3 to -17.8 ps. The mend put two
buffers on the enable leg of the worst endpoint, behind a NOR2 that the
73-load ``rpt_valid`` net drives over a long wire:

.. code-block:: text

   73   69.0   72.0   24.5 1363.3 ^ u_report_buffer/place14849/Y (BUFx12f_ASAP7_75t_SL)
    1    0.7   45.9   69.8 1433.1 v u_report_buffer/_10508_/Y (NOR2x1_ASAP7_75t_SL)
    1    0.5   11.5   40.7 1473.8 v u_report_buffer/hold_mend24554/Y (BUFx2_ASAP7_75t_R)
    1    0.7   11.0   28.7 1502.5 v u_report_buffer/hold_mend24617/Y (BUFx2_ASAP7_75t_R)
    1    0.6   11.1   20.2 1522.7 v u_report_buffer/_10509_/Y (AO21x1_ASAP7_75t_SL)
    1    0.6   10.7   28.5 1551.2 v hold_mend24248/Y (BUFx2_ASAP7_75t_R)
                             -17.8   slack (VIOLATED)

The pin the mend chose had 33 ps of setup when judged, but each pass
judged it again after the previous buffer, and the routed buffers came out
slower at SS than their estimate (40.7 ps for the first, on a 72 ps input
slew). Setup and hold of these inputs sit in one window, set by the
derating of both whole clock paths without common-path credit
(``runs/top_route_8.rst``, section 1); two rounds in a row have moved the
miss from one side of it to the other.

3. Sign-off 6
=============

After the hand-off views were rebuilt from it, ``signoff run -j 6
signoff/sdm_top.toml`` ran with lane sign-off 5 in place.
The run (commit ``d7547d2``, 45 minutes) ended as below:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row sdm_top:electrical: remove the row
   OPEN  slack        27 of 30 items passed
         fail setup/func/SS: -0.026331 ns, rpt_valid to u_report_buffer/input_report[3]$_DFFE_PP_/D; 26 of 11378 endpoints miss
         fail hold/func/FF: -0.008154 ns, rpt_sc[0] to u_report_buffer/input_report[32]$_DFFE_PP_/D; 27 of 11375 endpoints miss
   PASS  drc          3 of 3 items passed
   FAIL  levels       1 of 2 items passed
         fail pending/*: nothing fails under the pending row sdm_top:levels: remove the row
   SIGNOFF FAIL sdm_top (not signed off): 27 passed; failed: electrical, levels; open: slack, record

Both failures are pending rows of sign-off 5 that nothing fails under any
more: signal slew passes (312.7 ps worst at SS) and ``levels`` reads lane
sign-off 5 as a pass. The rows were removed and the slack row given the
new figures. A run of those three groups alone with the new list
(``signoff run --only slack,electrical,levels``, its own output folder)
then read:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PARTIAL sdm_top (not signed off): 2 passed; open: slack

The table below compares sign-off 6 with sign-off 5.

===============================  =====================  =====================
Figure                           Sign-off 5 (build 7)   Sign-off 6 (build 9)
===============================  =====================  =====================
Setup at SS                      +0.8 ps                -26.3 ps, report inputs
Hold at FF                       -20.0 ps, 45 endpoints -8.2 ps, 27 endpoints
Hold at TT                       -8.3 ps                +16.5 ps
Signal slew over 320 ps at SS    1, 322.1 ps            none, 312.7 ps worst
Clock-pin slew at TT             pass                   44.6 ps worst
Port-register skew (FF)          pass                   42.3 ps
Power, static drop               577.5 mW, 1.78%        579.9 mW, 1.78%
Placed cells                     37,253                 37,474
Routing, DRC, LVS, macros        pass                   pass
levels                           lane not passing       pass
===============================  =====================  =====================

The top's scan flush passes on this build's final netlist with lane
build 6's (five chains, 0 wrong bits, ``make scan_flush_top``), its SLVT
share is 15.2% of 37,474 cells, and ``make ir_split`` passes (0.414%,
1.784%, 2.198% together).

4. What is left on the report inputs
====================================

Moving the capture registers' clock cannot close both misses with hold
buffers added: the clock path scales by about 1.52 from FF to SS (the
reference register at 380.4 and 577.6 ps, early), a BUFx2 by about 2.4
(11.5 and 27.7 ps). A later capture clock by D at SS and buffers of d at FF
change setup by D - 2.4 d and hold by d - D / 1.52, so setup at SS and hold
at FF cannot both gain. What is left is delay whose FF-to-SS ratio lies
below the clock's (wire), or a shorter setup leg: the worst setup path
spends 69.8 ps at SS in one NOR2 on a 72 ps input slew, because the
``rpt_valid`` buffer drives 73 loads over long wires. Splitting that net
near its loads is the next step. It was not tried.
