===================================================
Lane ECO 4: the change repaired, clock wires kept
===================================================

Lane ECO 3 (``runs/lane_eco_3.rst``) routed the change on lane build 6 to
0 markers, but its own loop timing read -142.0 ps of setup at SS and
-29.5 ps of hold at FF on the whole lane. This record gives the causes
and the stage that replaced it (``flow/lane_eco/eco.tcl``, commits
``9fb287b`` and later), run with ``make lane_eco lane_eco_views`` at 8
threads on lane build 6's final database.

1. What lane ECO 3 read
=======================

Both misses were read on lane ECO 3's final database with the flow's
constraints and its own extraction (``6_final_slow.spef``,
``6_final_fast.spef``), with ``report_checks``.

Setup. The worst path starts at slice 1's forward select and runs
through the change's new cones, unsized as synthesis left them:

.. code-block:: text

    34   31.6  196.3  175.3  469.7 ^ g_slice[1].u_slice.u_accumulator.written_hit$_SDFF_PN0_/QN (SDFHx3_ASAP7_75t_R)
    19   19.2   86.2  111.6  581.3 ^ place7629/Y (BUFx3_ASAP7_75t_L)
   ...  (13 cells of the change, accumulator1_eco_193 to accumulator1_eco_246)
                40.9    1.9 1337.0 ^ g_slice[1].u_slice.u_accumulator.sum_entry[23]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                      256.8 1256.8   clock network delay (propagated)
                            -142.0   slack (VIOLATED)

The launch clock arrived at 294.4 ps and the capture clock at 256.8 ps.

Hold. Every miss lies in slice 1's metric ranks, at FF; the capture clock
passes a split leaf buffer whose input net the change's reroute lengthened:

.. code-block:: text

    11   58.8   12.3   20.1  158.9 ^ clkbuf_0_g_slice[1].u_slice.u_metric.g_rank_gate[5].u_gate.gated_clk/Y (BUFx24_ASAP7_75t_L)
     3    2.1   13.3   85.9  244.8 ^ clkbuf_split1_2/Y (BUFx24_ASAP7_75t_L)
                             -29.5   slack (VIOLATED)

The stage had routed every net again from a global route of its own, clock
nets included. Clock wire lengths, lane build 6 against lane ECO 3 (read
from both databases):

==========================================================  ========  ========
Net                                                         build 6   ECO 3
==========================================================  ========  ========
``clknet_0_..g_rank_gate[5].u_gate.gated_clk`` (slice 1)    101.4 um  177.6 um
``delaynet_7_clk``                                          61.7 um   104.9 um
``clknet_leaf_0_clk``                                       28.7 um   69.2 um
all clock nets                                              11,920 um 12,245 um
==========================================================  ========  ========

The stage's loop report counted only paths from the sum registers back to
them (+121.9 ps worst after the change), so it did not show the forward
select's path.

2. The stage's changes
======================

* The change is repaired before routing: the frozen lane's nets are timed on
  its extracted wires (``eco_start_*.spef``, from the loop timing of
  ``eco_start``, a session that writes no database), new nets on their
  placement, with the lane's repair-round constraints. ``repair_design``,
  then ``repair_timing`` for setup with a 50 ps margin
  (``LANE_ECO_SETUP_MARGIN``) and for hold with the lane's 15 ps, then
  legalising of the new and resized cells only. Clock nets are held. (With
  every register held as well, the rebuffering of the change's fan-out
  stopped on ``RSZ-3006``, so registers are not held; a resized register's
  clock net would be routed again.) The cell list names every cell that
  the repair added or resized.
* In the whole reroute, every clock net whose pins did not change keeps its
  wires; the rest of the signal nets are routed again from a global route of
  their own, as in lane ECO 3.
* The loop report gives each accumulator's loop (from its sum registers, the
  figure held to the 80 ps reserve) and the whole cone into the sum
  registers (any start), side by side.

On lane build 6 (``eco_start``) the new report reads:

.. code-block:: text

   g_slice[0].u_slice.u_accumulator           loop    322.0 ps
   g_slice[0].u_slice.u_accumulator           cone     55.6 ps  sum_hit -> sum_entry[35]
   g_slice[1].u_slice.u_accumulator           loop    324.4 ps
   g_slice[1].u_slice.u_accumulator           cone     62.5 ps  written_hit -> sum_entry[35]
   g_slice[2].u_slice.u_accumulator           loop    355.3 ps
   g_slice[2].u_slice.u_accumulator           cone    113.5 ps  written_hit -> sum_entry[35]
   g_slice[3].u_slice.u_accumulator           loop    325.6 ps
   g_slice[3].u_slice.u_accumulator           cone     66.8 ps  written_hit -> sum_entry[15]
   Loops under the 80 ps reserve: 0 of 4

