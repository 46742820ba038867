==============================
Okanagan-SDM integration notes
==============================

Okanagan-SDM is a hard block that demaps eight dual-polarization symbols per
1.0 GHz cycle into 96 six-bit LLRs. The chip carries 16 of them for a 128-GBd
line on 16 digital subcarriers. Symbols, the register ring, clocks, resets and
scan enter at the west edge, and the FEC decoder's side (LLRs, reports and
credits) lies on the east edge. What the block does at its ports is specified
in the Okanagan-SDM interface specification. Its structure and budgets are
derived in the Okanagan-SDM design plan.

No layout of the block has been built yet. The outline, pin spans and power
figures below are estimates from the plan, and the views of section 10 exist
only once make has built them.

1. Outline and edges
====================

The block is about 529 x 175 um. Its signals route on M1 to M7, and M8 and M9
carry its power mesh, so chip signals must route around the block. It may be
placed in R0 or MX, which keep the edge roles. The pins are divided between the
edges as the table below shows.

=======  =====  ===========  ==============================================
Edge     Pins   Span (um)    Interfaces
=======  =====  ===========  ==============================================
west     347    about 52     symbols, register ring, clocks, resets, scan
east     615    about 90     LLRs, FEC reports, report credit
north    0      .            .
south    0      .            .
=======  =====  ===========  ==============================================

2. Ports and budgets
====================

The ports are listed in the table below with the budgets that the block was
built to. A budget is the time in ps that the chip may take outside the block
(input) or needs outside it (output), counted from the mean clock arrival at
the block's port registers. The block's Liberty view includes its clock
insertion delay, so the chip times these paths with that view. Every minimum
delay is 0.

================================  =====  ====  ============  ========  ================
Ports                             Dir    Edge  Clock         Budget    Assumed
================================  =====  ====  ============  ========  ================
``sym_valid``, ``sym_data``       in     west  ``clk``       400       BUFx4 driver
``llr_valid``, ``llr_data``       out    east  ``clk``       650       10 fF load
``rpt_valid``, ``rpt_sc``,        in     east  ``clk``       650       BUFx4 driver
``rpt_corrected``,
``rpt_checked``
``rpt_credit``                    out    east  ``clk``       650       10 fF load
``ring_in_valid``,                in     west  ``ring_clk``  2250      BUFx4 driver
``ring_in_data``
``ring_out_valid``,               out    west  ``ring_clk``  2250      5 fF load
``ring_out_data``
``clk``, ``ring_clk``             in     west  .             .         .
``rst_n``, ``ring_rst_n``         in     west  async         .         .
``scan_in[3:0]``,                 in,    west  ``clk``       500       BUFx4, 5 fF
``scan_out[3:0]``                 out
``scan_in[4]``, ``scan_out[4]``   in,    west  ``ring_clk``  2500      BUFx4, 5 fF
                                  out
``scan_en``, ``test_mode``        in     west  static        .         .
================================  =====  ====  ============  ========  ================

The functional budgets of the symbol, FEC-side and ring ports are the
specification's. The driver is ``BUFx4_ASAP7_75t_R``, and a weaker driver or a
larger load must be timed by the chip. In shift mode every port has a budget of
4000 ps against the 10 ns shift clocks.

3. Pin order
============

All pins are on M4, three tracks (0.144 um) apart. ``clk`` on the west edge and
``llr_valid`` on the east edge lie on the spine's centre line, and the symbol
and LLR buses of the north lanes run north from it and those of the south lanes
south. The order is given in the table below, from north to south. The exact
coordinates are those of the block's LEF.

=======  =====================================================================
Edge     North to south
=======  =====================================================================
west     ``scan_out[4]``, ``scan_in[4]``, ``ring_out_data[15:0]``,
         ``ring_out_valid``, ``ring_in_data[15:0]``, ``ring_in_valid``,
         ``ring_rst_n``, ``ring_clk``, gap, ``sym_data[147:0]`` (symbols 0 to
         3), ``sym_valid``, ``clk``, ``rst_n``, ``sym_data[148]`` to
         ``sym_data[295]`` (symbols 4 to 7), gap, ``scan_en``, ``test_mode``,
         ``scan_in[0]`` to ``scan_in[3]``, ``scan_out[0]`` to ``scan_out[3]``
east     ``rpt_credit``, ``rpt_checked[15:0]``, ``rpt_corrected[15:0]``,
         ``rpt_sc[3:0]``, ``rpt_valid``, gap, ``llr_data[287:0]`` (lanes 0 to
         3), ``llr_valid``, ``llr_data[288]`` to ``llr_data[575]`` (lanes 4
         to 7)
=======  =====================================================================

4. Clocks
=========

``clk`` (1.0 GHz) enters at the west edge beside the spine and feeds a trunk
along the spine, with one tap for each column of lanes. ``ring_clk`` (200 MHz)
is asynchronous to ``clk`` and also enters at the west edge. The ring is synchronous from node to node, so
``ring_clk`` must reach neighbouring nodes with a skew that the 2250 ps ring
budgets can absorb. In scan shift every clock runs at 100 MHz.

5. Resets
=========

Both resets are active low and asynchronous at the pins, and each is
synchronised inside in its own domain. Their minimum lengths are given in the
table below, with both clocks running.

================  ======================  ==========================================
Reset             Minimum length          Effect of the reset alone
================  ======================  ==========================================
``rst_n``         16 ``clk`` cycles       core to its reset state, ring keeps
                                          forwarding
``ring_rst_n``    4 ``ring_clk`` cycles   ring node cleared, core and its registers
                                          unchanged
================  ======================  ==========================================

