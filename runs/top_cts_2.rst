===================================
Top clock tree 2: routed lane views
===================================

The top was built again from synthesis once the lane's routed views and
GDS were written, with ``make top_floorplan top_place top_cts top_route
top_final`` on six threads. The run carried the fixes of record Top
routing 2 (pin chains spread, the east pin strip, the layer adjustments,
fill connected) and the new chain ends. The lane outline and signal pins
were unchanged, and its M5 straps now stand 1.296 um apart.

1. Placement
============

All stage checks passed through placement. The new chain ends removed the
lane-first path of chain 3, and the worst setup path is now a chain net
that the stitch adds after repair, which the repair on the global route
buffers:

.. code-block:: text

   Startpoint: u_report_buffer/total_checked[6][8]$_SDFFCE_PN0P_
   Endpoint: scan_out[3] (output port clocked by clk)
       -163.3   slack (VIOLATED)

2. Clock tree
=============

The routed views give the lane's clock tree path as 169.0 to 321.1 ps at
SS, so the top's registers were set 245.1 ps after the lane pins. Five
balance rounds added 95 delay buffers:

.. code-block:: text

   Column  Tap (ps)  Lane pins (ps)  Branches (ps)      Latest - lanes (ps)
   0       396.8     450.3            684.9 to  686.4  236.2
   3       394.2     446.5            681.2 to  692.4  245.9
   Port registers: 966, mean arrival 686.4 ps, -20.4 to +5.2 ps about it

Hold repair in the tree step inserted 5,026 buffers and stopped at
-37.0 ps on ``u_report_buffer/input_report[10]`` (RSZ-0064).

3. Result
=========

The table below gives the stage checks, each with one corner loaded.

=====================  ============  ============  ============
Figure                 Func, SS      Func, FF      Shift, SS
=====================  ============  ============  ============
Setup WNS              -161.4 ps     +6.7 ps       +249.9 ps
Setup TNS              -434.4 ps     0             0
Hold WNS               -11.6 ps      -101.9 ps     -5.6 ps
=====================  ============  ============  ============

The database holds 34,702 standard cells (11,418 buffers, 16.1% SLVT) on
5,003.7 um2, against 28,495 cells after placement.

The setup misses at SS are the chain nets from ``scan_in[2]`` and
``scan_in[3]`` to the east. The hold miss at FF is on the report inputs
(``rpt_checked[10]`` to ``u_report_buffer/input_report[10]``). The report
buffer now lies north of the east pin strip, and its leaf buffers hang on
a long branch whose wire, at the placement estimate, took 81 ps at FF in
the trial of record Top routing 2. The flow's port register figure is
taken at SS only, so it does not show this skew.

4. Global route
===============

The first global route of the database left no overflow, with the demand
spread as the new adjustments intend:

.. code-block:: text

   M2              496510        169762           34.19%             0 /  0 /  0
   M4              852302        302516           35.49%             0 /  0 /  0
   M6             1483035        247986           16.72%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 589310 um

The repair that follows added 158 buffers on 79 nets, and the incremental
route of the moved nets then stopped the stage:

.. code-block:: text

   comment: capacity:20 usage:21 overflow:1
   bbox = (587.6700, 116.2800) - (588.2400, 116.8500) on Layer -
   [ERROR GRT-0116] Global routing finished with congestion.

The two congested gcells lie in the spine under lane 3, on nets of the
report buffer and two LLR bits. The incremental route has no congestion
iterations of its own, so one track over in a horizontal gcell is enough
to stop it. The main build therefore ends at ``4_cts.odb``.

The same clock tree database was taken through the global route stage on
a scratch copy with the adjustment on M4 lowered from 0.25 to 0.20. Both
incremental routes then passed, and ``route.tcl`` now sets 0.20. The table
below compares the two.

=========================  ============  ============
Figure                     M4 at 0.25    M4 at 0.20
=========================  ============  ============
Overflow, first route      0             0
Overflow, after repair     stopped       0
Wire length                589,310 um    580,792 um
Buffers from repair        158           133
Hold buffers               not reached   410
Setup WNS after repair     not reached   -53.0 ps
Hold WNS after repair      not reached   -80.3 ps
=========================  ============  ============

The slack figures come from the repair's own session, which loads both
corners. The setup miss is the chain net from ``scan_in[3]`` into
``u_report_buffer/total_checked[14][12]``, and the hold miss is on
``u_report_buffer/input_report[19]``.

5. Open
=======

No detailed route, GDS or sign-off run of this database exists. The main
build must be routed again from ``4_cts.odb`` with the changed
``route.tcl`` (``make top_route top_final``). The scratch global route was
taken through the detailed route's first pass only, on six threads, which
left 12,056 markers in 14.3 min (16,508 in record Top routing 1, 12,648 in
trial B of record Top routing 2). Its second pass was stopped.
