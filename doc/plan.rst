========================
Okanagan-SDM design plan
========================

Okanagan-SDM is the soft demapper of one 800G coherent block, built in ASAP7
for a 1.0 GHz core clock. In every cycle it takes eight dual-polarization
symbols and returns their 96 six-bit LLRs 18 cycles later. Eight identical lane
partitions (``sdm_lane``, instances ``u_lane0`` to ``u_lane7``) demap one symbol
each. The top level ``sdm_top`` holds the spine that carries symbols, LLRs,
table writes and statistics along the block, the common estimator that renews
the tables at each frame end, the FEC report channel and one node of the 16-bit
register ring. Behaviour at the ports and registers is given in the Okanagan-SDM
interface specification.

Sizes, delays and power figures in this plan are the plan's own estimates
unless they are marked as the specification's. The runs recorded in the
project's run table replace them, and the README compares the two. Figures that rest on the fakeregfile macros' typical-only views,
or on a lane abstract, remain estimates until flat timing confirms them.

1. Design
=========

The main figures of the block are listed in the table below. Those marked as
the specification's come from the Okanagan-SDM requirements (Requirements and
Targets).

=========================  ========================================  ==============
Item                       Value                                     Basis
=========================  ========================================  ==============
Core clock                 1.0 GHz                                   specification
Throughput                 96 LLRs per cycle                         specification
Symbol-to-LLR latency      18 cycles, equal for every lane           specification
Lane partitions            8, four north and four mirrored south     specification
SRAM macros                64, eight per lane                        specification
Cells                      22,000 per lane, 15,000 top, 191,000      estimate
Lane outline               115 x 74 um                               section 6.1
Die                        529 x 175 um, 3.0:1                       section 6.2
SLVT share                 at most 35% at each level                 specification
Static IR drop             3%, split as 0.5% lane and 2.5% top       section 6.5
=========================  ========================================  ==============

The ring node in the west column passes each 16-bit ring word on one ring
cycle later and serves the packets addressed to it. Its registers live in the
core domain. The FEC report channel at the east edge takes reports into a
four-entry buffer against credits and adds them to per-subcarrier totals,
which the estimator takes at each frame start.

The internal metric width ``METRIC_WIDTH`` (``sdm_pkg``) moves the lane size
most. It is 14 as planned, may be set from 12 to 16 without a change in
throughput, and is fixed after the first synthesis to come nearest the planned
cell count.

2. Clocks and modes
===================

2.1 Clocks
----------

The block has two functional clocks, listed in the table below.

============  ========  =========  ==========================================
Clock         Period    Edge       Drives
============  ========  =========  ==========================================
``clk``       1000 ps   west       lanes, spine, estimator, report channel
``ring_clk``  5000 ps   west       ring node, ring side of the handshake
============  ========  =========  ==========================================

``ring_clk`` is asynchronous to ``clk``. The ring reaches core registers only
through a four-phase handshake of ``sdm_sync`` synchronisers with qualified
data, and every crossing is bounded with ``set_max_delay
-ignore_clock_latency`` and ``set_false_path -hold``. No clock groups are
declared.

Setup uncertainty is 30 ps and hold uncertainty 8 ps on every clock, at both
levels and in both modes. Cells and nets are derated by 5% early and late, and
the fakeregfile macros by 10%, because they have a typical view only. Setup and
hold close at SS (0.63 V, 100 C), and hold also at FF.

2.2 Modes
---------

Each level is constrained in two modes, as the table below shows.

=========  =======================  =============================================
Mode       Clocks                   Case analysis
=========  =======================  =============================================
``func``   ``clk``, ``ring_clk``    ``scan_en`` = 0, ``test_mode`` = 0
``shift``  every clock at 10 ns     ``scan_en`` = 1, ``test_mode`` = 1
=========  =======================  =============================================

2.3 Clock distribution
----------------------

``clk`` enters at the west edge beside the spine. The top builds a trunk along
the spine with one tap for each column of lanes, and each tap feeds the two
lanes' ``clk`` pins and the spine registers of that column. Each lane builds
its own tree from its pin. The top balances its registers against the mean
clock latency of the routed lane's registers, read off the lane's final
database and extraction at SS (``flow/top/lane_latency.tcl``), so that the
top's registers and the lanes' share one mean arrival and a port budget
counts from the same reference at the top and in flat timing. The lane's
Liberty view gives only its least and greatest clock-tree path, whose
middle lay 53 ps before that mean on lane build 6; the top, balanced to the
middle, clocked its registers 52.5 ps before the lanes'
(runs/flat_timing_1.rst, section 16). Before the lane is routed the top
aims at the lane pin itself.

