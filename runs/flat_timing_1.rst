===============================================
Flat timing 1: both levels on stand-in inputs
===============================================

``scripts/flat_timing.tcl`` times ``sdm_top`` flat in OpenSTA 3.1, with the
lane netlist read once and linked into ``u_lane0`` to ``u_lane7``, the top's
SPEF and the lane's SPEF on every copy, the kit's SS and FF Liberty and the
register files' typical view with 10% derates. One session runs each mode
under the top's own SDC. ``make -j2 flat_timing`` runs both and joins their
summaries. The inputs come from make variables (``FLAT_TOP_NETLIST``,
``FLAT_TOP_SPEF``, ``FLAT_LANE_NETLIST``, ``FLAT_LANE_SPEF``), which default
to the final netlist and SPEF of each level.

Neither level had a final netlist when the work began, so it was done on
stand-ins, and the lane's final netlist and SPEF were timed once they
appeared (section 6):

- The top netlist was written from a copy of ``5_1_grt.odb`` of record Top
  routing 1. Its global route was run again in a session of its own (M2 to
  M7, adjustment 0.25, no overflow) and its SPEF was estimated from that
  route, so the top's parasitics are estimates.
- The lane netlist and SPEF were copies of the routed and extracted lane
  of 04:03, taken before the lane's rerun overwrote them.

1. Parasitics of the eight copies
=================================

In OpenSTA 3.1 an unnamed ``read_spef -corner`` gives the corner a new set
of parasitics at every call, so only the last lane copy kept its
parasitics. The same lane net read 0.51 fF in ``u_lane0`` and ``u_lane3``
and 3.99 fF in ``u_lane7``:

.. code-block:: text

   0.51   20.21  850.68 v u_lane0/input5651/Y (BUFx2_ASAP7_75t_L)
   0.51   20.21  730.58 v u_lane3/input5651/Y (BUFx2_ASAP7_75t_L)
   3.99   27.06  732.33 ^ u_lane7/input5651/Y (BUFx2_ASAP7_75t_L)

The script now reads the top and all eight copies under one name
(``read_spef -name flat``) and defines the two scenes on it with
``define_scene``. ASAP7 has one extraction set, which serves both corners.
The script then stops if any driver with loads is left without parasitics
or any net is annotated only in part. On the stand-ins 4,429 drivers had
none, all of them without loads (the tree's dummy loads and unused
register file outputs), and no net was annotated in part.

2. Libraries of each scene
==========================

``define_scene`` finds each library by its name. Several kit files carry a
different name inside (``asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz``
holds library ``..._211120``, and ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120``
holds ``..._250407``), and those files were left out of their scene with
``Warning 1555``. The script now takes each library's name from the file
it read, and the make target fails on that warning.

3. Clock gates in shift
=======================

OpenSTA passes no clock through an ICG whose test enable is held at 1. In
shift, with ``scan_en`` and ``test_mode`` at 1 on the ports, 85,539
endpoints were unconstrained and no path reached a lane's scan pins. Both
ports drive only the scan flops' SE pins and, through one OR gate a level,
the clock gates' test enables. The script checks this, moves the case
analysis from the ports to every SDFH SE pin and leaves the ports free.
The unconstrained endpoints fell to 594, all of them clock-gate test
enables, which now have no launching clock. The functional mode has none.

4. Result
=========

Both modes ran from ``make -j2 flat_timing`` in 651 s, each session on two
threads and about 6.4 GB. Loading took 76 s and the SDC with its mean clock
arrival 120 s. The table below gives the slack in ps of all paths, of the
paths that carry no scan data, of the paths through a lane pin and of the
east outputs (``llr_valid``, ``llr_data``, ``rpt_credit``).

=====  ======  =====  ======  =======  ========  ========  ========  =====
Mode   Corner  Check  Worst   Failing  No scan   Boundary  East      TNS
=====  ======  =====  ======  =======  ========  ========  ========  =====
func   SS      setup  -651.7  66       -43.8     -651.7    +38.9     -2464
func   SS      hold   -5.6    10       -5.6      +7.9      +122.2    -20
func   FF      hold   -42.6   66       -42.6     -1.7      +66.0     -1409
shift  SS      setup  +226.7  0        +226.7    +4849.2   +5688.0   0
shift  SS      hold   +1.4    0        +1.4      +7.9      +115.1    0
shift  FF      hold   -33.6   65       -33.6     -1.7      +57.0     -1078
=====  ======  =====  ======  =======  ========  ========  ========  =====

