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

The views and figures in these notes come from two layouts. Top build 11
is the top's final database of record Top routing 10 (section 6), built on
the views of lane build 6, and top sign-off 7 is its whole sign-off run.
Lane sign-off 5 is the lane's run on lane build 6 (record Lane routing 6),
which signs it off. The top's state is given in section 11, and figures
that rest on the register files' typical-only views are estimates
(section 10).

1. Outline and edges
====================

The block is 646.326 x 217.620 um (top build 11, LEF abstract). Its signals route
on M1 to M7, and M8 and M9 carry its power mesh. The abstract obstructs M1 to
M9 over the block, so chip wiring must stay off the outline. The block
may be placed in R0 or MX, which keep the edge roles. The pins are divided
between the edges as the table below shows.

=======  =====  ==============================================
Edge     Pins   Interfaces
=======  =====  ==============================================
west     347    symbols, register ring, clocks, resets, scan
east     615    LLRs, FEC reports, report credit
north    0      .
south    0      .
=======  =====  ==============================================

2. Ports and budgets
====================

The ports are listed in the table below with the budgets that the block was
built to. A budget is the time in ps that the chip may take outside the block
(input) or needs outside it (output), counted from the mean clock arrival at
the block's port registers (section 4). Every minimum delay is 0.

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
4000 ps against the 10 ns shift clocks. Both resets are bounded only to the
first synchroniser stage inside, one period of their own clock.

3. Pins
=======

Every signal pin is a rectangle on M4 at the die edge, three tracks apart
along the west and east edges. The pins are listed in the table below from
north to south, as top build 11's LEF abstract places them. Positions are the
pin centres along the edge, measured from the block's lower left corner, and
a bus runs from its first to its last bit at the pitch given.

.. include:: ../handoff/sdm_top/sdm_top_pins.rst

``clk`` on the west edge and ``llr_valid`` on the east edge lie on the spine's
centre line (y = 108.828 um). The symbols and LLRs of the north lanes lie
north of it and those of the south lanes south of it. The power pins are the
M9 straps of the mesh (section 8), 1.75 um wide across the full height of the
block, 117 for ``VDD`` and 116 for ``VSS``.

4. Clocks
=========

``clk`` (1.0 GHz) enters at the west edge beside the spine and feeds a trunk
along the spine, with one tap for each column of lanes. ``ring_clk`` (200 MHz)
is asynchronous to ``clk``, enters at the west edge and drives a small tree in
the west column. In scan shift every clock runs at 100 MHz.

The port budgets of section 2 count from the mean clock arrival at the port
registers, so they assume the insertion delay that the table below gives.
The figures were read with OpenSTA from the top built with the ring
node's mends (record Ring node 1, section 6) with its extracted parasitics, one corner a session, from the clock pin with an ideal edge (no
driving cell), as the Liberty views are written. A register's arrival is
midway between its early and late edge. Port registers are those that an
input with a budget reaches, or that drive an output, through logic alone.

.. include:: ../handoff/sdm_top/sdm_top_clock.rst

The Liberty views carry this insertion delay in their arcs, so the chip can
time the interfaces with them directly. A chip that budgets the interfaces
instead must clock the block's ``clk`` pin earlier than the neighbouring
registers by the mean arrival of the corner. ``ring_clk`` must reach
neighbouring ring nodes with a skew that the 2250 ps ring budgets absorb.

5. Resets and report credits
============================

Both resets are active low, asynchronous at the pins and synchronised inside
in their own domain. Their minimum lengths, with both clocks running, are
given in the interface specification, section 7.1. A core reset alone leaves
the ring forwarding, and a ring reset alone leaves the core and its registers
unchanged (sections 7.2 and 7.3). The chip must bring the block up in the
order below.

#. Run ``clk`` and ``ring_clk``, and hold ``rst_n`` and ``ring_rst_n`` low for
   at least their minimum lengths, with ``ring_rst_n`` falling no later than
   ``rst_n`` rises (section 7.1).