``ring_clk`` also enters at the west edge and drives a small tree in the west
column, which holds the ring node and its synchronisers.

Clock gates are the kit's ``ICGx1_ASAP7_75t_R`` behind ``sdm_clock_gate``,
with the test enable driven by ``scan_en`` or ``test_mode``. The accumulators,
the metric pipeline in invalid cycles, the spine registers and the estimator
are gated.

After routing, the lane's repair rounds give a leaf whose far registers
read over 60 ps of clock slew a second buffer on the same parent, and put
two BUFx2 ahead of slice 1's rank 8 clock gate. That gate came out 93 ps
ahead of rank 7's at SS, and rank 8's ``largest`` registers take their
inputs from rank 7 (``runs/lane_route_6.rst``).

At the top, the 37 registers that capture the FEC report inputs hang on a
leaf of their own, fed from column 3's tree net through three RVT BUFx2.
Their input delay counts from the register nearest the mean clock arrival,
and derating acts on both whole clock paths, so hold buffers alone could
not meet setup at SS and hold at FF together. A feed whose slow-to-fast
delay ratio is above the reference's brings their clock earlier at FF than
at SS, within the 50 ps port-register bound (``runs/top_route_10.rst``).

The rounds judge the legs' new hold buffers on placement estimates, and
routed, the legs come out slower at both corners, so they carry more hold
delay than their wires need. A last step on the routed top therefore
reads its own extraction alone (``flow/top/trim.tcl``): a leg that misses
setup loses one hold buffer where its hold at FF keeps 5 ps after it, and
a net over the 320 ps slew limit gets a repeater halfway along. Every net
is routed again on its guides, as in the rounds, and the legs then move
again by up to 25 ps, so the step ends in threshold-voltage swaps found
on the new extraction and made with every wire kept: faster variants on
the legs that still miss setup, and a slower variant of a register that
launches a hold miss (``runs/clean_signoff_2.rst``, section 7).

3. Lane pipeline
================

3.1 Units and ranks
-------------------

A lane has 13 register ranks from its input pins to its output pins, so a
symbol at ``in_*`` in cycle t gives ``out_*`` in cycle t + 13. The planned
division into units is given in the table below. The RTL may move work between
ranks inside the metric and LLR units, but the first and last ranks stay at
the pins.

=====  ===============  =======================================================
Rank   Unit             Work
=====  ===============  =======================================================
1      lane input       symbol and frame markers registered at the pins
2      table read       read of the 32x46 macro at {table page, subcarrier}
3      table read       46-bit word registered beside the macro
4, 5   metric           ``p = y * w``, one 8 x 14 multiplier per dimension
6, 7   metric           eight point metrics by shifts and adds, then their
                        largest value
8      metric           normalised and saturated to ``METRIC_WIDTH``
9..11  LLR              pair maxima, correction table, label maxima and
                        differences
12     LLR              rounding and saturation to six bits
13     lane output      72 LLR bits and valid registered at the pins
=====  ===============  =======================================================

The statistics path branches off at rank 1. Level and error come from the
sample alone at fixed midpoints, so they are ready a rank later and do not wait
for the metrics. Each update request carries {page, subcarrier, level}, the
count increment, the squared error and the symbol's pilot flag.

3.2 Latency across the spine
----------------------------

The spine registers the symbol bus at the west input and after columns 0, 1
and 2, and the LLR bus after columns 0, 1 and 2 and at the east output. Lane
column c is k mod 4 for lane k, with column 0 at the west. The table below
counts the ranks for each column.

======  ==============  ====  ==============  ======  ===========
Column  Symbol ranks    Lane  LLR ranks       Spine   Pin to pin
======  ==============  ====  ==============  ======  ===========
0       1               13    4               5       18
1       2               13    3               5       18
2       3               13    2               5       18
3       4               13    1               5       18
======  ==============  ====  ==============  ======  ===========

