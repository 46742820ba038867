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
