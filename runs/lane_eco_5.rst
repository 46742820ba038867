=====================================================
Lane ECO 6 and 7: frozen guides, keep-out at the edges
=====================================================

Lane ECO 4 (``runs/lane_eco_4.rst``) routed the change to 0 markers but
lost lane build 6's slew repair, and lane ECO 5 held one marker for 25
iterations. This record gives what the top on lane ECO 4 read, the two
stages that followed and their runs (``make lane_eco lane_eco_views``,
12 threads, on lane build 6's final database, in build folders of their
own).

1. The top on lane ECO 4
========================

The top's final database put on lane ECO 4's LEF (the recipes of ``make
top_eco``: ``flow/top/relink.py`` and the flow's GDS step) and given
``signoff run -j 3 signoff/sdm_top_eco.toml`` (a trial; its own output
folder; 87 minutes at three threads, DRC 5,215 s of it) ended ``SIGNOFF
FAIL sdm_top_eco``: 27 passed, among them ``frozen`` (25 items: the top's
netlist, placement, clock tree, pins and every layer kept), ``lvs``,
``drc``, ``equiv``, ``clocks``, ``ir``, ``power`` and ``mutants``; failed
``routing``, ``slack``, ``levels`` (the changed lane's own run fails) and
``record``. The routing check:

.. code-block:: text

   FAIL  routing      4 of 13 items passed
         fail rules/Metal_Spacing/M3: 1 ...: inst:u_lane0 and net5378 at 13.486 121.605 um
         fail rules/Short/M2: 1 ...: inst:u_lane0 and u_sym_stage0/_125_ at 13.542 122.805 um
         fail rules/Short/M5: 4 ...: inst:u_lane0 and u_ring_node/_0518_ at 13.548 121.603 um,
              inst:u_lane3 and net15522 at 476.365 121.636 um, inst:u_lane7 and net14074 at 476.365 96.119 um and 1 more
         (23 markers in all, on M2 to M5, all at the west edges of u_lane0, u_lane3 and u_lane7)

The lane's abstract (``flow/lane/abstract.tcl``, ``write_abstract_lef
-bloat_occupied_layers``) has one obstruction per layer, the box of every
shape in the lane. Lane build 6's box starts at x = 0.535 um, and the top
was routed with wires in the strip between it and the outline. Lane ECO 4's
box starts at x = 0.385 um: its DEF has four frozen hold nets with wires
inside the strip (``net7960``: M3 at x = 0.477 um from y = 29.3 to
55.3 um), which the fresh global route laid there.
``flow/lane_eco/edge_nets.py`` lists them from the routed DEF:

.. code-block:: text

   lane build 6:  edge_nets: 0 of 39074 nets have wires outside 0.535 0 143.663 94.595
   lane ECO 4:    edge_nets: 4 of 39180 nets have wires outside 0.535 0 143.663 94.595
                  net7954 net7956 net7960 net7968

The slack check:

.. code-block:: text

   FAIL  slack        28 of 30 items passed
         fail hold/func/FF: -0.01832 ns (at least 0), u_sym_stage2/out_symbols[17]$_DFF_P_/QN to u_lane2/in_sym[17];
              22 of 11375 endpoints miss, by 0.2073 ns in all

Lane ECO 4's FF view asks 68.6 ps of hold at ``in_sym[17]`` (rise), where
lane build 6's asked 37.9 ps. The change's timing repair had been free to
touch the whole lane, and to meet its setup margin it swapped 30 hold
buffers on the symbol inputs (``hold11099`` to ``hold11144``,
``HB4xp67_ASAP7_75t_R``) for ``BUFx4_ASAP7_75t_SL`` (its cell list,
``6_eco_cells.txt``); the input ``in_sym[17]`` now drives ``hold11089`` as
a ``BUFx4_ASAP7_75t_SL``. It also resized registers outside the change
(``sample_rank3[2]``, ``largest[0]``, ``largest[2]``), whose clock nets
were then routed from fresh guides: ``symbol_valid``'s leaf
(``clknet_split1_19``) came to 73.2 ps of slew at TT.

2. Lane ECO 6: every unchanged net on its frozen guides
=======================================================

Lane ECO 4's slew misses lay on frozen nets that the fresh global route
laid longer than lane build 6 did (``runs/lane_eco_4.rst``, section 6), so
lane ECO 6 gave every net whose pins the change left (37,167 signal nets
and 784 clock nets) its frozen guides, and only the change's nets the
fresh global route's. Its repair was that of lane ECO 5 (setup +61.3 ps,
hold +11.6 ps on the estimate). Its route converged far more slowly:

.. code-block:: text

   iteration      0      1      2      3      4      5      6      7      8      9
   lane ECO 5  12285   3615   3314    869    505    349    205    136    134    132
   lane ECO 6  13379   4791   4297   1954   1567   1269   1150   1061    971    902 (iteration 10)

Its report after five iterations put 1,044 of 1,277 markers within
(50, 65) to (60, 90) um and (15, 70) to (20, 80) um, in and beside
accumulator 1's fence, naming the change's nets (``accumulator1_eco_net_*``)
and frozen nets whose guides crossed the fence. The run was stopped at
its tenth iteration (18:37).

3. Lane ECO 7
=============

The stage as of commit ``4737144``:

- A frozen net (pins unchanged) whose frozen guides reach into an
  accumulator fence or within 2 um of it takes the fresh global route's
  guides; every other frozen net, and every clock net, keeps its own.
- Keep-out: every routing layer up to M5 is blocked outside the frozen
  abstract's box while the change is routed (15 blockages, removed
  before the database is written). Seen on lane ECO 4's database: the
  blockages were made at the box of lane build 6's LEF and removed again.
- The whole route ends at its 25th iteration (``-droute_end_iter``).
  Then each net named in a router marker, and each net with wires outside
  the box, loses its wires and is routed again alone on its guides with
  every other wire kept, up to three rounds of at most ten iterations. A
  net left outside the box stops the stage (FLW-514).

Lane ECO 7 was started with this stage and stopped in its detailed route
when the top's hold miss of section 1 was traced to the change's repair
(its repair was that of lane ECO 5, free to touch the whole lane).

4. Lane ECO 8 and 9: repair held to the change's cone
=====================================================

From commit ``e37f0ae`` the change's timing repair may touch only its
cone: the combinational cells back from the 144 patched D pins to the
registers and ports that start them, and the accumulators' own launch
registers (1,492 cells); 39,594 other cells and 36,724 other nets are
held. Lane ECO 8 stopped in its hold repair:

.. code-block:: text

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'g_slice\[2\].u_slice.u_accumulator.written_hit$_SDFF_PN0_/QN'.