The worst functional setup path is the link from ``scan_in[3]`` into
``u_lane3``. The top's ``scan_in_buffer_3`` drives one unbuffered net of
107.7 fF across the die to the lane's pin, and the wire with the lane's
first buffer takes 801 ps at SS:

.. code-block:: text

   1  107.7  238.9   57.5 1274.4 ^ scan_in_buffer_3/Y (BUFx5_ASAP7_75t_R)
   1    0.6   71.6  801.5 2075.9 ^ u_lane3/hold10040/Y (BUFx2_ASAP7_75t_R)
                            -651.7   slack (VIOLATED)

The top's SDC budgets the scan ports at the functional clock, and the
SDFH Liberty checks SI whatever SE holds, so scan links are timed at
1 GHz. The same links into ``u_lane2`` and ``u_lane1`` and out of
``u_lane7``, ``u_lane5`` and ``u_lane6`` miss by 208, 124, 139, 97 and
66 ps. Without scan data the worst setup path is the core reset from
``u_resets/u_core_sync/stage[2]`` through seven placement buffers to the
report buffer's gated registers (-43.8 ps). The hold misses at both
corners are the report channel inputs, ``rpt_valid`` to
``u_report_buffer/input_report[16]`` (-42.6 ps at FF), which the top's own
global route repair also left at -39.3 ps.

The worst east output at SS is ``llr_data[152]`` at +38.9 ps. It leaves
``u_llr_stage3/out_llr[296]``, whose clock arrives at 732.0 ps, 17 ps after
the mean, and reaches the pin 264 ps later through the register (92.7 ps),
an inverter and four placement buffers:

.. code-block:: text

          24.7    0.8  732.0 ^ u_llr_stage3/out_llr[296]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    5.5   78.1   92.7  824.7 ^ u_llr_stage3/out_llr[296]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   12.0   25.8   28.0  990.2 v place8740/Y (BUFx6f_ASAP7_75t_L)
                -650.0 1034.8   output external delay
                          38.9   slack (MET)

Hold at the east outputs is met at both corners (+122.2 ps at SS, +66.0 ps
at FF).

5. Lane port groups
===================

The table below gives, for each group of lane pins in the lane's
constraints, the worst functional slack in ps of the paths through that
group in any of the eight copies, the copy where it lies and, in
parentheses, the spread between the best and the worst copy. Input paths
are sorted by the lane they end in, and each copy's outputs are searched
on their own.

===========  ===  ===================  ==================  ==================
Group        Dir  Setup SS             Hold SS             Hold FF
===========  ===  ===================  ==================  ==================
symbols      in   +147.1 lane1 (259)   +230.3 lane0 (87)   +83.7 lane7 (31)
tables       in   +170.8 lane0 (127)   +341.0 lane4 (42)   +127.9 lane5 (18)
reset        in   +308.3 lane4 (63)    +300.9 lane3 (48)   +115.6 lane5 (34)
scan_in      in   -651.7 lane3 (1229)  +144.8 lane4 (96)   +40.5 lane4 (59)
llrs         out  +422.0 lane2 (69)    +7.9 lane6 (53)     -1.7 lane6 (48)
statistics   out  +14.5 lane4 (239)    +168.6 lane7 (93)   +77.9 lane3 (63)
scan_out     out  -139.0 lane7 (716)   +102.6 lane0 (138)  +55.4 lane1 (45)
===========  ===  ===================  ==================  ==================

In shift the hold figures are the same and setup has more than 4.8 ns
everywhere. The test controls (``scan_en``, ``test_mode``) have no timed
path in either mode. Of the functional groups, the statistics outputs of
``u_lane4`` have the least setup margin and the LLR outputs of ``u_lane6``
the least hold margin.

