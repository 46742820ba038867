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
