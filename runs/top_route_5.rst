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