The lane's budgets count from the mean clock arrival at its own registers,
which ranged from 703.6 ps (``u_lane6``) to 732.3 ps (``u_lane0``) at SS.
From that reference the script measures, on the worst setup path of each
copy, the arrival at the first cell inside the lane for an input, and the
required time at the last cell inside it for an output. An input's figure
is the input delay that the flat layout implies. An output's implied delay
is 970 ps (the period less the setup uncertainty) less its figure. The
table below gives the least and the most of each over the eight copies,
with the margin of the worst copy against the lane's budget.

===========  ===  ==============  ==============  =============  ======
Group        Dir  Measured (ps)   Implied (ps)    Budget (ps)    Margin
===========  ===  ==============  ==============  =============  ======
symbols      in   261 to 479      261 to 479      550            +71
tables       in   350 to 535      350 to 535      550            +15
reset        in   308 to 374      308 to 374      550            +176
llrs         out  554 to 625      345 to 416      550            +134
statistics   out  191 to 416      554 to 779      550            -229
===========  ===  ==============  ==============  =============  ======

The statistics outputs need more than their budget, because the spine's
column adder sits between the lane pin and its register. The lane's
registered outputs leave enough slack inside the lane that the flat path
still meets timing. A rebudget would move about 230 ps from inside the
lane to outside on ``st_*``, and could take part of the margin of the
symbol and LLR groups back, less an allowance for the change from these
stand-ins to the final layouts.

6. Final lane
=============

The lane's rerun routed and repaired a new layout and wrote its final
netlist and SPEF at 08:18. Both modes ran again on those, with the same
top stand-in, in 515 s. An earlier run on a copy of the same layout's
``5_route.odb``, written out and extracted in a session of its own, gave
the same figures to the tenth of a picosecond. The table below compares
the functional figures in ps on the lane of 04:03 and on the final lane.

============================  ==============  ==============
Figure                        Lane of 04:03   Final lane
============================  ==============  ==============
Setup SS, no scan data        -43.8           -43.8
Setup SS, scan links          -651.7          -632.6
Hold SS                       -5.6            -4.8
Hold FF                       -42.6           -41.8
East outputs, setup SS        +38.9           +35.3
Symbols in, setup SS          +147.1          +50.4
Statistics out, setup SS      +14.5           -25.2
LLRs out, hold FF             -1.7            -8.6
Statistics, implied output    779             780
============================  ==============  ==============

On the final lane the statistics outputs of ``u_lane4`` miss setup by
25.2 ps flat, with the same 780 ps outside the lane, so the time inside the
lane has grown. The top's own misses are unchanged, as they should be.

7. Routed top
=============

At 08:53 a detailed-routed top database was available from a trial run
(``5_3_fillcell.odb`` of 07:44, with 940 route markers left and the lane's
views of that time). A copy was written out as a netlist and extracted
with the kit's rules in 12 s, and both modes were timed with the final
lane in 563 s, so both levels had extracted parasitics. The table below
gives the figures in ps.

=====  ======  =====  ======  =======  ========  ========  ========  =====
Mode   Corner  Check  Worst   Failing  No scan   Boundary  East      TNS
=====  ======  =====  ======  =======  ========  ========  ========  =====
func   SS      setup  -563.2  42       -47.7     -563.2    +151.6    -1873
func   SS      hold   +6.3    0        +12.1     +32.5     +70.1     0
func   FF      hold   -26.4   37       -26.4     +8.7      +34.4     -606
shift  SS      setup  +232.1  0        +232.1    +4923.3   +5815.2   0
shift  SS      hold   +6.3    0        +12.1     +32.5     +53.2     0
shift  FF      hold   -25.1   35       -25.1     +8.7      +33.1     -559
=====  ======  =====  ======  =======  ========  ========  ========  =====

The scan links still miss at the functional clock (``scan_in[3]`` into
``u_lane3`` at -563.2 ps). Without them the misses are all on the report
channel inputs: setup from ``rpt_valid`` to
``u_report_buffer/input_report[25]`` (-47.7 ps) and hold at FF from
``rpt_corrected[11]`` to ``input_report[27]`` (-26.4 ps). The east outputs
meet setup by 151.6 ps. The mean clock arrival was 699.9 ps over every
register and 677.9 ps over the top's own, 22 ps apart. Of the lane groups,
the statistics outputs of ``u_lane4`` are again the closest at +5.6 ps,
with 758 ps implied outside the lane, and the symbol inputs take 142 to
256 ps outside against their 550 ps budget.

