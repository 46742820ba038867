===================================================
Lane routing 4: new grid, compact leaves and repair
===================================================

The lane was rebuilt from its floorplan with the M5 straps at 1.296 um
(record Lane static drop 1), leaf clusters held to 12 um and 16 sinks
(``CTS_CLUSTER_DIAMETER``, ``CTS_CLUSTER_SIZE``), and a new stage,
``flow/lane/eco.tcl``, that repairs slew and hold on the extracted wires of
the routed lane before fill. Synthesis was not repeated, because its inputs
had not changed in content. The run used 8 threads.

1. Clock tree and global route
==============================

The clock tree stage met its checks (SS +76.3 ps setup, +32.1 ps hold; FF
+12.9 ps hold) with 2,561 hold buffers, as in the runs before. The smaller
clusters made the tree deeper in the sparse parts of slice 2, where the
accumulator's logic is spread over about 35 um, and on the global routes
its registers arrived 227 ps apart:

.. code-block:: text

   201.2         network latency g_slice[2].u_slice.u_table.u_macro/rclk
           406.9 network latency g_slice[2].u_slice.u_accumulator.loop_pilot$_DFF_P_/CLK
   [INFO RSZ-0046] Found 808 endpoints with hold violations.
   Took 1771 seconds: repair_timing -setup_margin 0 -hold_margin 15 -repair_tns 100 -verbose

Hold repair on the global routes took 30 minutes and about 1,700 buffers,
and the stage check then failed on setup at SS:

.. code-block:: text

   Timing func at slow: WNS -12.5 ps, TNS -12.5 ps, hold 26.4 ps
   clock gate enables       -12.5 ps  tw_valid -> u_table_write_gate.u_icg/ENA

The one path is an input into the table-write clock gate, which sits near
the root. Detailed routing was started on this database by hand, with the
global-route check left failed (``make -o``), because the repair on the
extracted wires that follows also repairs setup and the routed checks still
judge the result.

2. Detailed route and repair
============================

Detailed routing ended with 0 violations in 38 minutes. On its extracted
wires setup was +30.8 ps and hold -17.2 ps, with 14 pins over the slew limit
in slice 2. The repair stage fixed 23 slew nets with 9 buffers and one
resize and 27 hold endpoints with 27 buffers (hold +8.5 ps at its 8 ps
margin).

The first version of the stage kept the router's wires and routed again
only the nets on new or moved cells. Its detailed route counted 418,036 and
then 673,129 violations in its first pass on the previous lane, because the
router reads every net that has guides as unrouted and laid a second copy
over the old wires. It was stopped. The stage now removes every signal wire
and routes the whole lane again on the updated guides, which took 35
minutes and ended with 0 violations:

.. code-block:: text

   Wires removed from 39512 nets
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 30.8
   worst slack min 8.5

Slew repair after the reroute is not complete. The repair sized the new
buffers' nets without parasitics (``EST-0027``), and 14 pins read over
320 ps on the rerouted wires, worst ``_50240_/B1`` at 482 ps.

3. Fill
=======

The routed check then failed on 95,084 supply pins, those of the fill and
decap cells placed after the repair, which the stock fill step does not join
to the supplies. ``flow/lane/connect.tcl`` now serves that stage too.

4. Routed checks
================

With the fill joined, the routed check met setup and hold at SS (+71.9 ps,
+6.9 ps) and failed on hold at FF, which it reads in a session with that
corner alone:

.. code-block:: text

   Timing func at slow: WNS 71.9 ps, TNS 0.0 ps, hold 6.9 ps
   Timing func at fast: WNS 245.9 ps, TNS 0.0 ps, hold -10.7 ps

The repair stage had judged hold on the wires before its own reroute, at
8.5 ps above its margin, and its closing report read the new extraction at
one corner only, so the reroute cost about 19 ps at FF unseen. The closing
report now reads the new extraction at every corner. The final database,
GDS and views were built with the routed and final checks left failed
(``make -o``), so that the top and the lane's sign-off run could start; the
hold miss stands in the pending list.
