=====================================================
Top routing 10: the report inputs' capture clock
=====================================================

Top build 10 takes top build 9's routed fourth round
(``5_2_eco_round4.odb``, ``runs/top_route_9.rst``) through one more repair
round (``make top_report_round``), whose own edits come first
(``flow/top/report_inputs.tcl``, sourced through ``ECO_PRE_REPAIR_TCL``).
The round was routed whole, as before.

1. The window, as sign-off reads it
===================================

Top sign-off 6's worst setup path on the report inputs (SS) and worst hold
path (FF), from ``build/signoff/sdm_top/timing/func``:

.. code-block:: text

   SS  reference  u_sym_stage0/out_symbols[7]$_DFF_P_/CLK   0.6761 (late)
       input external delay 0.6500, rpt_valid -> input_report[3]/D arrives 1.5598
       capture    u_report_buffer/input_report[3]$_DFFE_PP_/CLK   1.5816 (early), required 1.5334
       slack -0.0263
   FF  reference  u_sym_stage3/out_symbols[12]$_DFF_P_/CLK  0.3743 (early)
       rpt_sc[0] -> input_report[32]/D arrives 0.4546
       capture    u_report_buffer/input_report[32]$_DFFE_PP_/CLK  0.4498 (late), required 0.4628
       slack -0.0082

Each corner's run picks its own reference register, the one nearest the
mean arrival. The flow's rounds read a register of the report buffer
instead (``total_checked[10][10]``), 8.6 ps earlier at SS and 5.5 ps later
at FF, which is the whole gap between the flow's -17.8 / -2.7 ps and
sign-off's -26.3 / -8.2 ps on top build 9.

Sign-off's clock arrivals of the 966 port registers of ``clk`` (its own
``sink`` and ``port_register`` lists) put the capture registers here:

=======  ==============  ==================  ======================
Corner   mean (ps)       all port registers  report capture
=======  ==============  ==================  ======================
SS       629.7           -11.3 to +7.6       -6.0 to -0.7
TT       483.4           -27.3 to +18.4      +10.6 to +15.1
FF       398.5           -39.2 to +24.7      +19.1 to +23.3
=======  ==============  ==================  ======================

So the capture registers sit at the mean at SS and 20 ps late at FF: their
clock path has a lower slow-to-fast ratio than the mean's, which costs
hold at FF for nothing at SS. Sign-off holds every port register within
50 ps of the mean at every corner, which bounds how far they may move at SS.

2. What the rounds' tools could not do
======================================

With every hold buffer taken off the report legs (297 cells), top build
9's wires read, in the flow:

.. code-block:: text

   no hold buffers: valid legs setup 76.3 hold -32.8 | data legs setup 147.8 hold -61.0

A BUFx2 costs about 2.1 ps of setup at SS for each ps of hold at FF in
place (the SLVT ones measured 40.1 / 19.1 ps over three passes), so the
rpt_valid legs could not reach both targets with buffers alone (76.3 -
2.1 x 32.8 = 7.4 ps for both). ``repair_timing -hold`` put its buffers where
both legs pass (the D pins), and took the rpt_valid legs from +34.1 to
+1.7 ps of setup in one trial.

3. Trials, on top build 9's wires
=================================

Each trial ran the round's edits in a session of their own on
``5_2_eco_round4.odb`` with ``5_2_eco_round5.spef`` and the round's
constraints, before any leg buffer; the capture clock is the flow's
derated arrival (latest at SS, earliest at FF).

==========================================  =============  =============  ===============  ===============
Capture leaf fed from                        clock SS (ps)  clock FF (ps)  rpt_valid S / H  data legs S / H
==========================================  =============  =============  ===============  ===============
(top build 9, 9 leaves of the edge branch)  667.7 - 673.4  389.3 - 393.1  76.3 / -32.8    147.8 / -61.0
``clkbuf_0_clock_edge_3``, BUFx12f           632.5          370.6          70.5 / -20.1     127.7 / -40.8
``clock_edge_buffer_3``, BUFx12f             612.1          359.7          53.3 / -7.5      110.5 / -28.2
``clock_edge_buffer_3``, BUFx4f              626.4          364.8          68.6 / -15.9     122.9 / -36.5
``clock_delay_80`` + 1 RVT BUFx2             630.6          365.6          67.2 / -14.9     124.4 / -35.5
``clock_delay_80`` + 2 RVT BUFx2             654.8          376.2          88.1 / -26.8     145.3 / -47.5
column net + 2 RVT BUFx2                     592.4          341.1          35.9 / 13.4      93.1 / -7.2
column net + 3 RVT BUFx2                     616.6          351.7          56.9 / 1.4       114.0 / -19.3
column net + 4 RVT BUFx2 (chosen)            640.8          362.3          77.7 / -10.7     134.9 / -31.3
column net + 5 RVT BUFx2                     665.0          373.0          98.6 / -22.6     155.8 / -43.2
==========================================  =============  =============  ===============  ===============

