==============================================
Lane sign-off 2 and 3: rebuilt lane
==============================================

The second whole ``signoff run signoff/sdm_lane.toml`` was made on the lane
of record Lane routing 4 (grid at 1.296 um, compact clock leaves, repair on
the routed wires) with 6 threads. It took 12 minutes and ended in
``SIGNOFF FAIL``.

1. Closed by the rebuild
========================

Static drop, timing and the gate runs now pass. The drop is where the strap
trial put it, and every hold path that sign-off reads meets its bound:

.. code-block:: text

   drop/VDD     0.40743 % (at most 0.5), 2.85 mV at g_slice[0].u_slice.u_table.u_macro
   drop/VSS     0.41357 % (at most 0.5), 2.9 mV at g_slice[0].u_slice.u_table.u_macro
   hold/func/FF 0.009704 ns (at least 0), g_slice[0]...queued_address[2] to g_slice[1]...penalty[15]/SI
   setup/func/SS 0.02534 ns (at least 0), tw_valid to u_table_write_gate.u_icg/ENA

The table below compares the two runs.

===========================  ======================  ======================
Figure                       Sign-off 1              Sign-off 2
===========================  ======================  ======================
Setup slack, SS              +34.4 ps                +25.3 ps
Hold slack, SS / TT / FF     +7.9 / -2.1 / -15.7     +32.7 / +20.0 / +9.7
Static drop                  1.375%                  0.414%
Clock-pin slew at TT         144.8 ps, 50 pins       238.3 ps, 115 pins
Port-register skew           33.2 ps                 54.0 ps (bound 50)
Signal slew pins at SS       37, worst 452 ps        18, worst 478 ps
Router markers, DRC          0, 0                    21,953, 10,155
Power at TT                  69.9 mW                 70.1 mW
Cells placed, utilisation    38,616, 55.2%           39,505, 55.8%
===========================  ======================  ======================

2. Misses
=========

The routing and DRC failures are the flow's own fault. The repair stage ran
its closing extraction before it wrote the database, and the extraction
drops the detailed router's min-area patches, so 16,866 M2 min-area and
9,170 V1 enclosure markers appeared although the router had ended with 0.
The stage now writes the database first. One M2 wire missing from the GDS
(``gds/wires``, also failing LVS) is taken to be the same cause, and is
judged again on the next build.

.. code-block:: text

   rules/Min_Area/M2      16866 in routing/violations.txt
   rule/V1.M2.EN.2        9170 of 'enclosure of V1 by M2 on one side : 5nm'
   gds/wires              1 wires, vias or pins of the database are missing from the GDS

The compact clock leaves did not cure the clock-pin slew. It rose from 145
to 238 ps and from 50 to 115 pins, all in the accumulators, and worst in
slice 2, whose logic the placer spreads over about 35 um on the side away
from the macro's pins. The same spread sets the long signal nets over the
slew limit and the one port register (``accumulator_flip``) 1 to 4 ps
outside the port-skew bound. A placement that keeps each accumulator's
logic in front of its macro is the fix this points at; it was not tried.

3. Not done
===========

The run was not recorded. Both pending rows whose checks now pass
(``sdm_lane:ir``, ``sdm_lane:slack``) were removed.

4. Third run
============

The lane was built again from its routed wires with the repair stage
writing its database before any extraction (commit 6c327d4), and the whole
run was repeated with 6 threads in 15 minutes. Routing, DRC and LVS now
pass, with the figures below, and every other result is as in the second
run. The run ended in ``SIGNOFF FAIL`` only on the three pending rows that
no longer had a failing check, which were then removed.

.. code-block:: text

   PASS  routing   0 violations, 0 of 39660 signal nets open, 0 shorts
   PASS  drc       0 markers outside the stock cells' own, 0 wires missing from the GDS
   PASS  lvs       0 shorts, 0 of 39662 nets open
   OPEN  clocks    slew/func/TT 238.27 ps (at most 60), 115 of 5065 pins over
   OPEN  electrical slew/func/SS 18 pins over; worst _50240_/B1 0.4782 ns (at most 0.32)

Clock-pin slew, signal slew and the one port register over the skew bound
remain open, and the run was not recorded.
