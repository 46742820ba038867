======================================================
Top routing 6: reference register, relink and margins
======================================================

Top build 6 takes top build 5's first repair round (routed whole, on the
fenced lane's views) through a second round with the changes of
``runs/lane_route_6.rst``, routes it whole again, and is finished on lane
build 5, the lane of record. It is the top of record from this run on.

1. Hold on the report inputs
============================

Top sign-off 3 read -31.1 ps of hold at FF on the 37 report inputs, while
the repair round that preceded it had read -9.0 ps over the whole top and
had left -21.8 ps there. The inputs' delays count from ``at_mean_arrival``,
which picks the register nearest the mean clock arrival when the SDC is
read. The repair rounds read the SDC before the extracted wires, so the
reference register was chosen on clock arrivals without wires. With the
wires read first, the same database reads:

.. code-block:: text

   before   ECO round 2 before setup   -19.2 ps  hold    -4.1 ps  slew pins 13  cap pins 0
   after    ECO round 2 before setup   -19.2 ps  hold   -25.5 ps  slew pins 13  cap pins 0

The rounds of both levels now read the SPEF first. ``repair_timing -hold``
then stopped again with ``RSZ-0064`` on the report inputs, and the new
hold mend put 43 buffers ahead of those 37 endpoints.

2. Second round
===============

.. code-block:: text

   [INFO RSZ-0038] Inserted 20 buffers in 41 nets.
   [INFO RSZ-0051] Resized 37 instances: 17 up, 0 up match, 0 down, 20 VT
   [INFO RSZ-0032] Inserted 1241 hold buffers.
   Hold mend: 43 buffers ahead of 37 endpoints
   Leaf clock buffers split: 7
   ECO cells new, moved or with a new master: 1361; nets touched: 2650
   ECO round 3 before setup     8.3 ps  hold   -13.5 ps  slew pins 14  cap pins 0

The whole route took 44 minutes at 6 threads (13.0 GB) and ended with 0
violations. Setup moved from the 25 ps margin to +8.3 ps, hold from the
15 ps margin to -13.5 ps, and the slew misses came back on the long-wire
buffers that the round added on the LLR stage (``wire22973`` and its
neighbours), as on lane build 6.

3. The lane abstract
====================

Top sign-off 3 failed ``macros`` because the top's database carried the
lane abstract of its floorplan (lane of ``6c327d4``). The finished top is
now put on the lane of record's LEF before its final step
(``flow/top/relink.py``): the LEF is read as a library of its own, the eight
lane instances swap to its master with their connections checked, and the
old master and library are destroyed. A first version wrote the top to DEF
and read it back on the new LEF. That lost the module hierarchy, and the
final step's SPEF no longer named the instances (``STA-1648`` on every
net), so it was dropped. ``macros`` passes on the relinked top.

The new abstract's obstructions reach 0.4 um further east than the old one
(x = 143.663 um against 143.267 um in the lane). The top's wires were routed
against the old abstract, and 89 of them use that strip, mostly at the east
edges of ``u_lane2``, ``u_lane3``, ``u_lane6`` and ``u_lane7``. The sign-off's
routing check now reads them as shorts and spacing faults against the
abstract (199 markers on M2 to M5, every one against a lane instance). LVS
on the merged GDS passes, so no top net touches the lane's real metal there. A top routed on the relinked database
avoids the strip; top build 7 is that run.

4. Power and drop with the lanes
================================

Top sign-off 3 counted 17.6 mW and no lane power. Its run started at 22:06,
while lane sign-off 4 was running (22:01 to 22:16), and found no finished
lane run for the lane's GDS (``levels``: "no run of its own has judged this
GDS"), so each lane counted only what its Liberty states, which is nothing.
Top sign-off 4 ran after lane sign-off 4 had finished, and counts each lane
with the 69.97 mW of that run. ``make signoff`` runs the lane before the
top.

5. Sign-off 4
=============

``signoff run -j 6 signoff/sdm_top.toml`` on top build 6, after lane
sign-off 4 and the rebuilt hand-off views (``make top_handoff
top_handoff_copy``), took 49 minutes:

.. code-block:: text

   OPEN  slack        24 of 30 items passed
         fail hold/func/SS: -0.00835 ns, u_llr_stage2/out_llr[98]$_DFF_P_/QN to u_sym_stage1/out_symbols[69]$_DFF_P_/SI
         fail hold/func/FF: -0.018642 ns, rpt_valid to u_report_buffer/input_report[34]$_DFFE_PP_/D; 37 of 11375 endpoints miss
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 105.11 ps (at most 60), u_sym_stage1/out_symbols[41]$_DFF_P_/CLK; 10 of 5293 pins over
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 14 pins over; worst u_llr_stage3/out_llr[471]$_DFF_P_/D 0.4584 ns (at most 0.32)
   FAIL  routing      4 of 13 items passed
         fail rules/Short/M4: 49 in .../routing/violations.txt: g_stat[3].u_adder/net14159 and inst:u_lane2 at 465.324 121.644 um
   PASS  macros       7 of 7 items passed
   PASS  power        4 of 4 items passed
         note: each sdm_lane counts with the 69.97 mW of its own run
   SIGNOFF FAIL sdm_top (not signed off): 25 passed; failed: routing; open: slack, clocks, electrical, levels, record

The table below compares it with sign-off 3.

===============================  =====================  =====================
Figure                           Sign-off 3             Sign-off 4
===============================  =====================  =====================
Setup at SS                      -19.2 ps, lane output  +1.5 ps
Hold at FF                       -31.1 ps, 37 inputs    -18.6 ps, 37 inputs
Hold at SS, TT                   -12.2 ps, -21.3 ps     -8.4 ps, -8.5 ps
Clock-pin slew at TT             78.1 ps, 6 pins        105.1 ps, 10 pins
Signal slew over 320 ps at SS    13, 363.6 ps           14, 458.4 ps
Power, static drop               17.6 mW, 0.435%        577.4 mW, 1.78%
Macros, routing                  fail, pass             pass, fail (199)
DRC, LVS, equivalence            pass                   pass
===============================  =====================  =====================

Setup closes at the top, and power and drop count the lanes again. The
clock-pin slew grew because the split buffer of ``u_sym_stage1``'s slowest
leaf was placed at the middle of its far registers, among eight of them
and 112 um from the other two, so far registers are now split into groups
at every gap wider than 8 um, each with its own buffer. The report inputs'
hold is in ``runs/flat_timing_1.rst``, section 10.