8. Bad inputs
=============

``make flat_timing_func FLAT_TOP_NETLIST=`` with a path that does not
exist stopped at once:

.. code-block:: text

   flat_timing (func): missing input build/h_flat/nonexistent.v

``make flat_timing_broken`` removes the first net from a copy of the lane
SPEF. The run then stopped at the annotation check, after 62 s, on that
net in each of the eight copies:

.. code-block:: text

   flat_timing (func): parasitics: 8 loaded nets unannotated and 0 annotated in part

9. Open
=======

The reference of the port budgets moves in a flat run. The SDC takes the
mean clock arrival over every register, which here includes the lanes'.
At SS it was 714.9 ps over 45,712 registers, against 728.5 ps over the
top's 5,128. Against the top's registers alone the outputs would gain
about 14 ps of setup slack and lose 14 ps of hold, and the inputs the
reverse. The top's parasitics
in sections 4 to 6 are global-route estimates, and the routed top of
section 7 came from a trial run with route markers left, so every figure
here is an estimate until the top's final netlist and SPEF are timed. Hold inside a
lane was not compared with the lane's own figures. The kit's
``asap7sc7p5t_SIMPLE_RVT_FF`` library has timing arcs on ``HAxp5``,
``XOR2`` and ``XNOR2`` that the SS library lacks (``Warning 1111``), and
those arcs are not used at FF.

7. Final netlists of both levels
================================

Once the top had a final netlist and SPEF (record Top routing 3), the script
was run on the final netlists and SPEF of both levels, ``make -j2
flat_timing`` with 3 threads a session. The summary lines are below, slack
in ps; every register was clocked and no endpoint was unconstrained.

.. code-block:: text

   mode   corner check      worst  failing         tns   no_scan  boundary      east
   func   SS     setup     -105.1      120     -3561.2     -66.6      11.5     169.1
   func   SS     hold        17.7        0         0.0      17.7      38.9      58.6
   func   FF     hold       -39.5       73     -1220.1     -39.5      -8.8      34.5
   shift  SS     setup      241.6        0         0.0     241.6    9011.5    5822.0
   shift  SS     hold        17.7        0         0.0      17.7      38.9      44.3
   shift  FF     hold       -24.6       73      -685.8     -24.6      -8.8      19.6

Every path through a lane pin meets setup at SS in all eight copies (worst
+11.5 ps, on the statistics outputs of ``u_lane4``) and hold at SS (+38.9
ps). At FF the symbol inputs of ``u_lane6`` miss hold by 8.8 ps. The east
outputs meet setup and hold at both corners (+169.1 ps setup at SS). The
misses lie in the top's own logic, which had no repair on its routed wires:
setup at SS -66.6 ps without scan data, and hold at FF -39.5 ps. The lane's
port budgets were therefore not changed. The worst lane group is the
statistics outputs with +11.5 ps, and the routed top's remaining misses
are to be repaired first.

8. Rebuilt top
==============

The script was run again on the top of record Top routing 4 (trunk fixed,
chains from the west column, repair on the routed wires) and the same lane,
``make -j2 flat_timing`` with 2 threads a session:

.. code-block:: text

   mode   corner check      worst  failing         tns   no_scan  boundary      east
   func   SS     setup      -46.3       25      -623.5     -46.3       7.0     151.9
   func   SS     hold        11.2        0         0.0      16.9      48.5      77.2
   func   FF     hold       -53.8       37     -1269.1     -53.8       3.7      41.9
   shift  SS     setup      212.8        0         0.0     212.8    9007.0    5805.1
   shift  SS     hold        11.2        0         0.0      20.2      48.5      69.9
   shift  FF     hold       -47.3       37     -1025.5     -47.3       3.7      35.3

Paths through the lane pins now meet setup and hold in all eight copies
(+7.0 ps setup at SS on the statistics outputs of ``u_lane0``, +3.7 ps hold
at FF on the symbol inputs of ``u_lane6``). The remaining misses are the
top's report buffer, as in the top's own sign-off run: setup from registers
on a late clock leaf, and hold on the 37 report inputs at FF. The lane pins
keep less than 8 ps in hand, which the lane's rebudget is to widen.