Every lane therefore has five spine ranks and the same latency of 18 cycles,
counted from the top's input pins to its output pins. The east output register
drives the LLR pins through a port buffer only.

3.3 Accumulator
---------------

Each dimension has one accumulator beside its 128x64 macro, and it takes one
update in every cycle. The macro read is clocked at edge j and its data is used
in the same cycle without a register. The operand is the sum register
when it holds the same full address {page, subcarrier, level}, else the write
register when it matches, else the macro's read data. The new sum is
registered at edge j + 1, and the macro's write lands at edge j + 2. The path
from the sum register through the bypass multiplexer and the adder back to the
sum register is the one-cycle add-and-forward loop. It must keep 80 ps of
slow-corner slack, because the late change adds saturation to it (section 7.4).

4. Memories
===========

Each lane holds eight fakeregfile macros of the kit, with one read port and
one write port, both clocks tied to ``clk`` and a 218 ps access time. Each
macro sits behind one wrapper (``sdm_table_ram``, ``sdm_acc_ram``). The macros
are listed in the table below.

======================  ========  =============  ======================  ===============================
Macro                   Per lane  Size (um)      Address                 Word
======================  ========  =============  ======================  ===============================
``fakeregfile_32x46``   4         6.08 x 16.8    {table page, SC}        inverse variance, four priors
``fakeregfile_128x64``  4         8.36 x 33.6    {page, SC, level}       count, squared-error sum
======================  ========  =============  ======================  ===============================

The macros' pins are all on one edge, on M4. The access time, the derate and
the power figures of section 6.5 rest on the typical-only view and are
estimates.

After a core reset the lane clears all 128 entries of each accumulator macro
at one entry per cycle, and the estimator writes the default word into both
pages of every table, 128 writes broadcast to all lanes in parallel with the
clears. The estimator's table words always go to the idle page, and a table
flip marker travels with the symbol bus, so a table read and a table write
never meet on one address.

5. Frames, readout and estimator
================================

A frame is ``FRAME_LEN`` accepted symbol cycles, counted at the west edge.
Every event that must act on one symbol in all lanes (accumulator page flip,
table page flip) is a marker bit on the symbol bus and passes the same spine
registers, so all lanes act on the same symbol.

The read port of each 128x64 macro is busy with updates in every cycle. After
each accumulator flip, every lane therefore reads and clears the finished page
through the update pipeline in four 64-cycle slots, one dimension at a time,
and that dimension takes no updates during its slot. The slots run in lockstep
in all lanes. The spine adds the two lanes of each column to the running sum
as it passes east, field by field, with a 19-bit count and a 23-bit
squared-error sum, so eight saturated lane fields still sum without wrap.

The estimator at the east end reduces each group of four level words (one
dimension, one subcarrier) as it arrives and retires it within four cycles. Its
divider therefore finishes one inverse variance every four cycles (radix 16, or
four radix-2 units in rotation), and no backlog builds up. The readout windows
and the estimator's 320-cycle bound are set in the interface specification,
section 4. The plan divides those 320 cycles as the table below shows, counted
from ``T0``, the cycle of the first symbol of the new frame at the pins.

================================================  ===========  ============
Step                                              Cycles       Ends by
================================================  ===========  ============
first readout slot starts after the last writes   4            T0 + 4
256 statistics words leave the lanes              256          T0 + 260
lane readout latency and spine adders             up to 12     T0 + 272
estimator pipeline after the last group           up to 12     T0 + 284
table write bus to the west column                up to 5      T0 + 289
flip request to the west edge                     up to 5      T0 + 294
================================================  ===========  ============

The last step ends 26 cycles inside the 320-cycle bound, and the shortest
frame of 384 cycles leaves another 64 cycles before the next frame start can
carry the table flip. The four pilot words follow the statistics words but do
not feed the tables, so they are left out of the count.

6. Floorplan
============

6.1 Lane size
-------------

The lane is sized from the planned cell count and an assumed mean cell area of
0.13 um2, which the first synthesis replaces. The derivation is given in the
table below.

================================================  ==============
Quantity                                          Value
================================================  ==============
Table macros, 4 x 6.08 x 16.8 um                  408.6 um2
Accumulator macros, 4 x 8.36 x 33.6 um            1,123.6 um2
Cells, 22,000 x 0.13 um2                          2,860 um2
Macros and cells                                  4,392 um2
Core area at 52% starting utilization             8,447 um2
Lane core chosen                                  115 x 74 um
Utilization of the chosen core                    51.6%
================================================  ==============

