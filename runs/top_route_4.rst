=====================================================
Top routing 4: rebuilt with fixed trunk and new mesh
=====================================================

The top was built again from its floorplan, on the same lane views as
record Top routing 3 (the lane of commit 6c327d4), with the fixes that
record Top sign-off 1 called for. Each stage ran as the committed flow runs
it, in a build folder of its own, with 4 threads up to the clock tree and 8
for routing.

1. Causes found
===============

Timing in the flow's checks. The routed-stage checks ran
``extract_parasitics`` and never read its result, so the timer saw no wire.
On the database of record Top routing 3 the final check read -166.0 ps of
hold at SS on ``u_init``, where column 0's clock seemed 313 ps later than
column 3's. With the extraction read as SPEF the same check reads +17.7 ps
of hold and -98.1 ps of setup.

Clock trunk. ``cts_repair.tcl`` balances the columns against the trunk as
the placement estimate gives it, about 97 ps a column. The global-route
repair then buffered the trunk's spans (``wire16570`` to ``wire16572``) and
moved its buffers to SLVT, after the delay lines had been set. The trunk now
has a repeater halfway along each span, and the trunk, taps, column roots
and delay lines are ``dont_touch`` from the end of the clock tree stage.
``global_connect`` skips ``dont_touch`` cells, so it now runs first. A first
attempt that set them in the other order left 98 delay buffers without
supply (196 faults in the clock tree stage's check), and was run again.

Scan chains. Chain 3 started in the east column. The west column's
registers are now dealt out among the four chains before the rest, and the
first register of every chain stands within 9 um of the west edge.

Static drop. The mesh is denser and each pad feeds three straps (section 6.5
of the plan). The floorplan check finds all 3,354 feed points on their
rail's M9 straps.

Clock leaves. The spine stage registers lie along thin rows across the die,
and their leaves drove sinks up to 110 um apart. Leaves of at most ten sinks
(``-sink_clustering_size 10``) changed the longest spans very little (119 um).
A trial with ``-distance_between_buffers 20`` gave the same leaves and was
dropped. The report buffer's input registers hang on a leaf whose wire from
its parent is about 50 um long. At global route they clock 59 ps before the
register that the port budgets count from at SS and 152 ps after it at FF,
because the wire's share of their clock path does not scale with the corner.
Their inputs then need more hold delay at FF than their setup at SS leaves
room for, and the repair leaves them.

2. Stages
=========

The table below gives each stage's figures, from the flow's own logs and
checks (both corners in one session up to the repair stage).

==========================  =========  ==========  =====================================
Stage                       Setup, SS  Hold        Note
==========================  =========  ==========  =====================================
Clock tree                  +2.6 ps    -65.4 ps    613 hold buffers, scan link
                                                   ``g_stat[1]`` to ``u_llr_stage2`` SI
Global route                +0.7 ps    -92.7 ps    654 hold buffers, report inputs left
Detailed route              .          .           0 violations in 41 min
Repair stage, before        -36.5 ps   -72.0 ps    63 slew pins over 320 ps at SS
Repair stage, after         +0.4 ps    -72.0 ps    170 hold buffers, slew pins 0
==========================  =========  ==========  =====================================

The stage checks of the final database, one corner a session with the
extraction read, give setup -46.3 ps and hold -17.6 ps at SS, and hold
-59.9 ps at FF. The SLVT share is 15.3% and the floorplan check finds every
feed point on its strap. The scan flush on the final netlists passes every
chain (``make scan_flush_top``, 0 wrong bits in each of the five).

3. Repair stage
===============

The repair on the extracted wires fixed setup and slew in its own view, but
the full reroute that follows it changed the wires it had judged. Read again
on the new wires, setup at SS fell back to -46.3 ps, and 22 pins were over
the slew limit again (63 before the repair). Hold on the report inputs did not move, for the
reason given in section 1.

.. code-block:: text

   worst slack max -36.5        (before the repair)
   worst slack min -72.0
   final |  0 | 170 | 0 | +0.0% | -71.990 | -1908.139 | u_report_buffer/input_report[34]/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max -46.3        (after the reroute)
   worst slack min -72.2

4. Sign-off 2
=============

The whole ``signoff run signoff/sdm_top.toml`` on the rebuilt top took 47
minutes with 6 threads (DRC 44) and ended in ``SIGNOFF FAIL`` only on the
pending row for the static drop, which now passes and was removed. Every
other check that passed in the first run passes again, and equivalence and
the RTL comparison now pass too. The open lines are below.

.. code-block:: text

   setup/func/SS   -0.046327 ns, u_report_buffer/drain_report[34]/QN to
                   u_report_buffer/total_corrected[15][15]/D; 14 of 11378 endpoints
   hold/func/FF    -0.073251 ns, rpt_valid to u_report_buffer/input_report[34]/D; 37 endpoints
   hold/func/TT    -0.05091 ns, same path; 34 endpoints
   hold/func/SS    -0.01009 ns, same path; 19 endpoints
   port_skew/func/FF/clk  0.07225 ns (at most 0.05), u_report_buffer/input_report[31]/CLK; 24 of 966
   slew/func/TT    126.19 ps (at most 60), u_report_buffer/drain_report[26]/CLK; 5 of 5293 pins
   slew/func/SS    22 pins over; worst u_llr_stage3/out_llr[505]/D 0.3888 ns (at most 0.32)
   levels          build/signoff/sdm_lane/report.json says FAIL

The table below compares the two runs.

===========================  ======================  ======================
Figure                       Sign-off 1              Sign-off 2
===========================  ======================  ======================
Setup slack, SS              -59.2 ps (scan link)    -46.3 ps (report buffer)
Hold slack, SS / TT / FF     pass / -36.5 / -60.1    -10.1 / -50.9 / -73.3
Port-register skew, FF       52.7 ps, 8 registers    72.3 ps, 24 registers
Clock-pin slew at TT         66.1 ps, 2 pins         126.2 ps, 5 pins
Signal slew pins, SS         53, worst 399 ps        22, worst 389 ps
Static drop, VDD / VSS       2.95% / 2.62%           1.78% / 1.56%
Equivalence, RTL             16 lane scan inputs     pass
DRC, LVS, routing            pass                    pass
Power at TT                  578.6 mW                578.8 mW
Cell area                    5,074.4 um2             5,114.9 um2
===========================  ======================  ======================

The scan link and the static drop are closed. The report buffer's clock is
now the one cause of every timing and clock miss: the leaf stage of column
3's plain branch that reaches it (``clkbuf_2_2__f`` and ``clkbuf_2_3__f``
of ``clock_plain_3``, at the spine) drives its leaf buffers in the east
column over about 50 um of wire (ten leaves 45 to 60 um away for
``clkbuf_2_3__f``), which reads about 100 ps at SS. A clock branch of
their own, placed among them and balanced like the gated branches, is the
fix this points at. It needs the clock tree stage and everything after it
again, and was not tried. The own IR split passes (``make ir_split``:
0.414% + 1.781% = 2.194% against 3%).

5. Not done
===========

The run was not recorded, since it did not pass. The top is still built on
the lane of commit 6c327d4, not on the fenced lane of the current flow
(record Lane placement 6), whose views do not exist yet.