The "column net" is ``clkbuf_1_1_0_clock_column_3``'s output, ahead of the
report branch's own two delay cells. Reading the leg figures as setup + 2.1
x hold (what buffers can trade): 7.4 ps for top build 9's leaves, 28 ps one
level up the branch, 55 ps through four RVT BUFx2 from the column net,
whose delay cells (about 24 ps at SS and 10.6 ps at FF each, derated) move
the capture clock less at SS than at FF. The leaf one level up would move
the capture registers about 37 ps earlier at SS; two levels up 57 ps, past
the 50 ps bound; four RVT cells from the column net about 30 ps.

A split of the rpt_valid net over four buffers among its loads (it drove
73 loads over a 23 um column, 51.6 ps of wire at SS to the farthest) read
no better in the flow's estimate (setup 53.3 to 40.4 ps, hold -7.5 to
-2.2 ps with the leaf on ``clock_edge_buffer_3``), and was left off.

4. The round
============

.. code-block:: text

   Report inputs at the start of the round: rpt_valid legs setup -17.8 hold 2.6 ps, data legs setup 0.8 hold -2.7 ps
   Report inputs: 297 hold buffers removed from their legs
   Report inputs: capture leaf on clkbuf_1_1_0_clock_column_3 for 37 registers from 9 leaves, 1 emptied leaf buffers removed
   Report inputs after the capture leaf and the rpt_valid split: rpt_valid legs setup 77.7 hold -10.7 ps, data legs setup 134.9 hold -31.3 ps
   Report capture clock on its own leaf: 640.8 to 640.8 ps at SS, 362.3 to 362.3 ps at FF
   Report inputs hold pass 1 to 4: 73, 36, 36, 36 legs given buffers
   Report inputs: 465 hold buffers on the legs' own pins
   Report inputs after the leg buffers: rpt_valid legs setup 27.1 hold 16.8 ps, data legs setup 33.4 hold 19.0 ps
   [INFO RSZ-0034] Found 20 slew violations.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 57 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 47 hold buffers.
   ECO cells new, moved or with a new master: 517; nets touched: 627

The round's own repair ran with a 10 ps setup margin and a 5 ps hold
margin, under the legs' targets (14 ps each), so that it left them alone.

The round was routed whole (6 threads, 0 markers after the sixth
iteration); its extraction then read:

.. code-block:: text

   ECO round 6 before setup    18.1 ps  hold   -38.5 ps  slew pins 0  cap pins 0

5. Top build 10 routed, and the adjusting round
===============================================

On the routed wires (``5_2_eco_round5.odb``, ``5_2_eco_round6.spef``) the
capture clock arrives far later than the trial's estimate, because the
fourth RVT cell, at the tap, drives the 86 um wire to the leaf:

.. code-block:: text

     5   19.2   13.8   19.1  347.1 ^ clkbuf_1_1_0_clock_column_3/Y (BUFx12f_ASAP7_75t_L)
     1    0.8    6.0   15.9  363.0 ^ clock_report_delay_0/Y (BUFx2_ASAP7_75t_R)
     1    0.8    5.7   12.8  375.8 ^ clock_report_delay_1/Y (BUFx2_ASAP7_75t_R)
     1    0.9    6.1   12.9  388.7 ^ clock_report_delay_2/Y (BUFx2_ASAP7_75t_R)
     1   15.7   55.7   28.6  417.3 ^ clock_report_delay_3/Y (BUFx2_ASAP7_75t_R)
    37   29.0   21.4   35.2  452.5 ^ clkbuf_report_capture/Y (BUFx12f_ASAP7_75t_L)
                27.2    6.1  458.5 ^ u_report_buffer/input_report[9]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

(FF, late edge, hold path of ``rpt_checked[9]``.) Bypassing the delay
cells one by one on these wires, in a session that writes nothing, read
(flow, setup SS / hold FF, derated capture clock):

==================  ===============  ==============  =====================  ==========================
Feed of the leaf    rpt_valid S / H  data legs S / H  clock SS / FF (ps)     whole top S / H
==================  ===============  ==============  =====================  ==========================
4 RVT (as routed)   43.0 / -7.1      94.1 / -18.7    725.0 / 401.1          18.1 / -38.5
3 RVT               19.9 / 6.5       71.0 / -5.0     697.9 / 389.0          18.1 / -11.9
2 RVT               -2.4 / 19.2      48.7 / 7.6      672.4 / 377.8          -2.4 / 7.6
1 RVT               -25.8 / 32.4     25.3 / 20.8     645.6 / 366.2          -25.8 / 8.9
==================  ===============  ==============  =====================  ==========================

