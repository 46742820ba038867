=========================================
Top routing 3: routed on the lane's views
=========================================

The clock tree database of record Top clock tree 2, built on the lane's
routed views, was routed with the layer adjustments of commit 72e086f
(M2 0.55, M3 0.35, M4 0.20, M5 0.15, M6 and M7 0.10) on 6 threads. The
lane's views were written again at 09:25 by its repair rebuild, with the
same LEF apart from obstruction extents, so the top's earlier stages were
kept.

1. Global route
===============

The global route left no overflow. Repair on it added 133 slew buffers and
410 hold buffers and left setup and hold misses on the report buffer:

.. code-block:: text

   Total          7681746        899478           11.71%             0 /  0 /  0
   final |  1 |  88 |  3 |  0 |  1 | +0.0% | -53.024 | -89.1 | -89.1 | 2 | u_report_buffer/total_checked[14][12]/SI
   final |  1 | 410 |  0 | +0.0% | -80.269 | -2364.159 | u_report_buffer/input_report[19]/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

2. Detailed route
=================

The detailed route converged and ended with no violation in 50 minutes,
against 2,883 markers after three passes in record Top routing 1:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12056.
   [INFO DRT-0199]   Number of violations = 946.
   [INFO DRT-0199]   Number of violations = 560.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.

3. Fill
=======

The fill step then failed. The filler placement that ``flow/top/fill.tcl``
made in the step's PRE hook was placed over again by the step itself:

.. code-block:: text

   [INFO DPL-0001] Placed 90990 filler instances.
   [WARNING DPL-0005] Overlap check failed (90990).
   [ERROR DPL-0033] detailed placement checks failed.

The hook was removed. ``fill.tcl`` now joins the filled database to the
supplies as a step of its own after the stock fill, as in the lane's flow.
The fill, its supply step, the final report and the GDS merge were then run
by hand from the routed database, one ORFS step after another. The first
merge stopped on the register files, which have no GDS cell, and passed
once the top's settings allowed them empty, as the lane's do.

4. Result
=========

The top has a final database, SPEF, netlist and a GDS merged with the
lane's. The routed-stage and final-stage checks of the flow were not run on
it, and no ``signoff run`` of the top was made. The scan flush ran on the
final netlists of both levels and passed every chain:

.. code-block:: text

   chain 0: 11417 flops, inverted, 257 bits compared, 0 wrong
   chain 3: 11409 flops, inverted, 265 bits compared, 0 wrong
   chain 4: 165 flops, inverted, 11509 bits compared, 0 wrong
   BENCH PASS

