=====================================================
Top scan 1: shift through the top's chains and lanes
=====================================================

The top stitches five chains by location in ``flow/top/chains.tcl``. Chains
0 to 3 each take a quarter of the core registers and two lanes (lane c and
lane c+4), entering every lane at its ``scan_in[0]`` and joining the lane's
``scan_out[0]`` to its own ``scan_in[1]``. Chain 4 holds the 165 ring clock
registers and no lane. ``tests/scan/scan_flush_top.sh`` builds the top
netlist with the lane netlist linked into all eight instances, and
``tests/scan/scan_flush_top_tb.sv`` shifts random bits through all five
chains at once with ``scan_en`` and ``test_mode`` at 1.

The work was done on stand-ins, because neither level had a final netlist
when it began. The lane's final netlist was flushed once it appeared
(section 2). The stand-ins were:

- The top netlist was written from a copy of the top's clock tree database
  (``4_cts.odb`` of record Top clock tree 1).
- The lane netlist and chain list were copies of the routed lane of
  04:03, taken before the lane's rerun overwrote them.

1. Bench fault
==============

The first run failed on every chain, the ring chain included, with about
half of all compared bits wrong:

.. code-block:: text

   chain 4: 165 flops, inverted, 11509 bits compared
   BENCH FAIL: 6293 of 12557 bits wrong

A dump of all 165 stages of chain 4 and the first 170 of chain 0 showed
each stage taking the complement of the one before it on every clock, so
the netlist shifted correctly. The fault was in the bench. Under Verilator
5.046 the per-chain queues ``pattern[chain]`` and ``seen[chain]``, indexed
by the loop variable inside the timed ``initial`` block, were mixed up,
and every chain received the same pattern. A stand-in ``sdm_top`` made of
five plain shift registers (7, 6, 5, 4 and 3 stages) failed the old bench
with 658 of 1,295 bits wrong. The lane's bench has the same construct with
two chains. On a stand-in lane of two shift registers it passed, and its
two chains received different bits on 136 of 263 cycles, so it is not
affected.

The bench now keeps one five-bit word per cycle for the inputs and one for
the outputs. On the stand-in shift registers it passed, and with chain 2
declared one stage too long only chain 2 failed (144 of 258 bits). The
plusarg formats are also written out, because a format built with
``$sformatf`` found no plusarg in a five-pass loop. Chain polarity now
follows from the chain length, since every SDFH stage inverts, instead of
being read from the first compared bit.

2. Result
=========

The script checks its inputs before the build. The chain list must name
chains 0 to 4 on their own ports, the lane list chains 0 and 1, every lane
must appear exactly once, and the listed flop counts must equal the SDFH
cells in each netlist (5,293 at the top and 5,065 in the lane). A static
trace of the top netlist from each ``scan_in`` port to its ``scan_out``
found the same lengths and the lane segments in the order 0 then 1.

The table below gives the flush on the stand-ins.

=======  ===========  ======  ===============  =================  =====
Chain    Lanes        Flops   Polarity         Bits compared      Wrong
=======  ===========  ======  ===============  =================  =====
0        0 and 4      11,417  inverted         257                0
1        1 and 5      11,411  inverted         263                0
2        2 and 6      11,411  inverted         263                0
3        3 and 7      11,409  inverted         265                0
4        none         165     inverted         11,509             0
=======  ===========  ======  ===============  =================  =====

A chain's length is its top registers plus 5,065 for each lane on it. The
build took about three minutes on two threads and the shift under one
second.

The same flush passed, with no bit wrong on any chain, on the lane's final
netlist of 08:18 and its chain list, with the same top stand-in, run
through ``make scan_flush_top`` in 162 s. The final lane carries the same
chain lengths. It passed again, in 156 s, with the top netlist written from
a detailed-routed top database of a trial run (``5_3_fillcell.odb`` of
07:44) and that run's chain list.

3. Bad inputs
=============

``make scan_flush_top_broken`` ties the first SI link of a copy of the lane
netlist low, which breaks all eight lanes. The four core chains then
failed and the ring chain passed, which the target requires:

.. code-block:: text

   chain 3: 11409 flops, inverted, 265 bits compared, 129 wrong
   chain 4: 165 flops, inverted, 11509 bits compared, 0 wrong
   BENCH FAIL: 516 of 12557 bits wrong

The input checks stopped the script, before any build, on a missing
netlist, on a chain line naming the wrong port, on a top flop count one
short of the netlist and on a chain list that left out ``u_lane4``.

4. Open
=======

Only shift is simulated. Capture through the functional logic, the scan
enable's timing and the clock gates' test enables are not. The cell models
come from the Liberty functions with zero delay, so hold races in the
layout are not seen here. The top's final netlist
had not been written, so no flush of the two final netlists together was
made.
