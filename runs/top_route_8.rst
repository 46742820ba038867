=============================================
Top routing 8: report-input hold at the top
=============================================

Top sign-off 5 (``runs/top_route_7.rst``) left hold at FF on the report
inputs, -20.0 ps on 45 endpoints (``rpt_valid`` to
``u_report_buffer/input_report[34]``). Top build 8 is a fourth repair round
on top build 7's routed third round, on lane build 5's LEF, to test a fix
for it. It made the top worse and is not used.

1. Cause
========

The report inputs' input delay refers to the register nearest the mean
clock arrival, which is ``u_report_buffer/snapshot_checked[3][10]`` on the
report buffer's gated branch. The capture registers sit on the edge
column's branch. Read with the top's own wires and constraints (top build
7 final, both corners loaded):

.. code-block:: text

   mean clk slow 629.1   mean clk fast 402.2
   reference register   FF 380.4 early / 436.9 late    SS 577.6 early / 668.1 late
   input_report[34]     FF 393.3 early / 449.2 late    SS 583.6 early / 670.8 late
   hold  FF  rpt_valid -> input_report[34]   data 67.3 ps   slack -14.5 ps
   setup SS  rpt_sc[2] -> input_report[34]                  slack +27.9 ps

Launch and capture share the tree down to ``clkbuf_1_1_0_clock_column_3``,
but an input delay with a reference pin gets no common-path credit, so the
5% derating of both whole clock paths (about 55 ps at FF) stands between
them. The hold window at FF therefore asks for about 82 ps of data delay,
while the setup window at SS allows about 241 ps.

The setup at SS of every missing endpoint was 25 to 34 ps. The repair
round held hold buffers to the setup margin of the whole reroute (25 ps),
so it could add almost nothing there (``RSZ-0064``). The setup-limiting
paths come from the data ports (``rpt_sc``, ``rpt_corrected``), whose legs
already carry four or five hold buffers from earlier rounds, while the hold
paths come from ``rpt_valid`` through the enable legs of the capture muxes,
whose setup slack is 67 to 78 ps:

.. code-block:: text

   u_report_buffer/_10446_/A2     setup  77.6  hold -14.5   (enable leg)
   u_report_buffer/_10446_/Y      setup  27.9  hold -14.5
   u_report_buffer/input_report[34]$_DFFE_PP_/D  setup 27.9  hold -14.5

2. Round 4 of top build 8
=========================

The round gave hold buffers a setup margin of their own
(``ECO_HOLD_SETUP_MARGIN``, 8 ps at the top) and let the hold mend put a
buffer ahead of an endpoint with 25 ps of setup above that margin. It was
routed whole (0 violations):

.. code-block:: text

   ECO round 4 before setup     6.3 ps  hold   -14.5 ps  slew pins 1  cap pins 0
   [INFO RSZ-0032] Inserted 132 hold buffers.
   Hold mend: 13 buffers ahead of 11 endpoints
   ECO round 5 before setup   -32.4 ps  hold   -12.3 ps  slew pins 0  cap pins 0

The new setup miss is ``rpt_valid`` to ``u_report_buffer/input_valid``,
through three mend buffers that the round had timed without wires
(29 ps each at SS once routed). The round had timed every net it created on
wire-load models, because those nets have no entry in the SPEF that it
reads (``EST-0027``). Hold hardly moved, because the buffers went on the
endpoints, where they cost the data legs' setup.

3. Changes that followed
========================

* The repair round estimates every net from its placement before it reads
  the SPEF, so that the nets it creates are timed on a Steiner estimate
  while every extracted net keeps its wires. On top build 7's final wires
  the figures read the same with and without the estimate (setup 6.3 ps,
  hold -14.5 ps), and ``repair_design`` left them unchanged.
* The hold mend walks each path back from the endpoint to the last input
  pin with 25 ps of setup above the margin and buffers that pin alone. In a
  session on top build 7's final wires, with the estimate, it took
  report-input hold from -14.5 to -3.8 ps (4 endpoints left) with setup at
  2.1 ps; a variant that gave all such pins of one net one shared buffer
  read -4.6 ps of hold and -33.7 ps of setup, and was dropped.

Top build 9 takes these changes from top build 7's routed third round, on
the final lane's LEF.