The lane's shape follows from the 3:1 die. With a lane of w by h um, the die
(section 6.2) is 4w + 69.2 um wide and 2h + 27.2 um high. Setting the width to
three times the height gives w = 1.5h + 3.1, and w times h = 8,447 um2 then
gives h = 74.0 um and w = 114.1 um. The lane is rounded to 74 um (274 rows of
0.27 um) by 115 um (2,130 sites of 0.054 um).

The lane's spine edge is the south edge of the master. Each dimension takes a
vertical slice of 28.75 um. The slice's table macro lies nearest the spine edge
and its accumulator macro beyond it, in one column of 8.36 um at the slice's
side, turned so that the pin edge faces the slice logic. The column is 50.4 um
high plus halos, in a 74 um lane, and the halos leave room for hold buffers on
the macro inputs. About 18 um of each slice's width remains for its metric,
LLR and accumulator logic, and the rows beside the macros stay wider than
14 um so that they get taps.

Each accumulator's registers and clock gates, with the logic between them, are
held in a fence in front of the macro's pin edge, beyond its hold band, from
the macro's foot to the core's edge. The fence is sized for 45% fill by those
cells, so that it keeps room for the spare cells and the late change
(section 10).

6.2 Die
-------

Four lanes lie north of the spine (``u_lane0`` to ``u_lane3``, R0, west to
east) and their mirror images south of it (``u_lane4`` to ``u_lane7``, MX,
lane c + 4 under lane c). The die is built up as the table below shows.

===============  ============================================  ==========
Direction        Parts (um)                                    Total
===============  ============================================  ==========
West to east     1.08 + 12 + 4 x 115 + 3 x 10 + 25 + 1.08      529.2 um
South to north   1.08 + 74 + 25 + 74 + 1.08                    175.2 um
Ratio            529.2 / 175.2                                 3.02
===============  ============================================  ==========

The 12 um west column holds the symbol input registers, the frame counter, the
ring node and the synchronisers. The 25 um east column holds the LLR output
registers, the report buffer and the estimator. The 1.08 um margins (four
rows) at every edge keep the lanes and pins apart from the die edge.

The channels between lanes are 10 um. The specification allows at most 12 um,
and the remaining 2 um cover snapping each lane's x origin to the common grid
of the M5 tracks (0.048 um) and the sites (0.054 um), a step of 0.432 um. A
mirrored lane keeps the x coordinates of its north partner, so its pins line
up with the partner's on the track grid.

The top's own logic (15,000 cells, about 1,950 um2 at the assumed mean cell
area) fills about 10% of the west column, spine and east column together, so
the die is set by the lanes and the spine tracks, not by the top's cells.

The routed top holds about half again as many cells as its synthesis
(24,458 synthesised, 35,886 in top routing 4). The growth is hold buffers
(6,305), repeaters on the spine buses (5,543) and the clock tree (931), less
the 1,411 buffers of synthesis that the floorplan step removes. Most hold
buffers stand on the paths into the spine's LLR and symbol stage registers.
The counts come from ``scripts/cell_breakdown.tcl`` (record Cell breakdown 1).

6.3 Lane pins
-------------

All 213 lane pins lie on the spine edge, about 0.54 um apart on average. Each
pin lies near the spine register it connects to. Symbol inputs (``in_*``) are
placed at the west end, toward the register that feeds the column. LLR
outputs, table writes and statistics (``out_*``, ``tw_*``, ``st_*``) are placed
toward the east end. ``clk``, ``rst_n`` and the scan pins are placed in the
middle, near the trunk's tap.

6.4 Spine routing
-----------------

The spine runs east and west, so its buses use the horizontal layers M4 and M6
within the spine's height, and drop to the lane pins on M5 and M7. The track
counts at the kit's pitches (technology LEF ``asap7_tech_1x_201209``) are given
in the table below.

=====  ==========  ========  ==================  ==========================
Layer  Direction   Pitch     Tracks in 25 um     Tracks across one lane
=====  ==========  ========  ==================  ==========================
M4     horizontal  0.048 um  520                 .
M5     vertical    0.048 um  .                   2,395
M6     horizontal  0.064 um  390                 .
M7     vertical    0.064 um  .                   1,796
=====  ==========  ========  ==================  ==========================