#. Hold the decoder's credit count for this block at zero while ``rst_n`` is
   low. Credits for reports taken before the reset may still appear in the
   first three cycles after ``rst_n`` falls, and the count must not take
   them.
#. Release the resets. The block initialises its tables and accumulators and
   then returns its report credits as single pulses on ``rpt_credit``, in
   the window of section 5.1. The decoder must be counting credits from the
   start of that window, since a missed pulse is lost for good and the
   channel then runs with fewer reports in flight.
#. Send symbols once STATUS bit 0 reads 1, or from the cycle after ``rst_n``
   rises that section 7.2 gives for acceptance. Symbols sent earlier may be
   dropped.

``llr_valid`` marks the 96 LLRs of one symbol cycle, a fixed number of cycles
after the symbols and equally for every lane (section 2.4). A report uses one
credit, and the block returns one credit for each report that it takes
(section 5.1).

6. Register ring
================

The ring node lies in the block's west column, between ``ring_in_*`` and
``ring_out_*``, and passes every word on one ``ring_clk`` cycle later. The chip
chains the 16 blocks' nodes into one ring and addresses each block by its
position with the ``HOP`` field, because every block returns the same ``ID``.
A write that comes back ``REFUSED`` must be sent again. The packet format, the
registers and the spacing of writes are given in the interface specification,
section 6.

7. Scan
=======

The block has five scan chains, and no chain mixes clock domains. The table
below gives each chain's ports, clock and length, from the chain lists that
the flow wrote for the top whose views are in ``handoff/sdm_top`` and for its lane (``scan_chains.txt`` of the top,
``3_3_scan_chains.txt`` of the lane). Each core chain passes both chains of
two lanes.

.. include:: ../handoff/sdm_top/sdm_top_scan.rst

Shift runs at 100 MHz on both clocks, as the shift constraints set them. The
values of the test controls in each mode are given in the table below.

=============  ===========  =============
Mode           ``scan_en``  ``test_mode``
=============  ===========  =============
functional     0            0
scan shift     1            1
=============  ===========  =============

``test_mode`` and ``scan_en`` both open every clock gate. The kit's scan
flip-flops have only an inverted output, so the data inverts at every stage.
Every chain of top build 11 was shifted through on the final netlists of
both levels with no wrong bit (``make scan_flush_top``, record Top routing
10, section 7). The hand-off constrains only the two modes above, and a capture
mode has no constraint set of its own.

8. Power
========

The block's grid ends in an M8 and M9 mesh with one 1.75 um strap of each rail
every 5.556 um. It is fed at 16 um bumps, which the top's floorplan places
as the table below gives for top build 11. Each pad joins the three M9 straps of
its rail that lie under it.

=======  ====  =================================  ===================
Rail     Pads  Pad centres x (um)                 Pad centres y (um)
=======  ====  =================================  ===================
``VDD``  65    10.663 to 610.663, every 50 um     8.81 to 208.81,
                                                  every 50 um
``VSS``  65    35.663 to 635.663, every 50 um     8.81 to 208.81,
                                                  every 50 um
=======  ====  =================================  ===================

The drop analysis feeds each rail at 1,677 points on the M9 straps under its
pads, 2 um apart. The floorplan writes them to ``sdm_top_bumps.txt`` in the
top's results, and ``make top_power_sources`` writes them into the power
table of the top's sign-off configuration. The chip must feed the mesh at
those positions, or more densely.

The specification allows a static drop of 3% per rail, shared as 0.5% in the
lanes and 2.5% in the top's grid, and the chip's own drop to the bumps adds
to it. The figures of the analysis are given in the table below.

=============================  ================  ==========================
Figure                         Value             Run
=============================  ================  ==========================
Block power at TT, workload    580.0 mW          top sign-off 8
Lane power at TT, workload     70.27 mW          lane sign-off 5
Register files in one lane     50.1 mW           lane sign-off 5
Static drop, lane              0.414%            lane sign-off 5
Static drop, top, worst rail   1.784%            top sign-off 8
Both levels, worst rail        2.198%            ``make ir_split``
=============================  ================  ==========================

