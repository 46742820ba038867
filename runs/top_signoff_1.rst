===============================
Top sign-off 1: first whole run
===============================

The first whole ``signoff run signoff/sdm_top.toml`` was made on the top of
record Top routing 3 (final database, merged GDS and synthesised netlist of
commit e707133, built on the lane's views of commit 6c327d4) with 5 threads.
It took 60 minutes, of which DRC took 57, and ended in ``SIGNOFF FAIL``,
because most pending rows written before it covered checks that then passed.

1. Checks that passed
=====================

Lock, size, design, bench (throughput 96, latency 18), coverage, mutants,
gatesim, structure, crossings, placement, macros, grid, routing, antenna,
power, DRC, LVS, corners, parasitics, sdc, constrained, exceptions and goals
passed. DRC ran on 286 of the die's 1,430 windows, and its 259,952 markers
lie in the 18 rules that stock blocks break too. LVS traced the GDS's metal
and vias to the cells' pins and did not look inside the lanes.

2. Misses
=========

The run's own lines for the checks that fail are below.

.. code-block:: text

   setup/func/SS  -0.059216 ns, scan_in[3] to u_report_buffer/total_checked[14][12]/SI
   hold/func/FF   -0.060106 ns, rpt_corrected[3] to u_report_buffer/input_report[19]/D; 49 endpoints
   hold/func/TT   -0.036509 ns, same path; 36 endpoints
   slew/func/TT   66.075 ps (at most 60), u_llr_stage2/out_llr[52]/CLK; 2 of 5293 pins over
   port_skew/func/FF/clk  0.052687 ns (at most 0.05), u_report_buffer/input_valid/CLK; 8 of 972
   slew/func/SS   53 pins over; worst u_sym_stage3/_109_/Y 0.399 ns (at most 0.32)
   slew/func/TT   4 pins over; worst u_llr_stage3/out_llr[268]/SE 0.369 ns
   drop/VDD       2.9471 % (at most 2.5), 20.6 mV at u_lane5
   drop/VSS       2.618 % (at most 2.5), 18.3 mV at u_lane4
   macros         16 of 816 macro inputs differ from the synthesised netlist: u_lane7/scan_in[0], ...
   levels         build/signoff/sdm_lane/report.json says FAIL

The main figures of the run are given in the table below.

===========================  ===========================
Figure                       Value
===========================  ===========================
Setup slack, SS              -59.2 ps
Hold slack, TT / FF          -36.5 / -60.1 ps
Clock-pin slew at TT         66.1 ps on 2 pins (limit 60)
Port-register skew at FF     52.7 ps (limit 50)
Static drop, VDD / VSS       2.95% / 2.62% (limit 2.5%)
Power at TT                  578.6 mW, lanes included
Cells, standard-cell area    35,286, 5,074.4 um2
Signal wire                  512,240 um
===========================  ===========================

3. Causes
=========

Setup. Chain 3 took the easternmost quarter of the top's registers, so its
first register stood in the east column, about 500 um from its scan port on
the west edge. In the functional mode the scan ports keep a 500 ps budget,
which leaves too little of the period for that wire.

Hold and port skew. The report buffer's input registers hang on a leaf
buffer of column 3's plain branch that drove registers spread along the
spine. The leaf took 141 ps, so these port registers clock late against
the mean of all port registers, and their inputs, whose budget counts from
the mean, miss hold. The same long leaves in the spine stages set the two
clock pins over the slew limit.

Signal slew. Most pins over the limit lie on the spine's stage nets and on
the scan enable net. The flow's checks hold ``scan_en`` by case analysis, so
no repair saw that net's slew.

Static drop. The M8 and M9 mesh had one 1.6 um strap of each rail every
10 um, and each bump fed only the one strap under its pad, so the bump
current crowded into that strap. The drop lies at the lanes, which draw
70 mW each.

Equivalence. The lanes' scan inputs are tied low in the RTL and joined to
the chains in the layout. The top's ``[[inserted]]`` table now holds them
at 0 in the comparison, which a later ``--only equiv,rtl`` run passed.

Timing in the flow's own checks. The routed-stage checks of both levels ran
``extract_parasitics`` without reading its result, so they timed the routed
stages with no wire at all (the lane's final check read +125.6 ps where
sign-off read +34.4 ps, record Lane sign-off 1). Each check now writes and
reads the extraction as SPEF. On this database the corrected check reads
-98.1 ps of setup and +17.7 ps of hold at SS.

4. Fixes that followed
======================

The fixes are in record Top routing 4: chains that start and end in the
west column, a denser mesh fed over every strap of its rail under a pad, the
clock trunk and taps kept fixed after the column balance, smaller clock
clusters, and a repair stage on the routed wires that also sees the scan
enable net.

5. Not done
===========

The run was not recorded (``--record``), since it did not pass. The lane's
own run had not passed, so ``levels`` stays open.
