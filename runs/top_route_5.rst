=================================================
Top routing 5: edge-column branches and the lanes
=================================================

Top sign-off 2 (``runs/top_route_4.rst``) missed timing only at the report
buffer, whose registers hung on the last stage of column 3's plain branch,
50 um from its tap. The flow of commit ``be49477`` gives the plain
registers of the edge columns a clock branch of their own
(``runs/top_cts_3.rst``), which had been judged only through global route.
This run takes it through detailed routing and the repair rounds.

The top was built again from the clock tree on the placement of top run 4
(the same floorplan, placement and chains), on the views of the fenced lane
(``runs/lane_place_6.rst``), with 6 threads.

1. Clock tree and global route
==============================

The stage checks read, with both corners in one session:

.. code-block:: text

   Timing func at SS: WNS -83.3 ps, TNS -2626.4 ps, hold -83.7 ps with propagated clocks
   Timing func at FF: WNS 89.4 ps, TNS 0.0 ps, hold -110.0 ps with propagated clocks
   Timing shift at SS: WNS 193.2 ps, TNS 0.0 ps, hold 26.4 ps with propagated clocks

The tree's hold repair inserted 2,876 buffers and stopped at -76.3 ps on
``u_llr_stage2/out_llr[204]$_DFF_P_/SI``, a scan link. Global routing ended
with no overflow, and its repair left setup at +0.7 ps and hold at
-12.5 ps on the report buffer's ``input_report[19]`` (``RSZ-0064``),
against -18.6 ps in the trial of ``runs/top_cts_3.rst``. Detailed routing
ended with 0 violations in 47 minutes (13.9 GB).

2. First repair round
=====================

On the extracted wires the first round read setup -52.2 ps, hold -9.0 ps
and 47 slew pins (both corners loaded). Its repair resized 34 cells and
added 3 buffers for 56 slew violations, brought setup to +0.9 ps with 208
resizes (186 of them threshold-voltage swaps), and added 230 hold buffers
for 271 endpoints, stopping at -21.8 ps on ``u_report_buffer/input_report[8]``.
291 cells changed and 573 nets were to be routed again.

The incremental route of those nets counted 1,903 violations after its
first iteration and then stopped on a pin without an access point
(``DRT-1231``) about 45 minutes in, as on the lane (``runs/lane_route_5.rst``,
section 5). The round was then routed whole on the repaired placement.

3. Final database and sign-off 3
================================

The first round's routed database was filled, finished and streamed with
the lane of record merged (lane build 5, ``runs/lane_route_5.rst``). The
hand-off views were rebuilt from it (``make top_handoff top_handoff_copy``).
``signoff run signoff/sdm_top.toml`` (commit ``00c7a2f``, 6 jobs, 47
minutes, 43 of them in DRC) ended:

.. code-block:: text

   FAIL  macros       6 of 7 items passed
         fail lef/sdm_lane: 11 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
   OPEN  slack        23 of 30 items passed
         fail setup/func/SS: -0.019234 ns, u_lane0/st_valid to g_stat[0].u_adder/out_count[16]$_DFF_P_/D; 2 of 11378 endpoints miss
         fail hold/func/FF: -0.031055 ns, rpt_checked[5] to u_report_buffer/input_report[5]$_DFFE_PP_/D; 37 of 11375 endpoints miss
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 78.143 ps (at most 60), u_sym_stage1/out_symbols[41]$_DFF_P_/CLK; 6 of 5293 pins over
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 13 pins over; worst u_llr_stage3/out_llr[435]$_DFF_P_/D 0.3636 ns (at most 0.32)
   SIGNOFF FAIL sdm_top (not signed off): 25 passed; failed: macros; open: slack, clocks, electrical, levels, record

The table below compares it with sign-off 2.

===============================  =====================  =====================
Figure                           Sign-off 2             Sign-off 3
===============================  =====================  =====================
Setup at SS                      -46.3 ps, report buf.  -19.2 ps, lane output
Hold at FF                       -73.3 ps, 37 inputs    -31.1 ps, 37 inputs
Hold at TT, SS                   -50.9 ps, -10.1 ps     -21.3 ps, -12.2 ps
Port-register skew               72.3 ps                within 50 ps
Clock-pin slew at TT             126.2 ps, 5 pins       78.1 ps, 6 pins
Signal slew over 320 ps at SS    22, 388.8 ps           13, 363.6 ps
Routing, DRC, LVS                pass                   pass
===============================  =====================  =====================

The edge-column branches close the port-register skew and cut the report
inputs' hold miss by more than half, but those registers still clock late.
Setup is now set by a lane's statistics output into the spine adder, as in
flat timing (``runs/flat_timing_1.rst``, section 9).

Two results are not what the layout alone gives. ``macros`` fails because
the top's database holds the lane abstract read at its floorplan, that of
the lane of ``6c327d4``; this build started from top run 4's placement. Its
pins and outline equal the final lane's, and only the obstruction
rectangles on 11 layers differ. And power (17.6 mW) and static drop
(0.435%) leave out the lanes: the run notes that a lane's power is only
what its Liberty states, and the lane views state none. Sign-off 2 counted
578.8 mW with the lanes; the cause of the difference was not found, so the
drop of record stays sign-off 2's 1.78%. Both
The top's scan flush passed on the final netlist (five chains, 0 wrong bits).
