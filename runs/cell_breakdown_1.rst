=====================================
Cell breakdown 1: where the cells go
=====================================

The routed top holds 35,886 standard cells against 24,459 in its
synthesised database, and the routed lane 39,505 against 34,214. The
breakdown below shows which flow steps add them. It was made with
``scripts/cell_breakdown.tcl`` (``make cell_breakdown`` runs it on both
levels' final databases) on the databases listed in the first table.

1. Databases
============

Each level was read at its synthesised database (``1_synth.odb``) and its
final database (``6_final.odb``) in the same results folder. The folders
are given in the table below.

==========  ======================================  ===============================================
Name        Build                                   Results folder
==========  ======================================  ===============================================
Lane        lane of commit 6c327d4 (sign-off 3)     ``build/sdm_lane/results/asap7/sdm_lane/base``
Lane, new   fenced lane with spares (placement 6)   ``build/h_lane3/sdm_lane/results/asap7/sdm_lane/base``
Top         top of commit 5b8aef6 (sign-off 2)      ``build/sdm_top/results/asap7/sdm_top/base``
==========  ======================================  ===============================================

The script sorts every instance into one class, in the order of the rules
below, and reports taps, fill and macros apart from the standard cells.

1. Macros (the register files, and the lanes in the top), tap cells, and
   fill and decap cells, by master.
2. Spare gates and their tie cells, by the ``spare`` in their names.
3. Clock gates (``ICG*``), scan flip-flops (``SDF*``) and plain flip-flops
   (``DFF*`` and latches), by master.
4. Tie cells (``TIEHI``, ``TIELO``).
5. Clock tree cells: any other cell with a pin on a clock net. Clock nets
   are those that clock tree synthesis marks, and every net reached from
   ``clk`` or ``ring_clk`` through buffers, inverters and clock gates,
   which takes in the top's own trunk and delay lines.
6. Hold buffers: cells named ``hold*`` by hold repair, and delay cells
   (``HB*``) under any name that the next rule does not take.
7. Repeaters: buffers, inverters and delay cells named by the resizer and
   the port buffering (``place*``, ``wire*``, ``rebuffer*``, ``split*``,
   ``load_slew*``, ``input*``, ``output*`` and the flow's own
   ``*_buffer_N`` port buffers).
8. Logic: everything else, synthesis buffers included.

2. Results
==========

The table below gives the cell counts. A dash means the class is empty.

=================================  ===========  ===========  ===========  ===========  ===========
Class                              Lane synth   Lane final   New final    Top synth    Top final
=================================  ===========  ===========  ===========  ===========  ===========
Logic                              29,075       27,270       27,271       19,146       17,736
Flip-flops, scan                   .            5,065        5,065        5,293        5,293
Flip-flops, plain                  5,065        .            .            .            .
Clock gates                        72           72           72           18           18
Clock tree buffers and inverters   .            1,080        1,078        .            931
Hold buffers and delay cells       .            4,266        3,198        .            6,305
Repeaters and resizer buffers      .            1,200        1,168        .            5,543
Spare gates and their ties         .            .            272          .            .
Tie cells                          2            552          552          2            60
Standard cells                     34,214       39,505       38,676       24,459       35,886
Tap cells                          .            2,094        2,094        .            8,356
Fill and decap                     .            47,542       44,874       .            91,028
=================================  ===========  ===========  ===========  ===========  ===========

The new lane's synthesised database has the same counts as the other
lane's. The table below gives the standard-cell area in um2.

=================================  ===========  ===========  ===========  ===========  ===========
Class                              Lane synth   Lane final   New final    Top synth    Top final
=================================  ===========  ===========  ===========  ===========  ===========
Logic                              3,060.3      2,925.5      2,925.5      1,675.4      1,573.5
Flip-flops                         1,477.0      1,847.5      1,847.5      1,929.3      1,933.8
Clock gates                        18.9         18.9         18.9         4.7          4.7
Clock tree buffers and inverters   .            358.5        355.1        .            168.9
Hold buffers and delay cells       .            311.8        234.1        .            464.7
Repeaters and resizer buffers      .            115.1        110.7        .            966.6
Spare gates and their ties         .            .            17.5         .            .
Tie cells                          0.1          24.1         24.1         0.1          2.6
Standard cells                     4,556.2      5,601.4      5,533.5      3,609.5      5,114.9
=================================  ===========  ===========  ===========  ===========  ===========

The top's synthesised netlist (``1_2_yosys.v``) holds 24,458 cells, the
figure in the README. Its database holds one more tie cell.

3. Growth of the top
====================

The top grows by 11,427 cells from synthesis to the final database. Hold
repair adds 6,305 buffers (6,135 ``BUFx2`` and 170 ``HB4`` delay cells),
17.6% of the routed cells, and the resizer and port buffering add 5,543
repeaters (3,137 ``place*``, 1,980 ``wire*``, 207 ``input*``, 159
``output*``, 43 ``load_slew*``, 4 ``rebuffer*`` and 10 scan port buffers).
The clock tree adds 931 cells: 548 buffers on gated clocks, 98 on the
plain clocks, 155 dummy loads, the 98 delay buffers that balance the
columns, and 32 trunk, tap and column buffers. Tie repair gives every tied pin a cell of its own
(60 from 2). Logic falls by 1,410, because the floorplan step removes the
1,411 buffers that synthesis left. The scan flip-flops come out of
synthesis, so their count does not change.

The hold buffers were traced once, each chain of hold buffers and
repeaters to its first other load, in an OpenROAD session on the top's
final database. About 2,040 end at the LLR stage registers, about 1,530
at the symbol stage registers, 342 at the report buffer and 66 at lane
``in_sym`` pins, so most of them pad hold on the paths into the spine's
symbol and LLR stage registers. The repeaters carry 18.9% of the top's cell area,
because the top's nets cross the whole die.

4. Growth of the lane
=====================

The lane grows by 5,291 cells: 4,266 hold buffers, 1,200 repeaters, 1,080
clock tree cells and 550 tie cells, less the 1,805 synthesis buffers. The
tie cells are one per tied register file pin (440 high, 112 low). The
flip-flops become scan flip-flops after synthesis, which adds 370.5 um2 at
the same count. The fenced lane with spares has 1,068 fewer hold buffers,
the 272 spare gates and ties, and 829 fewer cells in all.

5. Failure on a bad input
=========================

The script ends with exit status 1 and one line on a missing database,
on a file cut to its first 100,000 bytes and on a text file, as below.
Running as root, a file without read permission could not be tried.

.. code-block:: text

   cell_breakdown: cannot read build/h_r2/none.odb
   [ERROR ORD-0054] odb file build/h_r2/cells/truncated.odb is invalid: basic_ios::clear: iostream error
   cell_breakdown: read_db build/h_r2/cells/truncated.odb: ORD-0054
   cell_breakdown: read_db build/h_r2/cells/text.odb: database file is not an OpenDB Database
   cell_breakdown: CELL_BREAKDOWN_DB is not set

Not checked: the class rules rest on the flow's instance names, so a cell
that a later flow step names differently falls into logic. The split of
hold buffers by load is a one-time reading and is not part of the script.

6. Builds of record after closure
=================================

``scripts/cell_breakdown.tcl`` on the final databases of lane build 6
(``runs/lane_route_6.rst``) and top build 9 (``runs/top_route_9.rst``) gives
the counts below.

======================================  ============  ============
Class                                   Lane build 6  Top build 9
======================================  ============  ============
Logic                                   27,271        17,736
Flip-flops, scan                        5,065         5,293
Clock gates                             72            18
Clock tree buffers and inverters        1,105         964
Hold buffers and delay cells            3,517         7,837
Repeaters and resizer buffers           1,200         5,566
Spare gates and their ties              272           0
Tie cells                               552           60
Standard cells                          39,054        37,474
======================================  ============  ============

The lane's clock tree holds 25 split leaf buffers and the two delay buffers
of slice 1's rank 8 gate. Its hold buffers are 3,177 ``hold*`` and
``hold_mend*`` buffers and 340 HB4 delay cells. The top keeps the shape of
section 3: hold buffers and repeaters make up 36% of its cells.

7. The late change's levels
===========================

``make cell_breakdown`` with ``LANE_RESULTS`` and ``TOP_RESULTS`` set to
the final databases of lane ECO 13 and of the top on it
(``runs/lane_eco_6.rst``):

======================================  ============  ============
Class                                   Lane ECO 13   Top on ECO 13
======================================  ============  ============
Logic                                   27,364        18,272
Flip-flops, scan                        5,065         5,293
Clock gates                             72            18
Clock tree buffers and inverters        1,105         967
Hold buffers and delay cells            3,519         7,593
Repeaters and resizer buffers           1,198         5,566
Spare gates and their ties              213           0
Tie cells                               552           60
Standard cells                          39,088        37,769
======================================  ============  ============

Against lane build 6, logic grows by 93 cells (27,271 to 27,364) and the
spare class falls by 59 (272 to 213): the 59 spares that the change uses
keep their names and so stay in that class, and their 59 tie cells are
removed (``runs/lane_eco_cells.txt`` gives each cell). The top's own cells are those of top build 11, whose layout
the ECO top keeps.