The buses taper along the spine. The symbol bus carries only the symbols of the
columns still ahead, and the LLR bus only those of the columns passed. The
signal bits crossing each column are given in the table below, counting the
valid and marker bits with each bus.

======  ===========  ========  ============  ==========  =======  ===========
Column  Symbol bus   LLR bus   Table writes  Statistics  Total    M4 and M6
======  ===========  ========  ============  ==========  =======  ===========
0       299          0         54            0           353      39%
1       225          145       54            44          468      51%
2       151          289       54            44          538      59%
3       77           433       54            44          608      67%
======  ===========  ========  ============  ==========  =======  ===========

The worst point, over column 3, uses 67% of the 910 horizontal tracks before
the M6 power straps are taken out. A 20 um spine would give 728 tracks and 84%
there, which is why the spine is 25 um high. Had all four buses run at full width
along the whole spine, they would need 974 tracks. Because the lanes route only
up to M5, M6 over the lanes stays free for the top and is the reserve if the
spine congests. About 2,600 spine registers (752 on the symbol bus, 1,444 on
the LLR bus, 216 on the table write bus and 176 in the column adders) occupy
about 950 um2 of the spine as SDFHx1 cells.

6.5 Power grid and IR drop
--------------------------

Lane signals route on M1 to M5 and top signals on up to M7. M8 and M9 carry
power only. The lane grid uses M1 and M2 rails and M5 straps, with its supply
pins on M5, and reaches the macros' M4 pins. The top grid uses M6 and M7
straps and an M8 and M9 mesh, fed at the bump positions.

The specification allows a static drop of 3% per rail. Because the drops of the
two levels add, the 3% is divided as the table below shows, at the typical
corner's 0.7 V where the drop is judged.

=======  =====  ========  =====================================================
Level    Share  Drop      Path
=======  =====  ========  =====================================================
lane     0.5%   3.5 mV    M5 supply pins and straps down to the M1 and M2 rails
top      2.5%   17.5 mV   bumps through the M9 and M8 mesh and M7 and M6 straps
=======  =====  ========  =====================================================

The top's M8 and M9 mesh carries the whole block's current from the bumps,
about 0.83 A on each rail at the typical corner. Each rail's bumps stand 50 um
apart, so one bump feeds about 13 mA. M9's sheet resistance is about
0.4 ohm per square, and a bump that feeds a single 1.6 um strap crowds its
current into that strap near the pad (2.9% of drop in record Top sign-off 1).
The mesh therefore has one 1.75 um strap of each rail every ninth of the bump
pitch (5.56 um), the densest odd division that keeps the kit's 1 um spacing
between wide M8 and M9 edges, and each 16 um pad feeds the three straps of its
rail that lie under it.

The lane grid is fed from above over its whole area, so its current paths are
short. The narrow table macro draws its current only through the M4-M5 vias
where straps cross its supply bars, which sets the strap pitch at 1.296 um
(about 0.41% on the routed lane, against 1.4% at a 4.32 um pitch). The top
carries the current of all eight lanes and its own logic from the bumps,
and takes the larger share.

The SRAM power assumptions are the specification's, 0.6 mW for each 32x46 and
0.9 mW for each 128x64 macro. A lane's macros draw 4 x 0.6 + 4 x 0.9 = 6.0 mW,
about 8.6 mA at 0.7 V, and the block's 64 macros draw 48 mW. The cell power
comes from the testbench's workload run on the final netlist. At the
typical corner a lane draws 70.1 mW and the block 578.8 mW, about 0.83 A a
rail, and the top's grid then drops 1.78% on VDD and 1.56% on VSS. These are
estimates, since the register files have typical views only.

7. Timing budgets
=================

7.1 Port budgets
----------------

Port budgets count from the mean clock arrival at the port registers
(``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``), so the clock pin's position
and the tree's insertion delay do not enter them. Every port has a budget in
every mode. The budgets of both levels are given in the table below, in ps,
with every minimum delay 0 except the lane's, which section 7.2 derives.