and on lane ECO 3's final database (the unrepaired change):

.. code-block:: text

   g_slice[0].u_slice.u_accumulator           loop    121.9 ps
   g_slice[0].u_slice.u_accumulator           cone   -125.3 ps  sum_hit -> sum_entry[23]
   g_slice[1].u_slice.u_accumulator           loop    146.2 ps
   g_slice[1].u_slice.u_accumulator           cone   -142.0 ps  written_hit -> sum_entry[23]
   g_slice[2].u_slice.u_accumulator           loop    186.6 ps
   g_slice[2].u_slice.u_accumulator           cone    -59.5 ps  written_hit -> sum_entry[24]
   g_slice[3].u_slice.u_accumulator           loop    216.4 ps
   g_slice[3].u_slice.u_accumulator           cone   -141.8 ps  written_hit -> sum_entry[15]

So the loop kept the reserve before and after the change, but the cone
through the forward selects had only 55.6 to 113.5 ps before it: the
plan's reserve was kept on the loop, and the selects' paths, which the
change lengthens as much, had less.

3. Trial at the global route
============================

A trial of the new stage that stops after the global route
(``ECO_ROUTE=0``, repair margin 25 ps) read:

.. code-block:: text

   [INFO RSZ-0094] Found 63 endpoints with setup violations.
      0* | ... |  -84.668 | ...  g_slice\[1\].u_slice.u_accumulator.sum_entry\[25\]$_SDFF_PP0_/D
   [INFO RSZ-0051] Resized 20 instances: 4 up, 0 up match, 0 down, 16 VT
   [INFO RSZ-0032] Inserted 5 hold buffers.
   After repair: setup 26.3 ps, hold 15.0 ps (placement estimate on changed nets)
   Every signal net is routed again; 789 clock nets keep their wires
   Total          1185514        342932           28.93%             0 /  0 /  0

The unrepaired change read -84.7 ps on placement estimates against
-142.0 ps routed, so the run of record takes a 50 ps setup margin.

4. Lane ECO 4: clock wires kept, then clock nets on their own guides
====================================================================

The run of record started with the clock nets kept as wires without
guides. Its router left them as they were, and they held spacing markers
against the rails that it did not clear:

==========================  =========
Violations after iteration  ECO 4a
==========================  =========
0                           17,504
1                           2,923
2 to 10                     2,004, 775, 543, 472, 416, 362, 346, 333
==========================  =========

Of the 333 markers after the tenth iteration, 327 named a clock net
(metal spacing to ``VSS`` or ``VDD``). The run was stopped. The stage now
routes those clock nets again on the frozen lane's own guides (their
saved guides replace the fresh global route's). That run (ECO 4b, 8
threads, the same patch and repair) ended with 0 markers after its 21st
iteration in 71 minutes:

.. code-block:: text

   After repair: setup 50.1 ps, hold 11.6 ps (placement estimate on changed nets)
   Every signal net is routed again; 786 clock nets on the frozen lane's guides
   [INFO DRT-0195] Start 21st stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   Change: 59 spares used, 550 cells added, 466 removed

Its clock arrivals at the accumulators' registers equal lane build 6's to
within 3 ps at SS and FF (slice 1's ``sum_hit``: 306.8 / 170.0 ps on lane
build 6, 308.8 / 171.5 ps after the change). Its loop timing:

.. code-block:: text

   g_slice[0].u_slice.u_accumulator           loop    180.6 ps
   g_slice[0].u_slice.u_accumulator           cone     -4.7 ps  sum_hit -> sum_entry[22]
   g_slice[1].u_slice.u_accumulator           loop    138.9 ps
   g_slice[1].u_slice.u_accumulator           cone    -33.6 ps  sum_hit -> sum_entry[25]
   g_slice[2].u_slice.u_accumulator           loop    186.1 ps
   g_slice[2].u_slice.u_accumulator           cone      8.0 ps  sum_hit -> sum_entry[23]
   g_slice[3].u_slice.u_accumulator           loop    217.2 ps
   g_slice[3].u_slice.u_accumulator           cone    -32.7 ps  sum_hit -> sum_entry[15]
   Loops under the 80 ps reserve: 0 of 4
   worst slack max -33.6
   worst slack min 2.0

