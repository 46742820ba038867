====================================================
Lane routing 5: clock leaves and incremental repair
====================================================

The fenced lane of ``runs/lane_place_6.rst`` left two classes open. Its
clock pins read up to 113.1 ps of slew at TT against 60 ps, and its repair
stage on the routed wires removed every wire and routed the whole lane
again, after which setup fell back to -12.0 ps on wires the repair had
never seen. This record covers the cause of the first, the repair rounds
that replace the second, and the lane built with both (the lane of record
from this run on).

1. Why the cluster settings did not act
=======================================

``CTS_CLUSTER_SIZE`` and ``CTS_CLUSTER_DIAMETER`` reach the tree builder.
The log of every lane build prints them for each register net:

.. code-block:: text

   clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -sink_clustering_size 16 -sink_clustering_max_diameter 12
   [INFO CTS-0029]  Register sinks will be clustered in groups of up to 16 and with maximum cluster diameter of 12.0 um.

The builder then clusters only nets of more than 200 sinks. Below that it
takes the sink region as it is and splits it in halves until at most 15
sinks are left in a branch (``CTS-0032 Stop criterion found. Max number of
sinks is 15``). The bound is a constant of the builder
(``min_clustering_sinks_ = 200`` in the H-tree builder of the published
OpenROAD sources; the installed binary was not read). Every clock net of the lane has fewer sinks: the largest are the
metric ranks' gated nets with 160 and 163. The two trial builds of the
previous record therefore gave one database, and no setting of the flow
bounds a leaf's span.

2. Where the slow clock pins came from
======================================

The 22 register clock pins over 60 ps at TT on the fenced lane's final
wires hang on two leaves (own reading with the TT Liberty and the lane's
SPEF):

.. code-block:: text

   g_slice[1].u_slice.u_metric.level_offset[47]$_DFF_P_/CLK   109.2  clknet_3_0__leaf_..._g_rank_gate[5].u_gate.gated_clk
   g_slice[0].u_slice.u_accumulator.queued_valid$_SDFF_PN0_/CLK  90.9  clknet_3_2__leaf_clk_regs

Each leaf buffer (``BUFx24``) stood at x = 46.17 um, 13 to 31 um from its
registers, which lie at x = 15 to 33 um. The tree builder places its
buffers and legalises them in its own step, before the flow's clock stage
joins new cells to the accumulator fences. A buffer that lands in a fence
is then pushed out of it by the legaliser, and this one was pushed past the
fence's edge. Of the lane's 542 leaf buffers that drive registers, 21 stood
more than 10 um and 73 more 5 to 10 um from the middle of their registers.

3. Repair rounds
================

The repair on the routed wires now runs in rounds (``flow/lib/eco_rounds.sh``
and ``flow/lib/eco_*.tcl``, used by both levels). Each round:

1. extracts the wires in a session that writes no database, because a
   database written after an extraction loses the router's min-area
   patches;
2. repairs slew, capacitance, setup and hold on that SPEF, with every
   unchanged cell locked while the new and moved ones are legalised, and
   gives the changed nets the default routing rule (the incremental global
   route stopped on a tree net with the tree's rule, ``GRT-0183``);
3. routes again only the nets on new, moved or re-pinned cells (a swap to
   another threshold voltage keeps the pins and the wires) and the nets of
   the cells that abut a changed one. Every other net keeps its wires and
   loses its guides, since the router routes any net with guides and laid
   a second copy over the old wires in the first try of the previous
   session.

A pin that the router finds without an access point (``DRT-1231``) stops
the routing. Its net then loses its wires and gets its guides back, and the
round's routing starts again in a fresh session. The first round also moves
every leaf clock buffer that stands more than 8 um from the middle of its
registers back to them, with the tree builder's dummy loads.

4. Leaves moved at the clock tree (not kept)
============================================

The first fix moved the leaf buffers in the lane's clock stage, right after
the tree (lane build 4, 542 leaves moved, then legalised in their fences).
The tree's figures stayed as before (mean arrival 278.3 ps against 280.0,
setup +31.0 ps against +27.8 ps at the tree). The global-route check then
failed at -170.1 ps on one path, from ``sample_rank3[6]`` through a net that
the incremental global route after the stock repair had sent 42 um out of
its way on M3 (its guides reach y = 46 um from a net at y = 89 um), so the
repair had judged its earlier route. The detailed route of that build ran
with two other routers on the machine and was killed by the kernel for
memory after 76 minutes (``Command terminated by signal 9``, 15.1 GB). The
leaf move was then taken into the first repair round, on the routed fenced
lane, and the clock stage was left as it was.

5. Incremental routing on the lane
==================================

Lane build 5 starts from the fenced lane's router output (the database of
``runs/lane_place_6.rst`` before its repair stage). On its extracted wires
the flow read, with both corners loaded:

.. code-block:: text

   ECO round 1 before setup     6.2 ps  hold    -8.4 ps  slew pins 8  cap pins 0
   Leaf clock buffers moved to their registers: 39
   [INFO RSZ-0038] Inserted 5 buffers in 7 nets.
   [INFO RSZ-0032] Inserted 33 hold buffers.
   ECO cells new, moved or with new pins: 99; nets touched: 136

Routing only those nets did not work out. The router stopped three times on
pins of nets that had kept their wires (``DRT-1231``, on
``write_data[1]$_DFF_P_/SE``, ``weight_multiple[32]$_DFF_P_/SI`` and a
third), each after 3 to 10 minutes, because it rips up old nets that a new
wire meets and has no access point on their pins. The fourth attempt ran
without that error but held at about 350 violations from its fourth
iteration on (1,116, 412, 399, 371, 359, 359, 352), about 3 minutes an
iteration, and was stopped. Those violations lie against wires the router
may not move. The first round was then routed whole on the repaired
placement (``ECO_FULL_ROUTE=1``), and later rounds route incrementally,
where their changes are few.

6. The lane of record
=====================

The first round, routed whole, ended with 0 violations. Its wires read
again as the round before had feared:

.. code-block:: text

   ECO round 2 before setup   -11.9 ps  hold    -2.5 ps  slew pins 8  cap pins 0

A second round of threshold-voltage swaps alone (``ECO_SWAP_ONLY=1``) gave
two cells SLVT masters and setup +4.1 ps without routing them again, on the
reasoning that the swap keeps the pin shapes (it does, in the LEF). The
sign-off run on that database then found exactly those two cells' five nets
open in the GDS (``lvs: 5 of 38698 nets open``, and the same five without
parasitics), so the rounds now route the nets of every cell with a new
master again. Routing those five nets and their neighbours met
``DRT-1231`` three times more (on ``weight_multiple[47]``'s ``SE`` pin, among
others), and was stopped for time. The lane of record is therefore the
first round's database, finished through fill, the final step, GDS and the
three timing views (lane build 5, in ``build/sdm_lane``).

The incremental route of a repair round stays the open part of this class:
on both levels the router rips up nets that kept their wires and then has no
access point on their pins. Each attempt costs a full pass of the router's
first iteration over the die, so it saved no time against routing whole.

7. Sign-off 4
=============

``signoff run signoff/sdm_lane.toml`` on lane build 5 (commit ``ee8d407``,
6 jobs, 15 minutes) ended open:

.. code-block:: text

   FAIL  slack        32 of 36 items passed
         fail setup/func/SS: -0.00326 ns, g_slice[1].u_slice.u_metric.product_negative$_DFF_P_/QN to g_slice[1].u_slice.u_metric.largest[17]$_DFF_P_/D
         fail output_setup/func/SS: -0.001364 ns, st_valid$_SDFF_PN0_/QN to st_valid
         fail hold/func/FF: -0.002456 ns, g_slice[3].u_slice.u_metric.pair_maximum[39]$_DFF_P_/QN to st_pilot$_SDFF_PN0_/SI
   OPEN  clocks       8 of 10 items passed
         fail slew/func/TT: 65.983 ps (at most 60), g_slice[1].u_slice.u_metric.level_offset[5]$_DFF_P_/CLK; 5 of 5065 pins over
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 8 pins over; worst _35154_/A 0.3334 ns (at most 0.32)
   SIGNOFF FAIL sdm_lane (not signed off): 25 passed; failed: slack; open: clocks, electrical, record

The table below compares it with sign-off 3, on the lane of ``6c327d4``.

===============================  ===============  ===============
Figure                           Sign-off 3       Sign-off 4
===============================  ===============  ===============
Setup at SS                      +25.3 ps         -3.3 ps
Hold at FF                       +9.7 ps          -2.5 ps
Clock-pin slew at TT             238.3 ps, 115    66.0 ps, 5 pins
Port-register skew               54.0 ps          36.9 ps
Signal slew over 320 ps at SS    18, 478 ps       8, 333.4 ps
Static drop                      0.414%           0.414%
Placed cells                     39,505           38,676
Router violations, DRC           0, 0             0, 0
===============================  ===============  ===============

Routing, DRC, LVS, parasitics, equivalence, crossings, macros, power
(70.0 mW), coverage (100% lines, 98.8% branches), mutants and the gate runs
pass. The remaining clock pins hang on one leaf of slice 1's metric rank 5,
whose registers lie in two groups 16 um apart, so a buffer at their middle
still drives a long wire. The setup and hold misses are those the second
round closed before its routing failed (section 6).

The project's own checks on the final database also ran. The floorplan and
scan targets (``scripts/check_floorplan.tcl``) pass: 55.3% placed, 8 of 8
macros facing their logic, 213 of 213 pins on the spine edge, 5,065 scan
flops on 2 chains. The scan flush of the final netlist passes on both
chains (2,532 and 2,533 flops, ``scripts/scan_flush.sh``). SLVT cells are
13.5% of the standard cells, taps and fill apart (a count on the database).