==========  ================================  ============  ======  ======  ==============
Level       Ports                             Clock         Input   Output  Driver or load
==========  ================================  ============  ======  ======  ==============
top func    ``sym_valid``, ``sym_data``       ``clk``       400     .       BUFx4
top func    ``llr_valid``, ``llr_data``       ``clk``       .       650     10 fF
top func    ``rpt_valid``, ``rpt_sc``,        ``clk``       650     .       BUFx4
            ``rpt_corrected``,
            ``rpt_checked``
top func    ``rpt_credit``                    ``clk``       .       650     10 fF
top func    ``ring_in_valid``,                ``ring_clk``  2250    .       BUFx4
            ``ring_in_data``
top func    ``ring_out_valid``,               ``ring_clk``  .       2250    5 fF
            ``ring_out_data``
top func    ``scan_in[3:0]``,                 ``clk``       500     500     BUFx4, 5 fF
            ``scan_out[3:0]``
top func    ``scan_in[4]``, ``scan_out[4]``   ``ring_clk``  2500    2500    BUFx4, 5 fF
top shift   every port                        10 ns clocks  4000    4000    as in func
lane func   every other input                 ``clk``       550     .       BUFx4
lane func   ``st_*``                          ``clk``       .       750     5 fF
lane func   every other output                ``clk``       .       550     5 fF
lane func   ``scan_in``, ``scan_out``         ``clk``       500     500     BUFx4, 5 fF
lane shift  every port                        10 ns clock   4000    4000    as in func
==========  ================================  ============  ======  ======  ==============

The top's functional budgets of the symbol, FEC-side and ring ports are the
specification's. The drivers are ``BUFx4_ASAP7_75t_R``. ``scan_en`` and
``test_mode`` are held by case analysis in both modes. ``rst_n`` and
``ring_rst_n`` are asynchronous inputs, bounded with ``set_max_delay
-ignore_clock_latency`` and ``set_false_path -hold``, because each is
synchronised in its own domain.

One path runs from port to port. ``ring_in_valid`` chooses whether a header
leaves served or as it arrived, because only the next word's valid shows
whether a data word follows, and that choice reaches ``ring_out_data``
through one multiplexer. The two ring budgets leave it 500 ps of the 5 ns
ring period, less the uncertainty.

7.2 Lane budgets
----------------

The lane's budgets are derived once so that one constraint set holds in all
eight placements. Every lane sees the same spine around it: a spine register
group at the west end of its column feeds its inputs, and one at the east end
takes its outputs. A mirrored lane changes only the sign of the short vertical
distance to the spine. The split of each lane port path is shown in the table
below.

==========================  ============  ============
Part of the cycle           Input (ps)    Output (ps)
==========================  ============  ============
outside the lane (budget)   550           550
setup uncertainty           30            30
inside the lane             420           420
clock period                1000          1000
==========================  ============  ============

Lane ports are registered at the pins (ranks 1 and 13), so the inside part is
a pin buffer and a short wire, and 420 ps leaves it a wide margin. The outside
part holds the spine wire to the nearest spine register and, for ``st_*``, the
column adder ahead of its register. The lane's ``rst_n`` is synchronous to
``clk`` and takes the same 550 ps budget as the other inputs.

The split was then moved toward the paths that flat timing of both levels
measured on the final netlists with extracted parasitics, in all eight
copies. For setup, the statistics outputs need up to 746 ps outside the lane,
in the column adder ahead of the spine register (``u_lane4``), so their
output budget is 750 ps and the lane keeps 220 ps for them. Every other
group used less than its budget outside the lane (symbols at most 280 ps,
table writes 276 ps, LLR outputs 448 ps) and keeps it.

For hold, the zero minimum delay assumes that the spine's data changes no
earlier than the lane's mean clock arrival. The difference between a group's
worst hold slack in flat timing and in the lane alone at FF is the part of
that assumption that the spine does not meet. It lies outside the lane, so it
does not change when the lane is laid out again. Every group that flat timing
reads worse than the lane alone gets that difference, rounded up to 5 ps, as
a negative minimum delay in both modes, as the table below shows in ps. The
lane's own hold repair then leaves the margin in place of the flat misses.

============  ============  ============  ============  =============
Lane ports    Flat, worst   Lane alone    Difference    Minimum delay
              copy