The block power counts each lane at the power of its own run. A lane's
register files are counted at their Liberty power in the workload (about
5.5 mW each) plus the specification's assumptions, which are totalled in the
table below. At 0.7 V the block of top sign-off 8 draws about 0.83 A on
each rail.

======================  =============  ===========  ===========  ============
Macro                   Count          Each         Per block    16 blocks
======================  =============  ===========  ===========  ============
``fakeregfile_32x46``   32             0.6 mW       19.2 mW      307.2 mW
``fakeregfile_128x64``  32             0.9 mW       28.8 mW      460.8 mW
Total                   64             .            48.0 mW      768.0 mW
======================  =============  ===========  ===========  ============

9. Hand-off views
=================

``make top_handoff`` writes the views from the top's final database into
``build/sdm_top/handoff/``. The top on the changed lane passes its own build
folder, lane views and output folder (``HANDOFF_TOP_BUILD``,
``HANDOFF_LANE_VIEWS``, ``HANDOFF_DIR``). The views are listed in the table
below.

=====================  ===============================  ===========================
View                   Files                            Made from
=====================  ===============================  ===========================
LEF abstract           ``sdm_top.lef``                  final database, slow session
Liberty, SS, TT, FF    ``sdm_top_slow.lib``,            final database and its
                       ``sdm_top_typical.lib``,         extraction, one session a
                       ``sdm_top_fast.lib``             corner
SDC, both modes        ``sdm_top_func.sdc``,            ``constraints/``, with the
                       ``sdm_top_shift.sdc``            budgets' reference registers
                                                        written out
Netlists               ``sdm_top.v``, ``sdm_lane.v``    final netlists of both levels
SPEF, SS, TT, FF       ``sdm_top_slow.spef``,           ``extract_parasitics`` on the
                       ``sdm_top_typical.spef``,        final database
                       ``sdm_top_fast.spef``
GDS                    ``sdm_top.gds``                  final layout, lane merged
=====================  ===============================  ===========================

The Liberty views are written from the functional constraints without a
driving cell, because ``write_timing_model`` would count that cell into every
arc, and with the scan controls free, so the views keep the scan arcs. The SDC
files stand alone. The block's own constraints count the port budgets from
the register nearest the mean clock arrival, which a helper of the sign-off
tool finds on the layout. The hand-off names that register in each file, as chosen on top
run 4 with all three corners loaded, and each file must read without a
warning on ``sdm_top.v``. ``make top_handoff_sdc_broken`` shows that a missing
register fails that check.

The kit has one set of extraction rules, so the three SPEF files hold the
same values, and the corners differ only in their cells. The SPEF covers the
top's own nets. The lanes are timed by their Liberty views in the top's
models.

The views of the top on the changed lane (``make top_eco_handoff``, the
top's own layout on lane ECO 13's views and GDS) are kept in
``handoff/sdm_top_eco/`` in the same way, and the top's ECO sign-off
compares them with the ones just built. The LEF, the pin, clock and scan
tables and the SDC files are the same for both, since the top's own layout,
pins and constraints do not change (compared line by line, the header
line apart). The Liberty views differ (compared with ``diff``, header
apart: 11 lines of the slow view, 26 of the typical and 9 of the fast, on
lane ECO 13): the block's area (61,439.7 against 61,367.6 um2) and arc
values that
``write_timing_model`` takes from paths whose timing the changed lane's
views move.

The LEF, the Liberty and SDC files and the tables in these notes are kept in
``handoff/sdm_top/``, each with a first line that names its make target. The
sign-off run of the top compares them with the ones just built, so a rebuilt
top whose views differ fails until ``make top_handoff_copy`` has renewed them
and these notes have been read again.

10. Estimates from the register files
=====================================

The register files have a typical Liberty view only, and no layout. That
leaves the following as estimates:

* The lanes' timing around the macros at SS and FF (table reads and the
  accumulator loops), which uses the typical arcs with a 10% derate. The
  top's Liberty arcs end at registers of the top, since every lane pin is
  registered, so no top interface arc passes through a register file.
