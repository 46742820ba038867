======================================================
Top routing 2: why the detailed route did not converge
======================================================

The route of record Top routing 1 stopped at 2,883 markers after three
passes. Its database was routed again on a scratch copy for two passes, so
that the router wrote the places of the markers that were left. Trials of
the fixes followed on scratch copies, and only the detailed route's first
passes were judged.

1. Where the markers were
=========================

After two passes 3,125 markers were left, as in the first run. Counted by
place, 1,860 lay in the east column (x above 620.2 um), 1,139 in the spine
and 126 in the west column. Those in the spine lay mostly between x = 480
and 620 um, where the LLR bus is widest:

.. code-block:: text

   693 Lef58EolKeepOut M2     225 Short M2     127 Short M3
   355 Lef58EolKeepOut M4     210 Lef58EolKeepOut M3
   351 Metal Spacing M3       152 Lef58SpacingEndOfLine M2

The cell density of the routed database, binned at 1 x 2.7 um, showed two
solid blocks against the east edge at 90 to 100%, north of the spine at
x = 632 to 645 um and south of it at x = 638 to 645 um. Nearly every
marker of the east column lay in or beside them. The north block held the
whole report buffer (346 um2 of 2,480 cells) beside the LLR chains.

``flow/top/edges.tcl`` moves each pin's register and the buffers and
inverters between it and the pin to one x beside the pin. An LLR pin has
4.7 such cells on average (2,682 on the east edge), and the pins stand
0.144 um apart, so about nine cells landed on each row at the same place.
Detailed placement then packed them, and the report buffer that global
placement had put at the same edge, into the solid blocks.

In the spine, the guides of the global route used 80 to 90% of the raw M2
tracks east of x = 470 um, against 50 to 70% on M4 and about 10% on M6.
The platform's adjustment of 0.25 on every layer let the long spine buses
run on M2, which is also the layer of every cell pin's access and of the
followpin rails.

2. Fixes
========

Three changes were made, each with its reason in the script:

- ``edges.tcl`` places a pin's chain from the pin inwards, one 1.5 um step
  a cell, with pins of the same row half a step apart.
- ``floorplan.tcl`` puts a soft placement blockage 12 um wide along the
  east edge over the LLR and report pins, so that global placement leaves
  that strip to the chains.
- ``route.tcl`` sets the global route's adjustment to 0.55 on M2, 0.35 on
  M3, 0.25 on M4, 0.15 on M5 and 0.10 on M6 and M7.

The adjustment on M4 was later lowered to 0.20 (record Top clock tree 2,
section 4). The chain spreading alone left the report buffer's block at the east edge
in a trial placement, which is why the blockage was added.

3. Trials
=========

Trial A took the clock tree database of record Top routing 1 through the
global route with the new adjustments alone and through the first pass of
the detailed route. Trial B placed the top again with all three fixes,
on the lane's new placed LEF, and took it through the clock tree, global
route and two detailed route passes. The clock tree of trial B was built
with the lane's earlier routed timing views, because its placed views give
no usable insertion delay (the hold repair reached its buffer limit).

The table below compares the runs at the same threads (5 or 6).

=========================  ===========  ===========  ===========
Figure                     Top route 1  Trial A      Trial B
=========================  ===========  ===========  ===========
M2 demand, global route    307,277      172,431      169,470
M6 demand, global route    146,495      249,285      249,538
Overflow                   0            0            0
Wire length (global)       589,023 um   602,624 um   587,369 um
Markers after pass 1       16,508       12,356       12,648
Markers after pass 2       3,125        not run      940
Time of pass 1             15.7 min     17.7 min     14.6 min
=========================  ===========  ===========  ===========

After two passes of trial B, 109 markers were left in the east column
(1,860 before) and 806 in the spine, most of them between x = 440 and
620 um:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 940.
   eolKeepOut           0    246     34      0     90      0      3      0      3      0      0

The fixes were taken into the main flow. The first pass still takes about
15 min on six threads.

4. Faults found on the way
==========================

Trial B's stage check after routing failed on supplies:

.. code-block:: text

   Supply pin load_slew21565/VDD is not on a POWER net
   Check supplies: 183528 faults

The stock fill step writes its database before its closing hook, so the
fillers, and the buffers from the repair after global routing, never
joined the supplies. ``flow/top/fill.tcl`` now places the fillers itself
in the hook before the stock step and runs ``global_connect``, and the
stock step then finds no gap left to fill.

Trial B's placement also timed the scan input of chain 3, which the
stitched lane's view now has an arc for. The chain ran from the west pin
straight to lane 3, whose clock pin leads the top's registers by the lane's
insertion delay:

.. code-block:: text

   Startpoint: scan_in[3] (input port clocked by clk)
   Endpoint: u_lane3 (rising edge-triggered flip-flop clocked by clk)
       -549.8   slack (VIOLATED)

Buffering on the global route brought it only to -404.8 ps.
``flow/top/chains.tcl`` now gives the first and last places of every
chain to top registers. This change has not yet run.

5. Not checked
==============

Trial A skipped the repair after the global route and the router's pin
access step in the global route, and its placement was the old one. The
trials were not taken to the end of the detailed route.
