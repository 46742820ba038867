=========================================
Lane routing 6: split leaves and margins
=========================================

Lane sign-off 4 (``runs/lane_route_5.rst``) left five clock pins over 60 ps
at TT, one setup and one hold endpoint a few ps short, and 8 slew pins.
Lane build 6 repeats lane build 5's first repair round from the same router
output with three changes, and routes it whole. It is a trial: it was not
finished, and lane build 5 stays the lane of record.

1. Causes
=========

The five slow clock pins hang on two leaves of lane build 5 (own reading
with the TT Liberty and the lane's SPEF):

.. code-block:: text

   g_slice[1]...level_offset[5]$_DFF_P_/CLK   66.0  clknet_3_1__leaf_...g_rank_gate[5]...gated_clk  BUFx24
   st_valid$_SDFF_PN0_/CLK                    61.3  clknet_3_7__leaf_clk_regs                        BUFx24

The first leaf drives four registers beside its buffer and three more
16 um away. The second drives eleven accumulator control registers and the
two statistics port registers ``st_valid`` and ``st_pilot``, 60 um from the
buffer. The first round's leaf move put each buffer at the middle of its
registers, which leaves such outliers far away, and the driver is already
the largest buffer.

Lane build 5's first round repaired setup to 0 ps and hold to 8 ps of
margin. Routed whole, its wires then read -11.9 ps of setup and -2.5 ps of
hold, so the margins did not cover what the reroute moves.

2. Changes
==========

The repair round (``flow/lib/eco_repair.tcl``) now:

* splits a leaf whose register clock pins read over 60 ps at the slow corner,
  or that it moved: its registers farther than 8 um from the buffer get a
  second buffer of the same master on the same parent net, placed at their
  middle (``eco_find_split_leaves``, ``eco_split_clock_leaves``);
* repairs setup to 25 ps, hold to 15 ps and slew and capacitance to 15%
  of margin (``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``, ``ECO_SLEW_MARGIN``);
* puts a buffer ahead of each hold endpoint that ``repair_timing`` leaves
  under the margin (``RSZ-0064``), while its setup slack stays above the
  margin (``eco_mend_hold``);
* reads the extracted wires before the constraints, so that
  ``at_mean_arrival`` picks its reference register on extracted clock
  arrivals (``runs/top_route_6.rst``, section 1). Lane build 6 ran before
  this change.

Two first tries aborted. Edits of the netlist by odb, followed by a timing
query in the same session, stopped OpenSTA on an assertion in its edge
table, so the splits are now made after every timing query. And path ends
of ``find_timing_paths`` are freed by the next query, so the hold mend
reads its endpoints out first.

3. Result
=========

.. code-block:: text

   ECO round 1 before setup     6.2 ps  hold    -8.4 ps  slew pins 8  cap pins 0
   Leaf clock buffers moved to their registers: 39
   [INFO RSZ-0038] Inserted 33 buffers in 42 nets.
   [INFO RSZ-0032] Inserted 172 hold buffers.
   Hold mend: 10 buffers ahead of 7 endpoints
   Leaf clock buffers split: 25
   ECO round 2 before setup    -4.5 ps  hold     1.4 ps  slew pins 28  cap pins 0

The whole route took 62 minutes at 6 threads and ended with 0 violations.
The table below compares the first round of both builds on their routed
wires (flow reading, both corners loaded; clock pins read at TT).

==============================  ================  ================
Figure                          Lane build 5      Lane build 6
==============================  ================  ================
Setup at SS                     -11.9 ps          -4.5 ps
Hold                            -2.5 ps           +1.4 ps
Clock pins over 60 ps (TT)      5, 66.0 ps        0, 35.6 ps worst
Slew pins over 320 ps (SS)      8                 28, 435.0 ps
==============================  ================  ================

The split closes the clock-pin slew: no register or macro clock pin of the
lane reads over 35.6 ps at TT (own reading on the routed first round with
its extraction). Hold stays positive through the reroute. Setup moved by
10.7 ps again and the slew misses grew. They lie on the outputs of long-wire
buffers (``wire11076`` and its neighbours) and on six clock gates' enables.
The slew margin did not change the repair (33 buffers in both builds), so
it is not the cause. A likely cause, not checked, is that a round judges
the nets it creates with no parasitics, because they have no entry in the
SPEF that it reads.

4. Not done
===========

The second round of lane build 6 (4 buffers, 147 hold buffers) was stopped
in its route, because a late change can only be signed off on the lane of
record and there was no time for both. Lane build 5 stays of record, with
the late change applied to it. Open for the next lane: parasitics for the
nets a round creates (an estimate from the incremental global route for the
changed nets), and the split and hold mend taken into the lane of record.
