=======================================================
Clean make signoff 1: a probe from an empty build folder
=======================================================

``make signoff SIGNOFF_CORES=8`` on a clean clone of commit ``116b179``
(the release's docs; design inputs those of the release commit
``2558286``), with its own empty build folder, started at 02:46 and
stopped at 05:00 for the landing, in its first step (``build_lane``,
that is ``make lane_final lane_views`` from synthesis). It is a probe of
how far the committed flow runs from nothing, not a sign-off.

How far it got (times from the stage logs):

.. code-block:: text

   synthesis, floorplan, placement   02:46 to 02:53
   clock tree                        02:55
   global route                      03:01
   detailed route                    03:01 to 04:12 (1 h 9 min, NUM_CORES 8):
                                     2,995 / 485 / 171 / 76 / 34 ... 29 markers after
                                     iterations 2 to 11, 1 after 17, 0 after 18
   routed extraction                 worst setup +6.2 ps, hold -2.3 ps (flow's own report)
   repair round 1                    41 slew pins, 11 setup and 197 hold endpoints found;
                                     37 hold buffers and 6 mend buffers inserted
   route of repair round 1           04:13 to 05:00: 77 markers after iteration 6; stopped

So the committed lane flow runs from synthesis through its first route to
0 markers and into its repair rounds without a break. Not reached: the
lane's later repair rounds, its final database, GDS and views; the late
change on it; the top; any ``signoff run``; the project's own scripts. A
whole ``make signoff`` needs more than a session's remaining hours (the
lane's rounds each route every net again, about an hour each, before the
ECO stage and the top start).