9. Lane build 5 and top build 5
===============================

The script was run again on the final netlists and SPEF of top build 5 and
lane build 5 (``runs/top_route_5.rst``, ``runs/lane_route_5.rst``),
``make flat_timing`` with 2 threads a session:

.. code-block:: text

   mode   corner check      worst  failing         tns   no_scan  boundary      east
   func   SS     setup      -25.1       10       -57.3     -25.1     -25.1     144.8
   func   SS     hold        12.3        0         0.0      28.6      93.2      66.4
   func   FF     hold       -10.6       54      -249.8     -10.6      -4.3      43.0
   shift  SS     setup      232.7        0         0.0     232.7    8974.9    5784.3
   shift  SS     hold        12.3        0         0.0      19.9      93.2      75.2
   shift  FF     hold       -18.6       60      -524.3     -18.6      -4.3      51.0

The report buffer no longer sets the worst setup. The worst setup paths
now cross the lane pins: the statistics outputs reach the spine adders
25.1 ps late in the worst copy, with the lanes' mean clock arrivals spread
from 700.6 to 760.1 ps at SS over the eight copies. Hold at FF misses by
10.6 ps on top paths and by 4.3 ps on the symbol inputs of ``u_lane6``.
The lane's port budgets were not changed in this run; the statistics
outputs are the group to rebudget, with the lanes' latency spread taken
into the top's tree.

10. Lane build 5 and top build 6
================================

The script was run on the final netlists and SPEF of top build 6
(``runs/top_route_6.rst``) and lane build 5, ``make flat_timing -j2`` with 2
threads a session:

.. code-block:: text

   mode   corner check      worst  failing         tns   no_scan  boundary      east
   func   SS     setup      -39.1       45      -790.1     -39.1       7.4     142.1
   func   SS     hold        -8.4        1        -8.4      29.2      92.9      66.1
   func   FF     hold        -9.8       21       -90.0      -8.3       2.2      43.6
   shift  SS     setup      232.8        0         0.0     232.8    9007.4    5781.1
   shift  SS     hold        -8.4        1        -8.4      29.2      92.9      75.5
   shift  FF     hold        -9.8       38      -149.2      -8.9       2.2      51.7

Every path through a lane pin now passes, in all eight copies: the
statistics outputs by 7.4 ps of setup and the symbol inputs by 2.2 ps of
hold at FF. The worst setup paths are the report inputs. Their input delay
counts from the register nearest the mean clock arrival of all 45,712
registers (721.5 ps at SS, a register of ``u_lane5``), while the report
buffer's registers clock at 586.6 ps, and the round's hold buffers on those
inputs add about 190 ps. At the top alone the mean counts only the top's
5,128 registers (676.4 ps), and its sign-off reads the same inputs 18.6 ps
short of hold at FF. The report buffer's branch therefore sits early at SS
and late at FF against the mean. A likely cause, not checked corner by
corner, is the tree's balance by chains of BUFx2 delay cells (ten on the
branch to ``u_lane5`` in this path, two on the report buffer's), whose delay
scales with the corner unlike the trunk's large buffers and wires. Moving
that branch to the mean at both corners, rather than adding hold buffers,
is the fix this points to; it was not made.

11. Lane build 5 and top build 7
================================

The same run on top build 7 (``runs/top_route_7.rst``) and lane build 5:

.. code-block:: text

   mode   corner check      worst  failing         tns   no_scan  boundary      east
   func   SS     setup      -41.3       45      -778.5     -41.3      21.4     142.7
   func   SS     hold         0.8        0         0.0      25.0      93.1      66.0
   func   FF     hold        -6.6       29       -93.2      -6.6       3.8      43.1
   shift  SS     setup      233.8        0         0.0     233.8    9021.4    5782.1
   shift  SS     hold         0.8        0         0.0      25.0      93.1      75.0
   shift  FF     hold        -9.5       40      -132.1      -9.5       3.8      50.8

Hold at SS now closes in both modes, and every path through a lane pin
passes with more margin (setup +21.4 ps, hold at FF +3.8 ps). The setup
misses are all report inputs, as in section 10, and hold at FF misses by
6.6 ps (func) and 9.5 ps (shift) on top paths.