After ``rst_n`` rises the block initialises its tables and accumulators.
Symbols presented in the first 140 cycles are dropped, and symbols are accepted
from cycle 256 (interface specification, section 7.2). STATUS bit 0 shows when
symbols are accepted. ``ring_out_valid`` is low while ``ring_rst_n`` is low.

6. FEC side
===========

``llr_valid`` marks the 96 LLRs of one symbol cycle, 18 cycles after the
symbols, equally for every lane. The report channel is credit based with a
buffer depth of 4 (interface specification, section 5). ``rpt_credit`` is low
while the core is in reset, and a report presented then is not taken. After
``rst_n`` rises the block returns its 4 credits, the first no earlier than
cycle 200 and the last by cycle 300.

The decoder's credit count restarts at zero with this block's core reset. The
chip must therefore reset the decoder's count for this block whenever
``rst_n`` is asserted, and the decoder must be counting credits by cycle 200
after ``rst_n`` rises. A credit pulse that the decoder misses is lost for good,
and the channel then runs with fewer reports in flight.

7. Register ring
================

The ring node lies in the block's west column, between ``ring_in_*`` and
``ring_out_*``, and passes every word on one ``ring_clk`` cycle later. The
chip chains the 16 blocks' nodes into one ring. To reach a node with p other
nodes between it and the ring master, a packet carries ``HOP`` = p in its
header. Each node that it passes lowers ``HOP`` by one, and the node that
receives it with ``HOP`` = 0 serves it and sets ``DONE``. The 5-bit field
reaches the first 32 nodes after the master, and a served packet travels on
unchanged to the master. Every block returns the same ``ID`` (0x5D40), so a block is told apart only by
its position. A write that arrives within 400 ns of the previous write to the
same block may come back ``REFUSED``, and the master must send it again. The
packet format and registers are in the interface specification, section 6.

8. Scan
=======

The block has five scan chains, which the table below lists. Chains never mix
clock domains.

=====  ============  =====================================================
Chain  Clock         Contents
=====  ============  =====================================================
0..3   ``clk``       chain c passes lanes c and c + 4 (two chains each) and
                     part of the top's ``clk`` registers
4      ``ring_clk``  the ring node and the ring side of the handshake
=====  ============  =====================================================

In shift the chip holds ``scan_en`` and ``test_mode`` at 1, and in functional
mode at 0. ``test_mode`` and ``scan_en`` also open every clock gate. The kit's
scan flip-flops have only an inverted output, so the data inverts at every
stage, and the chain lengths are those of the netlist after stitching.

9. Power
========

The block's grid ends in an M8 and M9 mesh, which is fed at 16 um bumps, each
rail's bumps 50 um apart. Each pad joins the three M9 straps of its rail that
lie under it. The top's grid script writes the feed points to
``sdm_top_bumps.txt`` in the top's results for the drop analysis, and
``make top_power_sources`` copies them into the top's sign-off file.
The chip must feed the mesh at those positions, or better. The
static drop inside the block is held to 3% of the supply, 0.5% in the lanes
and 2.5% in the top's grid, and the chip's own drop to the bumps adds to it.

The SRAM power assumptions are the specification's and rest on typical-only
macro views, so they are estimates. They are totalled in the table below.

======================  =============  ===========  ===========  ============
Macro                   Count          Each         Per block    16 blocks
======================  =============  ===========  ===========  ============
``fakeregfile_32x46``   32             0.6 mW       19.2 mW      307.2 mW
``fakeregfile_128x64``  32             0.9 mW       28.8 mW      460.8 mW
Total                   64             .            48.0 mW      768.0 mW
======================  =============  ===========  ===========  ============

The cell power comes from the workload run on the final netlist, which has not
been made yet.

10. Hand-off views
==================

``make handoff`` collects the views from the final routed databases of both
levels into ``build/handoff/``. They are listed in the table below.

==============  ================================================  ==========================
View            Files                                             Source
==============  ================================================  ==========================
GDS             ``sdm_top.gds``, ``sdm_lane.gds``                 final layout of each level
LEF             ``sdm_top.lef``                                   abstract of the top
Liberty         ``sdm_top_slow.lib``, ``sdm_top_fast.lib``        timing model, one corner
                                                                  per view
Netlist         ``sdm_top.v``, ``sdm_lane.v``                     final netlist of each level
SPEF            ``sdm_top.spef``, ``sdm_lane.spef``               extracted parasitics
SDC             ``sdm_top_func.sdc``, ``sdm_top_shift.sdc``       ``constraints/``
==============  ================================================  ==========================

The Liberty views are written from a constraint set without a driving cell on
the clock port, because the timing model would otherwise count that cell into
every arc. The late change is delivered as its own script and patch in
``eco/``, and ``make signoff`` rebuilds both levels with it from a clean
checkout.

11. Integrator's tasks
======================

The chip integration must do the following:

#. Place the block with its west edge toward carrier recovery and its east edge
   toward the FEC decoder, and route no signal over it.
#. Drive ``clk`` and ``ring_clk`` to their west pins, and time every interface
   path with the block's Liberty views against the budgets of section 2.
#. Hold ``rst_n`` and ``ring_rst_n`` for their minimum lengths with both clocks
   running, and send symbols only once STATUS bit 0 is set or 256 cycles after
   ``rst_n`` rises.
#. Reset the decoder's credit count with this block's ``rst_n`` and have it
   counting by cycle 200 after ``rst_n`` rises.
#. Chain the ring nodes, address each block by its position with ``HOP``, and
   send a refused write again.
#. Connect the five scan chains to the chip's scan controller by clock domain.
#. Feed the power mesh at the block's bump positions and add the chip's own
   drop to the block's 3%.