============  ============  ============  ============  =============
``in_*``      -8.8          +18.0         -26.8         -30
``out_*``     +6.0          +38.9         -32.9         -35
``scan_out``  +61.6         +71.6         -10.0         -10
``scan_in``   +18.3         +21.1         -2.8          -5
``tw_*``      +26.6         +16.5         +10.1         0
``rst_n``     +39.3         +11.0         +28.3         0
``st_*``      +110.7        +55.5         +55.2         0
============  ============  ============  ============  =============

7.3 LLR output path
-------------------

The LLR and credit outputs leave the east edge, at the far end of the clock
trunk. Since the budget counts from the mean arrival at the port registers,
the block's share of the cycle is 1000 - 650 - 30 = 320 ps. The east pins lie
on M4, three tracks (0.144 um) apart. The LLR pins reach about 42 um either
side of the spine's centre line and the report pins about 49 um north of it,
so across the 25 um east column the longest output wire is about 75 um. The
estimate in the table below takes 85 um to allow for detours in the route.

=========================================================  ==========
Part                                                       Delay (ps)
=========================================================  ==========
``SDFHx4_ASAP7_75t_R`` clock to QN                         63
``BUFx4_ASAP7_75t_R`` into 10 fF and 15 fF of wire         78
85 um of M6 (Elmore, 11.9 ohm/um, 0.176 fF/um)             12
5% late derate                                             8
Total                                                      161
Margin in the 320 ps                                       159
=========================================================  ==========

The cell delays were read with OpenSTA from the kit's RVT slow-corner Liberty
on a two-cell path with a lumped load, and the wire from the platform's layer
RC, without any layout, so the figures are estimates. The margin must also
cover the east registers' clock arrival against the mean of all port
registers, which the sign-off port-skew check bounds.

7.4 Accumulator loop
--------------------

Each accumulator loop must keep 80 ps of slack at the slow corner. The late
change adds two things. The pilot gate acts on the increment from the request
register, outside the loop. The saturation acts after the adder and is inside
it, one OR stage over the 20-bit squared-error field driven by the carry out.
A ``BUFx4`` driving 20 ``OR2x2`` inputs takes about 105 ps in RVT and 65 ps in
SLVT at the slow corner, read the same way as in section 7.3 without wire. The
reserve therefore holds only with SLVT cells in that stage, and the spare cells
beside each loop are SLVT.

7.5 Threshold voltage
---------------------

SLVT cells are at most 35% of the cells at each level. They go first to the
table read and multiplier ranks, the accumulator loops and the spine wire
stages. The share, the utilization, the channel widths, skew, insertion delay
and latency equality are measured by the project's own scripts.

8. Resets
=========

Both resets are asynchronous at the pins and synchronised in their own domain
by ``sdm_reset_sync`` (three stages). Every flip-flop uses a synchronous reset,
because the kit's scan flip-flops have no asynchronous one, and every clock-gate
enable is forced on while its domain's reset is asserted, so that gated
registers see the reset. The lane's ``rst_n`` is the top's synchronised core
reset, which may be pipelined by one register per column. A pipeline delays the
reset but does not shorten it.

A reset held for L cycles at the pin stays asserted inside for at least L - 1
cycles, because the first edge can be lost in the synchroniser. With the gates
forced open, one asserted cycle clears every register of the domain, and the
handshake synchronisers (``sdm_sync``) are reset in that cycle too. The
remaining cycles are margin for any pipeline or handshake stage that the RTL
clears by flushing instead of by reset. The lengths are the interface
specification's (section 7.1), and the table below compares them with that
need.

==============  ====================  =====================  ====================
Reset           Minimum length        Asserted inside        Needed
==============  ====================  =====================  ====================
``rst_n``       16 ``clk`` cycles     at least 15 cycles     1 cycle and flushes
``ring_rst_n``  4 ``ring_clk``        at least 3 cycles      1 cycle and flushes
                cycles
==============  ====================  =====================  ====================

The ring node's write request is cleared by the ring reset alone, so that a
write taken while the core is in reset is applied afterwards. Before the ring
reset acts, the request holds whatever the flip-flop powered up with, and a
core reset of minimum length ends before a ring reset that falls in the same
cycle has acted. The core therefore takes ring writes only from the 31st
cycle after its own reset ends. The specification has ``ring_rst_n`` fall no
later than ``rst_n`` rises at power-up, so the request is cleared within four
ring cycles (20 ns) of the rise, and the first request that the core samples
is at least 10 ns younger than that.