12. Lane build 6 and top build 9
================================

The same run on top build 9 (``runs/top_route_9.rst``) and lane build 6
(``runs/lane_route_6.rst``), the first pair in which the lane signs off:

.. code-block:: text

   # clk mean arrival at SS: 721.3 ps over 45712 registers, 675.0 ps over the top's 5128
   mode   corner check      worst  failing         tns   no_scan  boundary      east
   func   SS     setup      -66.9       37     -1771.4     -66.9      51.0     144.8
   func   SS     hold        20.9        0         0.0      28.0      93.8      64.6
   func   FF     hold         1.4        0         0.0       1.4       1.4      42.0
   shift  SS     setup      231.1        0         0.0     231.1    9051.0    5786.5
   shift  SS     hold        20.9        0         0.0      28.0      93.8      71.6
   shift  FF     hold         1.4        0         0.0       1.4       1.4      47.7

Hold now closes at SS and FF in both modes, and every path through a lane
pin passes (setup +51.0 ps, hold at FF +1.4 ps on ``u_lane6``'s symbol
inputs). Setup misses only on the report inputs, by more than in section
11, because top build 9's hold mend delayed their enable legs (section 2
of ``runs/top_route_9.rst``) and the flat mean clock arrival (721.3 ps)
still lies 46 ps after the top's own (675.0 ps).

13. Lane build 6 and top build 11
=================================

The same run (``make flat_timing``) on top build 11
(``runs/top_route_10.rst``, section 6) and lane build 6:

.. code-block:: text

   # clk mean arrival at SS: 721.3 ps over 45712 registers, 674.7 ps over the top's 5128
   mode   corner check      worst  failing         tns   no_scan  boundary      east
   func   SS     setup      -32.4       34      -603.1     -32.4      60.4     147.6
   func   SS     hold        22.3        0         0.0      27.6      90.5      62.1
   func   FF     hold         1.9        0         0.0       1.9       1.9      40.2
   shift  SS     setup      231.6        0         0.0     231.6    9060.4    5788.1
   shift  SS     hold        22.3        0         0.0      27.6      90.5      70.1
   shift  FF     hold         1.9        0         0.0       1.9       1.9      47.7

Hold closes at SS and FF in both modes, and every path through a lane pin
passes (setup +60.4 ps, hold at FF +1.9 ps). The ten worst setup paths
that the run lists (``paths_func.rpt``) all run from ``rpt_valid`` to
``u_report_buffer/input_report``, -32.4 to -30.2 ps; the other failing
endpoints were not listed one by one. Top sign-off 7 passes the same
paths by 9.9 ps: its input delay counts from the mean of the top's own
5,128 registers, and the flat run's from all 45,712, 46.6 ps later at SS.
The capture registers would have to clock about 45 ps later at SS to meet
the flat reference, which sign-off's hold at FF (+6.6 ps) and the
port-register bound (50 ps about the mean) do not leave room for.

14. Lane ECO 11 and the top on it
=================================

``make flat_timing`` with the inputs of ``make flat_timing_eco`` (the
recipe run by hand, one thread a mode): the top's own final netlist and
SPEF, and lane ECO 11's netlist and SPEF in all eight places
(``runs/lane_eco_5.rst``, sections 5 and 6):

.. code-block:: text

   # clk mean arrival at SS: 721.6 ps over 45712 registers, 674.7 ps over the top's 5128
   mode   corner check      worst  failing         tns   no_scan  boundary      east
   func   SS     setup      -32.1       81     -1048.6     -32.1      61.0     147.3
   func   SS     hold        22.3        0         0.0      27.6      90.0      62.3
   func   FF     hold         0.9        0         0.0       0.9       0.9      40.2
   shift  SS     setup      233.0        0         0.0     233.0    9061.0    5786.7
   shift  SS     hold        22.3        0         0.0      27.6      90.0      71.2
   shift  FF     hold         0.9        0         0.0       0.9       0.9      48.3

