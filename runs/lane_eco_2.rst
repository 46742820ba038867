=====================================
Lane ECO 2: the change on lane build 5
=====================================

The ECO stage of ``runs/lane_eco_1.rst`` ran on lane build 5, the lane of
record (``make lane_eco lane_eco_views`` with the lane's own files held by
``-o``, 6 threads), with the patched netlist of that record.

1. Patch and placement
======================

The patch is the same as on the fenced lane, since both lanes come from
one netlist:

.. code-block:: text

   Changed sinks: 144 of 11467
   Patch: 144 sinks, 609 new gates
   Free spares in accumulator0_fence: 34
   Wires removed from 762 nets whose pins changed
   Every signal net is routed again
   Nets to route: 38668

The legaliser moved existing cells by 0.0 um on average and 5.1 um at most
to make room for the new gates (HPWL 171,216.6 to 171,988.3 um).

2. Routing
==========

Every signal net was routed again on its saved guides, as the stage does
since the fenced lane's run. The route started at 01:57 and had not
finished at 04:55, after 3 hours 5 minutes and 10.6 hours of processor time
at 6 threads, against 62 minutes for a whole route of lane build 6 with its
repair round. It was then stopped for the end of the session. In its last
hour it kept fewer than three of its six threads busy, which suggests late
iterations over a few regions, such as the accumulator fences that the
609 new gates fill.
Its violation count is not known: the stage captures the router's output
with ``utl::redirectStringBegin`` to find pins without an access point
(``DRT-1231``), so nothing reaches the log until the router returns. The
route should write its output to the log as it goes, and look for
``DRT-1231`` in the log file after a failure instead.

3. Not run
==========

Because the route had not finished, none of the rest ran on lane build 5:
fill, the final step, the GDS, the loop timing after the change, the
timing views, ``signoff run`` on ``sdm_lane_eco``, the top on the changed
lane (``make top_eco``), its sign-off and flat timing with the changed
lane.