As routed, the capture registers would also sit about 60 ps after the port
registers' mean at SS (725.0 / 1.05 against 629.7), past the 50 ps bound,
so top build 10 is not signed off. With three cells they sit about 35 ps
after it. Top build 11 is top build 10 with one more round
(``make top_report_round`` with ``TOP_REPORT_ROUND_FROM=5_2_eco_round5.odb
TOP_REPORT_ROUND=6 TOP_REPORT_EXTRA="REPORT_ADJUST=1
REPORT_CAPTURE_BYPASS=clock_report_delay_0 REPORT_HOLD_TARGET=10
REPORT_SETUP_TARGET=14"``): the first delay cell is bypassed, the legs keep
their buffers, and legs under 10 ps of hold get more where setup stays
above 14 ps.

6. Top build 11
===============

The adjusting round (round 6 on top build 10's routed round 5):

.. code-block:: text

   Report inputs at the start of the round: rpt_valid legs setup 43.0 hold -7.1 ps, data legs setup 94.1 hold -18.7 ps
   Report capture clock at the start of the round: 719.3 to 725.5 ps at SS, 396.5 to 401.4 ps at FF
   Report inputs: bypassed on the capture leaf's feed: clock_report_delay_0
   Report inputs after the bypass: rpt_valid legs setup 19.9 hold 6.5 ps, data legs setup 71.0 hold -5.0 ps
   Report capture clock after the bypass: 692.3 to 698.5 ps at SS, 384.4 to 389.4 ps at FF
   Report inputs hold pass 1 to 3: 40, 1, 0 legs given buffers
   Report inputs: 71 hold buffers on the legs' own pins
   Report inputs after the leg buffers: rpt_valid legs setup 19.9 hold 10.3 ps, data legs setup 41.3 hold 10.7 ps
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 6 hold buffers.
   ECO cells new, moved or with a new master: 77; nets touched: 124

Routed whole in 52 minutes (6 threads, 0 markers), then fill, final
database, GDS and picture. Its extraction and the legs on its wires read:

.. code-block:: text

   ECO round 7 before setup    17.5 ps  hold     7.0 ps  slew pins 0  cap pins 0
   top build 11 routed: valid S 17.5 H 13.1 | data S 37.1 H 12.1 | clock SS 696.1 FF 387.8 | all S 17.5 H 7.0

Top build 11 is in ``build/sdm_top``; top build 9 stays in
``sdm_top_b9`` of the build cache.

7. Sign-off 7 and 8
===================

The hand-off views were rebuilt from top build 11 (``make top_handoff
top_handoff_copy``) and committed, and ``signoff run -j 6
signoff/sdm_top.toml --record`` ran on it (top sign-off 7, commit
``a2bbe31``, 40 minutes, lane sign-off 5 in place):

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        30 of 31 items passed
         fail pending/*: nothing fails under the pending row sdm_top:slack: remove the row
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row sdm_top:record: remove the row
   SIGNOFF FAIL sdm_top (not signed off): 29 passed; failed: slack, record; not applicable: frozen, antenna, faults

Every timing check passed; the run failed only on the two pending rows of
sign-off 6. Its worst paths (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``):

.. code-block:: text

   func SS setup  +9.9 ps  rpt_valid -> u_report_buffer/input_report[13]$_DFFE_PP_
   func TT setup +72.9 ps
   func FF setup +104.1 ps
   func SS hold  +12.5 ps  rpt_valid -> u_report_buffer/input_report[17]$_DFFE_PP_
   func TT hold  +10.9 ps  rpt_valid -> u_report_buffer/input_report[17]$_DFFE_PP_
   func FF hold   +6.6 ps  rpt_corrected[9] -> u_report_buffer/input_report[25]$_DFFE_PP_
   shift: setup +264.4 ps (SS), hold as in func

The flow had read +17.5 / +13.1 ps on the rpt_valid legs and +12.1 ps of
hold on the data legs, so the offsets of section 1 (8.5 ps of setup, 5.5
ps of hold) held to within about a picosecond. The run wrote
``runs/signoff.csv`` from a failing run; that file was put back, the two
rows were removed, and the whole run was made again with ``--record``
(top sign-off 8).

Own checks on top build 11: the scan flush passes on its final netlist with
lane build 6's (five chains, 0 wrong bits, ``make scan_flush_top``); its
SLVT share is 16.2% (6,126 of 37,769 standard cells, taps and fill apart,
counted on the final database as for top build 9, which read 15.2% of
37,474); flat timing is in ``runs/flat_timing_1.rst``, section 13.

Top sign-off 8, the same run with the two rows removed (``signoff run -j 8
signoff/sdm_top.toml --record``, commit ``27a592c``, 41 minutes):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2138 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS sdm_top: 30 passed; not applicable: frozen, antenna, faults, record

Its figures (``runs/signoff.csv``): setup +9.9 ps and hold +6.6 ps, power
580.0 mW, static drop 1.784%, clock-pin slew 44.0 ps at TT, port-register
skew 43.9 ps, clock skew 125.7 ps, 37,769 placed cells. ``make ir_split``
then passes (top 1.784%, both levels 2.198%).

The netlist four-state run (``make four_state_netlist``) on top build 11's
final netlist with lane build 6's reads as run 3 did on top build 9
(``runs/four_state_netlist_3.rst``): ``scan_out[3:0]`` unknown in both
passes, ``traffic_llr`` unknown in 16 cycles in the plain pass, and in the
held pass ``traffic_llr`` and ``report_llr`` pass; it ends in FOUR-STATE
FAIL, the listed misses. Its fault copies were not run again.