Hold closes at SS and FF in both modes, and every path through a lane pin
passes (setup +61.0 ps, hold at FF +0.9 ps). The ten worst setup paths
listed are the report inputs again (``rpt_valid``, -32.1 to -30.2 ps).
The failing endpoints were not listed one by one. Lane ECO 11's sign-off
reads six of its own endpoints at -17.5 ps, which would make 48 in eight
copies, and the report inputs were 34 in section 13; that split of the 81
is inferred from those two runs, not read from this one.

15. Lane ECO 13 and the top on it
=================================

The same recipe with lane ECO 13's netlist and SPEF in all eight places
(``runs/lane_eco_6.rst``) and the top's own final netlist and SPEF (00:23 to 00:45, one thread a mode,
beside the top's ECO sign-off):

.. code-block:: text

   # clk mean arrival at SS: 721.6 ps over 45712 registers, 674.7 ps over the top's 5128
   mode   corner check      worst  failing         tns   no_scan  boundary      east
   func   SS     setup      -32.1       33      -593.3     -32.1      61.0     147.3
   func   SS     hold        22.3        0         0.0      27.6      90.0      62.3
   func   FF     hold         0.9        0         0.0       0.9       0.9      40.2
   shift  SS     setup      233.0        0         0.0     233.0    9061.0    5786.7
   shift  SS     hold        22.3        0         0.0      27.6      90.0      71.2
   shift  FF     hold         0.9        0         0.0       0.9       0.9      48.3

Hold closes at SS and FF in both modes, and every path through a lane pin
passes (setup +61.0 ps, hold at FF +0.9 ps). The failing setup endpoints
fell from 81 (section 14) to 33, against 34 report-input endpoints in
section 13; the ten worst paths listed are ``rpt_valid`` to
``u_report_buffer/input_report[*]`` (-32.1 to -27.7 ps). The 33 were not
listed one by one, so that all of them are report inputs is inferred from
those counts and the listed ten, not read. The report inputs' miss is the
one of section 13: their input delay counts from the flat mean of all
registers, 46.9 ps after the top's own.

16. Why the flat reference lies after the top's
===============================================