Both clocks must run during either reset. A core reset alone leaves the ring
running and forwarding, and a ring reset alone leaves the core and its
registers unchanged. After a core reset the lanes clear their accumulators
(128 cycles) while the top writes the default tables. The block accepts symbols
and returns its first report credits in the windows of the interface
specification, sections 5.1 and 7.2.

9. Scan
=======

Every flip-flop is on a scan chain, and no chain mixes clock domains. The
chains are listed in the table below.

=========  =====  ============  ===================================================
Level      Chain  Clock         Contents
=========  =====  ============  ===================================================
lane       0, 1   ``clk``       the lane's registers, in two chains of equal length
top        0..3   ``clk``       chain c passes lane c chains 0 and 1, lane c + 4
                                chains 0 and 1, then a share of the top's ``clk``
                                registers
top        4      ``ring_clk``  the ring node and the ring side of the handshake
=========  =====  ============  ===================================================

The scan ports stand in the RTL with their outputs tied low, and the flow
stitches the chains. No chain ends on a synchroniser's first stage. Shift runs
at 100 MHz on every clock. A scan shift simulation through every chain is run
by the project's own script. The kit's SDFH scan flip-flops have only an
inverted output, so the data inverts at every stage of a chain.

10. Late change
===============

After sign-off the block takes one late change on the frozen lane. Pilot-flagged
symbols stop updating the statistics, and the squared-error sum saturates at
2^20 - 1 instead of wrapping. The change lands in the one-cycle loop beside
each 128x64 macro (section 7.4).

The plan prepares it as follows:

* The pilot flag travels in every update request from the start, and feeds a
  per-frame pilot count that is read out, summed and shown on the ring, so
  synthesis keeps it.
* Each accumulator loop keeps its 80 ps reserve, SLVT spare cells and placement
  room beside it. Each fence holds 34 spare gates (24 OR2x2, 2 BUFx4, 4 AND2x2
  and 4 INVx2), each with its inputs on a tie cell of its own and marked
  do-not-touch, against the 20 OR2 and one BUFx4 that the saturation needs
  (section 7.4).
* The spine's column adders already carry three more bits than the lane's
  fields, so the top's RTL is final at the change.

The frozen lane's RTL and scripts stay as they are, so that make rebuilds its
database. The RTL and test change is a patch in ``eco/`` that make applies to a
copy, and the ECO is a script on the frozen routed lane database. Because all
eight lanes are instances of one master, one ECO database serves all eight
placements. The outline and pins of both levels are kept, and the ECO has its
own sign-off configuration with the same limits and a frozen table for outline
and pins. The ECO netlist must be equivalent to the patched RTL, and the
testbench must show that pilots are excluded. The top is then timed flat again
with the changed lane.

The top stays as it was closed, so the changed lane must look the same to it
from outside, not only in outline and pins:

* Port timing. The change's timing repair may touch only the change's cone
  (the combinational cells back from the patched registers to the registers
  and ports that start it, and the accumulators' own launch registers);
  every other cell and net is held. Free to touch the whole lane, the repair
  swapped the symbol inputs' hold buffers for fast buffers, and the changed
  lane's view then asked 30 ps more hold at ``in_sym`` than the top was
  closed on (record Lane ECO 5).
* The abstract's box. The lane's LEF obstructs, on each layer, the box of
  every shape in the lane, and the top's wires use the strips between that
  box and the outline. The changed lane is routed with those strips blocked.
* Wires. Every net is routed again (the change's incremental routes did not
  converge or stopped, records Lane ECO 1 and 3); nets that the change left, away from
  the fences, keep the frozen lane's global-route guides, so that they keep
  their lengths and the frozen lane's slew repair.
* Last fixes without a route. The second whole route moved frozen nets'
  wires again (setup -17.5 ps at SS on slice 1's metric paths after a
  repair that predicted +15.4 ps), and a route of the repaired nets alone
  stopped on scan enable pins without access points. The last round is
  therefore threshold-voltage swaps alone, made on the routed database
  with every wire kept: the kit's variants of a cell differ only in their
  implant layers (record Lane ECO 6).
