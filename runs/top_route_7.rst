=========================================
Top routing 7: routed on the final lane
=========================================

Top build 7 takes top build 6's second round, routed, puts it on lane build
5's LEF (``flow/top/relink.py``) and runs a third repair round on it, with
far registers of a split leaf grouped at every gap wider than 8 um
(``runs/top_route_6.rst``, section 5). The round is routed whole on the
relinked database, so the router sees the final lane's obstructions. It is
the top of record from this run on.

1. Third round
==============

.. code-block:: text

   relink: 8 lanes on .../sdm_lane/views/sdm_lane.lef
   ECO round 3 before setup     8.3 ps  hold   -13.5 ps  slew pins 14  cap pins 0
   Leaf clkbuf_split2_2 at 115.5 ps: 5 registers farther than 8 um, in 4 groups
   [INFO RSZ-0038] Inserted 19 buffers in 36 nets.
   [INFO RSZ-0051] Resized 15 instances: 3 up, 0 up match, 0 down, 12 VT
   [INFO RSZ-0032] Inserted 121 hold buffers.
   Hold mend: 2 buffers ahead of 2 endpoints
   Leaf clock buffers split: 25
   ECO round 4 before setup     6.3 ps  hold   -14.5 ps  slew pins 1  cap pins 0

Eight leaves qualified and their far registers fell into 25 groups. The
whole route took 46 minutes at 6 threads (13.1 GB) and ended with 0
violations. The slew misses of the second round went from 14 pins to 1.

2. Sign-off 5
=============

After the hand-off views were rebuilt from it, ``signoff run -j 6
signoff/sdm_top.toml`` (45 minutes, lane sign-off 4 in place) ended open
with no failed check:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst g_table_write[0].u_stage/_106_/Y 0.3221 ns (at most 0.32)
   OPEN  slack        26 of 30 items passed
         fail hold/func/TT: -0.008332 ns, rpt_valid to u_report_buffer/input_report[34]$_DFFE_PP_/D; 14 of 11375 endpoints miss
         fail hold/func/FF: -0.019962 ns, rpt_valid to u_report_buffer/input_report[34]$_DFFE_PP_/D; 45 of 11375 endpoints miss
   PASS  routing      13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  macros       7 of 7 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN sdm_top (not signed off): 27 passed; open: slack, electrical, levels, record

The table below compares it with sign-off 4.

===============================  =====================  =====================
Figure                           Sign-off 4 (build 6)   Sign-off 5 (build 7)
===============================  =====================  =====================
Setup at SS                      +1.5 ps                +0.8 ps
Hold at SS                       -8.4 ps, scan link     +0.8 ps
Hold at TT, FF                   -8.5 ps, -18.6 ps      -8.3 ps, -20.0 ps
Clock-pin slew at TT             105.1 ps, 10 pins      pass
Signal slew over 320 ps at SS    14, 458.4 ps           1, 322.1 ps
Routing markers                  199                    0
Power, static drop               577.4 mW, 1.78%        577.5 mW, 1.78%
Placed cells                     37,086                 37,253
DRC, LVS, macros                 pass                   pass
===============================  =====================  =====================

Routing on the relinked database removed every marker against the lane
abstract, and the grouped split closed the clock-pin slew. What is left at
the top is the report inputs' hold at TT and FF, which the report buffer's
branch of the tree sets (``runs/flat_timing_1.rst``, sections 10 and 11),
one slew pin 2.1 ps over, and ``levels``, which waits for a lane run that
passes. The top's scan flush passes on this build's final netlist (five
chains, 0 wrong bits, ``make scan_flush_top``), and its SLVT share is 15.3%
of 37,253 cells.