(the hold endpoint ``loop_address[5]/SI``, on the scan link from the
cone's ``written_hit``, is a held register on a free net). Lane ECO 9
releases the 465 registers that load the cone's nets for hold repair
alone. Its run (``make lane_eco lane_eco_views``, 12 threads, 19:00 to
20:04):

.. code-block:: text

   Repair cone: 1492 cells from 144 patched pins; held 39594 other cells and 36724 other nets
   [INFO RSZ-0094] Found 155 endpoints with setup violations.
   [INFO RSZ-0051] Resized 48 instances: 9 up, 0 up match, 0 down, 39 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   After repair: setup 24.7 ps, hold 13.1 ps (placement estimate on changed nets)
   Every signal net is routed again; on the frozen lane's guides: 789 clock nets, 30941 other nets;
     6345 unchanged nets reach into a fence and take fresh guides
   Keep-out outside the frozen abstract's box 0.535 0 143.663 94.595 um: 3 strips, 15 blockages
   router markers by iteration: 12714 4015 3259 885 476 258 168 134 130 121 80 44 17 18 18 18 4 4 3 3 3 0
   Change: 59 spares used, 550 cells added, 466 removed
   edge_nets: 0 of 39162 nets have wires outside 0.535 0 143.663 94.595

The setup figure after repair is the worst of the whole lane on the
estimate (``symbol[33]``, a held path), not the change's. Its loop report
on the routed change (SS, extracted):

.. code-block:: text

   g_slice[0].u_slice.u_accumulator  loop  213.6 ps   cone  22.8 ps  sum_hit -> sum_entry[27]
   g_slice[1].u_slice.u_accumulator  loop  163.9 ps   cone  -1.9 ps  sum_hit -> sum_entry[25]
   g_slice[2].u_slice.u_accumulator  loop  201.3 ps   cone  38.3 ps  written_hit -> sum_entry[23]
   g_slice[3].u_slice.u_accumulator  loop  215.8 ps   cone  48.3 ps  sum_hit -> sum_entry[34]
   Loops under the 80 ps reserve: 0 of 4

Every loop keeps the 80 ps reserve (worst 322.0 ps before the change, on
lane build 6, ``runs/lane_eco_4.rst`` section 4; 163.9 ps after).

``signoff run -j 8 signoff/sdm_lane_eco.toml --record`` on it (20:05 to
20:16) ended ``SIGNOFF FAIL sdm_lane_eco``: 27 passed, among them
``clocks`` (lane ECO 4's slow ``symbol_valid`` pin is gone), ``frozen``,
``lvs``, ``equiv``, ``drc``, ``routing``, ``ir``, ``power``, ``gatesim``,
``coverage`` and ``mutants``; failed:

.. code-block:: text

   FAIL  electrical   5 of 13 items passed
         fail slew/func/SS: 51 pins over; worst _48394_/A 0.4614 ns (at most 0.32), _46565_/A 0.4613 ns
         fail slew/func/TT: 25 pins over; worst ...pilot_running[13]$_SDFFE_PP0P_/SE 0.3822 ns
         fail slew/func/FF: 23 pins over; worst ...pilot_running[13]$_SDFFE_PP0P_/SE 0.399 ns
         fail capacitance/func/FF: 1 pins over; worst load_slew11055/Y 23.09 fF (at most 23.04)
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.039763 ns (at least 0), g_slice[1].u_slice.sample_rank3[6]$_DFF_P_/QN to
              g_slice[1].u_slice.u_metric.high_product[14]$_DFF_P_/D; 12 of 10642 endpoints miss, by 0.2066 ns in all

The failing run's rows were taken out of ``runs/signoff.csv`` again. The
setup miss starts at ``sample_rank3[6]/QN`` (382.7 ps of slew): both
misses lie on frozen nets that the route laid longer than lane build 6
did, the scan enable of ``pilot_running`` and ``pilot_count`` among them.

5. Lane ECO 10 and 11: repair on the routed change
==================================================

From commit ``cb100de`` the stage repairs the routed change on its own
extraction (``flow/lane_eco/fix_repair.tcl``): clock nets and the lane's
port cones held (3,256 cells and nets, from 98 input and 113 output
ports, ``scan_en`` and ``test_mode`` left free), then ``repair_design``
(15% slew and capacitance margin) and ``repair_timing -setup`` (15 ps
margin), the changed nets given guides by an incremental global route.
On lane ECO 9's database, by the recipes of ``make lane_eco`` run by hand
in a copy of its build folder (the SPEF of its loop timing, which is the
extraction of the same database):

.. code-block:: text

   ECO round 1 before setup   -39.8 ps  hold    12.9 ps  slew pins 51  cap pins 0
   [INFO RSZ-0034] Found 26 slew violations.
   [INFO RSZ-0039] Resized 10 instances.
   [INFO RSZ-0038] Inserted 5 buffers in 24 nets.
   [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
   ECO cells new, moved or with a new master: 18; nets touched: 54
   ECO round 1 after  setup    15.4 ps  hold    12.9 ps  slew pins 0  cap pins 0   (estimate on the changed nets)

The flow's figure before the repair equals the sign-off's (-39.8 ps).

Lane ECO 10 routed the changed nets and those of the cells beside them
(334 nets) with every other wire kept (``flow/lane_eco/fix_route.tcl``).
The router stopped with DRT-1231 three times: twice in pin access on
``write_data[1]/SE`` (a scan enable net it was routing; the first time
the retry could not read the pin, since ``catch`` returns the code alone,
so the router's output now goes to a file that the script reads and copies
into the log), then during its third iteration on
``pair_maximum[91]/SI``. The retries free the nets on and beside the
pin's cell (53 nets the first time). The second attempt read 2,893 and
811 markers after iterations 0 and 1, and 779 during iteration 2; the
run was stopped there (21:00), since the repair rounds' incremental routes
had stood near 350 markers before (``runs/lane_route_5.rst``).

Lane ECO 11 routes every net again on the guides of the database
(``ECO_FIX_FULL_ROUTE=1``: the stage's own, the incremental global
route's for the changed nets), with the keep-out, at six threads.

Its route (``make`` recipes by hand, six threads, 20:48 to 22:04) came
down to 0 markers by its sixteenth iteration:

.. code-block:: text

   Every net with guides is routed again; 0 nets without guides keep their wires
   router markers by iteration: 12731 4040 3345 876 690 447 272 235 142 73 34 28 27 27 1 ... 0
   edge_nets: 0 of 39167 nets have wires outside 0.535 0 143.663 94.595
   Markers after the route: 0, on nets ; nets outside the keep-out box:

Loop report on its final database (SS, extracted):

.. code-block:: text

   g_slice[0].u_slice.u_accumulator  loop  212.2 ps   cone  25.7 ps  sum_hit -> sum_entry[22]
   g_slice[1].u_slice.u_accumulator  loop  173.6 ps   cone  22.9 ps  written_hit -> sum_entry[27]
   g_slice[2].u_slice.u_accumulator  loop  200.5 ps   cone  40.0 ps  u_ram.u_macro/rdata_out[16] -> sum_entry[23]
   g_slice[3].u_slice.u_accumulator  loop  222.9 ps   cone  52.7 ps  sum_hit -> sum_entry[34]
   Loops under the 80 ps reserve: 0 of 4

So every accumulator loop keeps the 80 ps reserve after the change
(173.6 ps worst; 322.0 ps before it), and the whole cone into the sum
registers, forward selects included, has 22.9 ps at SS (55.6 ps before the
change).

``signoff run -j 8 signoff/sdm_lane_eco.toml --record`` on lane ECO 11
(22:07 to 22:19, commit ``15c8931``) ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.017526 ns (at least 0), g_slice[1].u_slice.table_word[3]$_DFF_P_/QN to
              g_slice[1].u_slice.u_metric.weight_multiple[75]$_DFF_P_/D; 6 of 10642 endpoints miss, by 0.0569 ns in all
   PASS  frozen, lvs, equiv, clocks, routing, drc, ir, power, bench, coverage, gatesim, mutants, ...
   SIGNOFF FAIL sdm_lane_eco (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record

Hold +13.1 ps (FF), 70.35 mW. The slew misses of lane ECO 9 are gone
and the setup miss moved to other frozen paths, which the second whole
route laid longer; the failing run's rows were taken out of
``runs/signoff.csv`` again.

6. The top on lane ECO 11
=========================

The top's final database on lane ECO 11's LEF (the recipes of ``make
top_eco``), its hand-off views (``make top_handoff top_handoff_copy`` with
the ECO top's build folder, copied into ``handoff/sdm_top_eco``) and
``signoff run -j 8 signoff/sdm_top_eco.toml --record``, started while the
lane's run above was still going (22:10):

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed
   PASS  slack        30 of 30 items passed
   PASS  frozen       25 of 25 items passed
   PASS  routing      5 of 5 items passed
   PASS  electrical, clocks, equiv, lvs, crossings, sdc, bench, coverage, gatesim, ...
   ERROR power        0 of 1 items passed
         error run: macro.report: there is no file build/signoff/sdm_lane_eco/report.json
   ERROR ir           0 of 1 items passed
         error run: macro.report: there is no file build/signoff/sdm_lane_eco/report.json

It ended (22:58, 48 minutes at eight threads beside other runs):

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   ERROR levels       0 of 1 items passed
         error run: macro.report: there is no file build/signoff/sdm_lane_eco/report.json
   SIGNOFF FAIL sdm_top_eco (not signed off): 28 passed; failed: power, ir, levels; not applicable: antenna, faults, record

Setup +9.9 ps and hold +6.6 ps, the top's own figures of top sign-off 8.
So the top's own layout, kept on every layer, times and routes clean on
the changed lane's views: the routing markers of section 1 (keep-out) and
the hold miss at the lane inputs (cone-held repair) are gone. ``power``,
``ir`` and ``levels`` could not read the lane's report, although the
lane's run had written it at 22:19, before the top's run ended. The
tool's help says that a build folder that is a link is copied for a run,
which fits a copy taken at 22:10 without the report; either way, the top
on a changed lane must be started after the lane's run has ended. ``levels``
would fail in any case while the lane does not pass. The failing run's
rows were taken out of ``runs/signoff.csv`` again.

7. Lane ECO 12
==============

A threshold-voltage swap round on lane ECO 11 (``ECO_FIX_SWAP_ONLY=1``,
10 ps margin, the same held set): three cells swapped, setup -17.5 to
+10.1 ps on the estimate; its route of the 9 changed and 58 neighbouring
nets was killed by the kernel for memory at 22:17 (the top's sign-off
and two flat timing sessions ran beside it) and started again at 22:21.
That route of the kept database stopped with DRT-1231 on
``write_data[1]/SE`` (as lane ECO 10), then, with the 53 nets on and
beside that cell free, on ``g_slice[1]...read_sqerr[16]/SE`` during its
first iteration (296 markers at half way), and with 82 more nets free its
third attempt stood at 1,610 markers at 60% of its first iteration. It was
stopped at 22:49, so that the landing's CI run had the cores; it has no
database. The incremental routes on the routed change stop on scan enable
pins without access points and grow their markers as more nets are freed;
the route of every net on its guides (lane ECO 11) is the one that has
converged, in 16 iterations.

8. Scripts as they stand
========================

``flow/lane_eco/eco.tcl`` keeps its own copies of the keep-out, marker and
edge procedures that ``flow/lane_eco/keepout.tcl`` holds for the later
steps (``duplicates`` lists the pair); lane ECO 9 and 11 ran the stage
with them as they are, and folding them into ``keepout.tcl`` is left for
the stage's next run. ``make lane_eco`` chains the stage, the loop report
of its output, the repair on its extraction and the route of every net
(``LANE_ECO_FIX_FULL_ROUTE``); lane ECO 11 ran those recipes by hand, with
other file names for the intermediate databases, and not from one make
call. The make chain as committed has not been run end to end.