The repair had read +50.1 ps. The worst routed path:

.. code-block:: text

     8   10.7   68.3   78.0  386.8 v g_slice[1].u_slice.u_accumulator.sum_hit$_SDFF_PN0_/QN (SDFHx2_ASAP7_75t_SL)
    31   22.1   68.3   47.9  434.8 v place7630/Y (BUFx3_ASAP7_75t_SL)
     3    2.7   31.7  118.0  552.8 v _34363_/Y (OA211x2_ASAP7_75t_R)
   ...
                             -33.6   slack (VIOLATED)

``place7630`` is a frozen buffer that the change gave new loads. The
repair timed its net, and every frozen net whose pins the change moved, on
lane build 6's extracted wires, which do not reach the new pins, so it
did not see the 68.3 ps slew. The stage now leaves those nets out of the
SPEF it reads (``flow/lane_eco/spef_drop.py``; 762 nets), so that they are
estimated from their placement like the change's new nets.

5. Lane ECO 5
=============

The stage of section 4 with the changed frozen nets estimated and a
60 ps margin (``LANE_ECO_SETUP_MARGIN=60``), on lane build 6 again:

.. code-block:: text

   spef_drop: 762 nets left out, 38200 kept, 609 listed nets not in the file
   [INFO RSZ-0094] Found 155 endpoints with setup violations.
          0* | ... | -111.363 | ... g_slice\[3\].u_slice.u_accumulator.sum_entry\[15\]$_SDFF_PP0_/D
   [INFO RSZ-0051] Resized 98 instances: 14 up, 0 up match, 0 down, 84 VT
   [INFO RSZ-0032] Inserted 20 hold buffers.
   After repair: setup 61.3 ps, hold 11.6 ps (placement estimate on changed nets)
   Every signal net is routed again; 784 clock nets on the frozen lane's guides

(The 609 names not in the file are the change's new nets.) The unrepaired
change now reads -111.4 ps before repair, against -142.0 ps routed in lane
ECO 3.

6. Sign-off of lane ECO 4
=========================

``signoff run -j 4 signoff/sdm_lane_eco.toml`` on lane ECO 4 (commit
``469931a``'s stage, 27 minutes, in parallel with other runs) ended:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 123 pins over; worst _48394_/A 0.3717 ns (at most 0.32), _46565_/A 0.3716 ns (at most 0.32)
         fail slew/func/TT: 22 pins over; worst g_slice[0].u_slice.u_accumulator.pilot_running[13]$_SDFFE_PP0P_/SE 0.3519 ns (at most 0.32), ...
         fail slew/func/FF: 23 pins over; worst g_slice[0].u_slice.u_accumulator.pilot_running[13]$_SDFFE_PP0P_/SE 0.3659 ns (at most 0.32), ...
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.033561 ns (at least 0), g_slice[1].u_slice.u_accumulator.sum_hit$_SDFF_PN0_/QN to g_slice[1].u_slice.u_accumulator.sum_entry[25]$_SDFF_PP0_/D; 16 of 10642 endpoints miss, by 0.3713 ns in all
   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 73.2 ps (at most 60), symbol_valid$_SDFF_PN0_/CLK; 1 of 5065 pins over
   PASS  routing, power, ir, bench, coverage, gatesim, drc, mutants, rtl, macros, crossings, sdc
   SIGNOFF FAIL sdm_lane_eco (not signed off): 26 passed; failed: slack, clocks, electrical, record; not applicable: antenna, rebuilt, levels, faults

So the stage's whole reroute keeps the lane's outline, pins and clock tree
(``frozen``), and the layout matches the patched netlist (``lvs``,
``equiv``). What it does not keep is lane build 6's repair of slew: the
slew misses lie on nets of the change (``accumulator1_eco_*`` inputs, up
to 355.8 ps) and on frozen nets that the fresh global route laid
differently (``_48394_/A`` 371.7 ps, the scan enable of
``pilot_running``). Lane build 6 read 302.1 ps at most. These need a
repair round on the routed change (``flow/lib/eco_rounds.sh``), which the
stage does not yet run. ``record`` fails because the level has no row in
``runs/signoff.csv`` yet.

Its whole route (8 threads) came down to one marker by its 21st iteration
and still held it at the 46th, when the run was stopped for the landing.
The change's database of record is therefore still lane ECO 4.