* The power of the register files and everything built on it, namely the
  block power and both static drops of section 8.
* The GDS, which holds an empty cell for each of the 64 register files. The
  chip must place the real memories' layout there, and DRC and LVS inside
  those cells are not covered.

11. Open items at hand-off
==========================

The hand-off views in ``handoff/sdm_top/`` come from the top built with
all three ring node mends (design review L1 to L3; record Ring node 3).
That top is not signed off: its sign-off passes setup by 5.3 ps at SS and
hold by 2.3 ps at FF, and every other check but ``levels``, which needs a
sign-off run of the lane on the same RTL, not yet made. Flat timing of this top misses hold at FF on the report inputs
by 4.4 ps (the flat run counts the port delays from another register
than the top's sign-off), so the report interface leaves a few ps less
hold room than the top's own views show. The earlier top, the clean
run's, passed its sign-off on the
clean run's lane (setup +0.8 ps at SS, hold +6.1 ps at FF,
runs/clean_signoff_2.rst, section 7) and flat timing closed on it.
Those in ``handoff/sdm_top_eco/`` come from the same top on the clean
run's changed lane (``make so_build_top_eco``); its ECO sign-off has not
yet been run on it. The views that folder held before came from the
clean run's top layout, before the ring node's mends, which its ECO
sign-off passed (``SIGNOFF PASS sdm_top_eco``, 31 passed with ``record``
written, in ``make signoff`` at ``d4f5f22``, runs/clean_signoff_2.rst,
section 8). Release 1.0 shipped the views that
folder held at the release's tag: top build 11's layout on lane ECO 13's
views and GDS (``SIGNOFF PASS sdm_top_eco``, runs/lane_eco_6.rst).
What remains open for the chip with release 1.0's views is listed in
the table below. On the clean run's top flat timing closes (setup +2.4
ps at SS on the report inputs), and its sign-off passes the report
inputs by 0.8 ps of setup at SS and 6.1 ps of hold at FF, which leaves
less room than the table's second row for the decoder's timing beyond
the budget.

=================================  ======================  =====================
Item                               Value                   Effect on the chip
=================================  ======================  =====================
Report inputs, flat timing at SS   -32.1 ps, 33 endpoints  flat timing counts
                                   (lane ECO 13; -32.4 ps  the 650 ps budget
                                   on lane build 6)        from the mean of
                                                           every register,
                                                           lanes included,
                                                           46.9 ps after the
                                                           top's own mean
Report inputs, sign-off margins    +9.9 ps setup (SS),     little room for the
                                   +6.6 ps hold (FF)       decoder's timing
                                                           beyond the budget
Lanes' registers against the       52.5 ps later at SS     a chip clock tree
top's                              (lane build 6 in top    that balances to
                                   build 11)               every register of
                                                           the block sees the
                                                           top's port
                                                           registers 46.9 ps
                                                           early (flat mean)
=================================  ======================  =====================

The first and the last row share one cause, found after the release
(runs/flat_timing_1.rst, section 16): the top's tree aimed its registers at
the middle of the lane view's clock-tree arcs, 53 ps before the lane
registers' mean latency. The flow now aims at that mean, and the clean
run's top, built so, closes flat timing; the late change has not yet been
signed off on it, so the views shipped with release 1.0 are still those of
top build 11.

12. Integrator's tasks
======================

The chip integration must do the following:

#. Place the block with its west edge toward carrier recovery and its east edge
   toward the FEC decoder, and route no signal over it.
#. Drive ``clk`` and ``ring_clk`` to their west pins, and time every interface
   path with the block's Liberty views against the budgets of section 2.
#. Bring the block up in the order of section 5.
#. Chain the ring nodes, address each block by its position with ``HOP``, and
   send a refused write again.
#. Connect the five scan chains to the chip's scan controller by clock domain.
#. Feed the power mesh at the block's bump positions and add the chip's own
   drop to the block's 3%.
#. Put the real register files' layout in place of the empty cells.
