=========================================
Lane ECO 3: the change on lane build 6
=========================================

The late change is applied to lane build 6, the lane whose whole run passes
(``runs/lane_route_6.rst``), with the ECO stage of ``runs/lane_eco_1.rst``.
The patch is the same as on the earlier lanes (144 sinks, 609 new gates),
since all of them come from one netlist.

1. The route of lane build 5's change, watched
==============================================

The stage now writes the router's progress to its log as it goes. Run again
on lane build 5 at 4 threads, with the guides of the incremental global
route, it read as below against the whole route of a repair round on the
same lane (6 threads, the flow's guides):

==========================  ==============  ==============
Violations after iteration  ECO, build 5    Round, build 6
==========================  ==============  ==============
0                           17,704          11,741
1                           6,215           3,350
2                           5,252           2,552
==========================  ==============  ==============

It was stopped there, after 70 minutes, for the run below. Its incremental
global route had disabled the non-default rule of eleven clock nets in
slice 1 for congestion (``GRT-0273``) before it returned.

2. Global route
===============

On lane build 6 the incremental global route of the change stopped:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: g_slice\[1\].u_slice.u_accumulator.loop_clk
   [ERROR GRT-0183] Net net7774: heap underflow during 3D maze routing.

``net7774`` is a scan enable net of eight pins in slice 1, which the change
does not touch. Since the stage routes every net again anyway, it now makes
a global route of its own for every net on the changed placement, with the
flow's 30 congestion iterations, instead of the incremental one:

.. code-block:: text

   Total          1211821        365733           30.18%             0 /  0 /  0
   [INFO GRT-0014] Routed nets: 39046
   [INFO GRT-0303] Global routing runtime = 00:00:46

It ends with no overflow on any layer.

3. Detailed route
=================

The whole-lane route on these guides (6 threads) ran like a route of the
flow at first, then stalled on one marker:

==========================  ==============  ==============
Violations after iteration  ECO, build 6    Round, build 6
==========================  ==============  ==============
0                           12,207          11,741
1                           3,752           3,350
2                           3,074           2,552
3                           794             480
4                           443             233
5                           212             128
6                           132             44
7 to 12                     63 down to 5    25, 25, 6, 6, 0
13 to 38 and on             1               .
==========================  ==============  ==============

From the thirteenth iteration one marker stands, a metal spacing against
the ground net that the router may not move:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:g_slice\[1\].u_slice.u_accumulator.sum_entry\[15\] net:VSS
           bbox = (51.3540, 74.5030) - (51.3630, 74.5370) on Layer M3

It lies in slice 1's accumulator fence at the row boundary at y = 74.52 um,
between ``_42250_`` (OA211x2) and ``written_entry[15]``, on the net
``sum_entry[15]``, which the change rewired (driver ``_31611_``, loads
``written_entry[15]/D`` and ``place7288/A``). The database of the change,
written after its global route (``ECO_ROUTE=0``), holds no ground wire of
the grid within 0.4 um of the marker, so the ground shape is one of the
cells' own. Past the fortieth iteration each pass took about seven minutes
on that one marker.

4. The route's end
==================

The run was left going at the landing and ended on its own: the router's
43rd iteration (its "stubborn tiles" pass) cleared the marker.

.. code-block:: text

   [INFO DRT-0195] Start 43rd stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 07:55:14, elapsed time = 01:46:22, memory = 13284.01 (MB), peak = 15199.10 (MB)
   Change: 59 spares used, 550 cells added, 466 removed

The stage then wrote the final database, GDS, the loop timing and the
views. The loop timing of the stage (``flow/lane_eco/timing.tcl``, flow
constraints, the stage's own extraction) read, for the whole lane:

.. code-block:: text

   eco_start (lane build 6)   worst slack max   18.5   worst slack min   13.1
   6_final (with the change)  worst slack max -142.0   worst slack min  -29.5

So this database is not one to sign off, and no sign-off was run on it.
The causes and the stage that replaced it are in ``runs/lane_eco_4.rst``.