Sections 13 to 15 found the flat mean clock arrival 46.6 to 46.9 ps after
the top's own at SS. Over the eight lanes' 40,584 registers the mean is
727.2 ps (from section 13's figures: 721.3 ps over 45,712 registers and
674.7 ps over the top's 5,128), so the lanes' registers are clocked
52.5 ps after the top's.

The top's tree (``flow/top/clock.tcl``, ``flow/top/cts_repair.tcl``) aims
its registers at the lane pin's arrival plus one lane insertion delay,
and took that delay as the middle of the two clock-tree arcs of the lane's
slow view. On lane build 6's ``sdm_lane_slow.lib`` those read 150.3 ps
(``min_clock_tree_path``, rise) and 279.9 ps (``max_clock_tree_path``), a
middle of 215.1 ps. The lane's registers themselves, read off its final
database and extraction at SS with its functional constraints (derates
included) by the new ``flow/top/lane_latency.tcl`` (one thread, about two
minutes):

.. code-block:: text

   Lane clock latency (mean, least, greatest, registers): slow 268.08 250.40 323.17 5065

So the registers' mean lies 53.0 ps after the middle the top aimed at,
which is the 52.5 ps found between the two levels' registers. The least
register arrival (250.4 ps) lies 100 ps after the view's least arc; that
the view's least arc ends on a clock gate's pin rather than on a register
is likely, not checked.

The top's tree now aims at the register mean from that script
(``LANE_LATENCY_FILE``, written by ``make`` before the top's clock tree;
a missing or unreadable file stops the tree step, FLW-0403 and FLW-0404,
seen on a missing file and on three bad contents in a scratch test). The
top's registers then move about 53 ps later against the lane pins at SS,
so that the flat mean and the top's coincide within a few ps and the report
inputs' flat reference becomes the one the top's sign-off reads. The cost
falls on paths from the top's registers into the lanes: section 13's worst,
``scan_in``, had 60.4 ps of setup at SS.

A trial at the clock tree judged it before any route: the clock tree step
(``do-cts``, 3 threads each) ran twice from the top of record's placement
(top build 7's ``3_place.odb``) on lane build 6's views, once with the
register mean (268.1 ps) and once with the old middle (215.1 ps) in the
latency file, in scratch build folders. The balance's last report
(placement estimates, SS):

.. code-block:: text

   target 215.1 (as before)                       target 268.1 (register mean)
   Column  Lane pins  Branches        Latest-lanes   Lane pins  Branches        Latest-lanes
   0       469.4      675.0 to 684.7  215.3          469.4      730.6 to 740.3  270.8
   1       459.1      652.1 to 665.9  206.8          457.8      713.7 to 727.5  269.7
   2       516.4      728.7 to 739.5  223.1          472.5      730.2 to 741.0  268.5
   3       467.1      658.6 to 671.3  204.1          465.9      719.8 to 732.5  266.6
   delay buffers 102                                 109

The top's registers move 55 ps later against the lane pins, as intended.
With the old target the balance had put a delay line ahead of column 2's
lanes (pins 516.4 ps against 459 to 469 in the other columns), which
matches the later means of lanes 2 and 6 in section 13 (759.1 ps against
701.9 to 727.4); with the register mean it adds none (457.8 to 472.5 ps).
The step's own repair then read (flow, both corners):

.. code-block:: text

                          target 215.1               target 268.1
   setup after repair     -3.3 ps (1 endpoint)       -6.3 ps (1 endpoint)   report buffer gate's ENA
   hold after repair      -31.6 ps, TNS -336.6 ps    -48.0 ps, TNS -1548.0 ps   u_llr_stage2/out_llr[204]/SI
   hold buffers           23                         120

So the move costs hold on paths that the top's registers capture from the
lanes (the worst is a scan input), which the repair rounds after routing
must mend, and little setup at this stage. No top has been routed with this
change yet: it is first judged whole by the top of a clean ``make signoff``
(``runs/clean_signoff_2.rst``), and the figures above are a cause and a
clock-tree trial, not a closure.

17. The clean run's top and lane
================================

``make flat_timing`` (both modes, 2 threads, 797 s) on the final netlists
and SPEF of the clean run's top after its last step (``runs/clean_signoff_2.rst``,
section 7; signed off at ``0406354``) and the clean run's lane in all
eight places, run with ``make signoff``'s own step command
(``make so_flat_timing``) in the clean run's folder:

.. code-block:: text

   # clk mean arrival at SS: 715.2 ps over 45712 registers, 713.2 ps over the top's 5128
   mode   corner check      worst  failing         tns   no_scan  boundary      east east_fail
   func   SS     setup        2.4        0         0.0       2.4      27.9     106.9         0
   func   SS     hold        14.4        0         0.0      21.2      52.8     101.7         0
   func   FF     hold         5.5        0         0.0       5.5      14.0      60.5         0
   shift  SS     setup      223.6        0         0.0     223.6    9027.9    5758.3         0
   shift  SS     hold        14.4        0         0.0      21.2      52.8     100.7         0
   shift  FF     hold         6.6        0         0.0       6.6      14.0      59.4         0

Flat timing closes in both modes: setup at SS and hold at SS and FF, every
path through a lane pin included (setup +27.9 ps, FF hold +14.0 ps), and the
east outputs (+106.9 ps). The flat reference is 2.0 ps after the top's own
(section 16's fix), so the report inputs read as in the top's sign-off
(+0.8 ps there, +2.4 ps here). The lane's port budgets hold in all eight
places with one constraint set, so no rebudget was needed.

``make flat_timing_eco`` (the same step with the clean run's changed lane
in all eight places and the top relinked on it, 809 s) closes as well:

.. code-block:: text

   # clk mean arrival at SS: 715.4 ps over 45712 registers, 713.2 ps over the top's 5128
   mode   corner check      worst  failing         tns   no_scan  boundary      east east_fail
   func   SS     setup        2.5        0         0.0       2.5      25.7     106.8         0
   func   SS     hold        14.4        0         0.0      21.2      53.5     101.8         0
   func   FF     hold         4.9        0         0.0       5.4      14.6      60.6         0
   shift  SS     setup      223.7        0         0.0     223.7    9025.7    5758.2         0
   shift  SS     hold        14.4        0         0.0      21.2      53.5     100.8         0
   shift  FF     hold         4.9        0         0.0       6.4      14.6      59.6         0
