=====================================================
Lane placement 6: accumulator fences and spare gates
=====================================================

The lane's second and third sign-off runs failed the clock-pin slew (238.3
ps at TT on 115 pins, against 60 ps), the signal slew (18 pins over 320 ps
at SS, worst 478 ps) and, by 1 to 4 ps, the port-register skew. All of it
lay in the slice 2 accumulator, whose logic the placer had spread over
about 35 um on the side away from its macro's pins. The floorplan check
counted the same fault in slices 1 and 2:

.. code-block:: text

   FAIL  lane.macro_orientation  6 of 8 face their logic

The lane was built again from synthesis with the changes below, with 6
threads. Synthesis ran in this build, since the lane's SDC had changed; its
netlist equals the previous one apart from source paths.

1. Fences
=========

``flow/lane/fence.tcl`` finds each accumulator by its 128x64 macro, takes
the registers and clock gates under the macro's parent hierarchy, and adds
every cell that lies both in their fan-out and in their fan-in (the bypass
multiplexers, the adders and the reset and enable gates), about 930 cells
and 125 um2 each. Each fence lies beside the macro's hold band (the soft
blockage on its pin edge), runs from the macro's foot to the core's edge,
and is wide enough for 45% fill, 8.3 to 8.4 um. The fences are exclusive,
and from the clock tree on any new cell that repair puts inside one joins
it before legalising.

The global placer cannot take the fences. In every region it counted
939 um2 of fixed area, about the area of all eight soft hold bands
(927 um2), in a 280 um2 fence, and diverged:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density -0.1900.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

The fences are therefore made after global placement, in the hook that
stitches the scan chains. Each accumulator's cells are mapped into its
fence in their placed order, and the legaliser moves the other cells out.
Before the mapping the four accumulators were spread over 74.3, 65.3, 46.3
and 58.3 um in x.

2. Spare gates
==============

``flow/lane/spares.tcl`` puts 34 SLVT gates in each fence after global
placement, 136 in the lane: 24 ``OR2x2``, 2 ``BUFx4``, 4 ``AND2x2`` and 4
``INVx2``, spread in two columns over the fence's height. Each gate's
inputs hang on a ``TIELOx1`` of its own, and gates, ties and tie nets are
do-not-touch. The ties join the supplies before they are marked, because
the global connection skips a do-not-touch cell (``ODB-0383``), which the
first placement run met as 544 unconnected supply pins.

3. Clock tree settings
======================

The tree was built twice on the fenced placement in scratch folders, once
with ``CTS_CLUSTER_DIAMETER`` 12 and ``CTS_CLUSTER_SIZE`` 16 and once with
the tool's defaults, as before commit 7d31151. The two databases were
identical (same checksum), so the settings change nothing in this tree and
the rise from 145 to 238 ps at sign-off did not come from them. They were
then taken out of the lane's settings.

4. Port budgets
===============

The lane's SDC was rebudgeted from flat timing of both levels, as the plan
derives in its section on lane budgets. The symbol inputs take a minimum
delay of -30 ps, the LLR outputs -35 ps, ``scan_out`` -10 ps and
``scan_in`` -5 ps, in both modes, and the statistics outputs an output
delay of 750 ps. The repair stage's hold repair on the router's wires began
and ended on those inputs, 1.6 ps short of its 8 ps margin:

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% |  -8.442 | -16.908 | accumulator_flip$_SDFF_PN0_/D
       final |       0 |      33 |            0 |    +0.0% |   6.446 |   0.000 | symbol[2]$_DFF_P_/D

5. Result
=========

The floorplan check passes on the fenced placement:

.. code-block:: text

   PASS  lane.macro_orientation       8 of 8 face their logic            (every macro)

On the global routes the hold repair took 49 s and 22 buffers, where the
previous lane's took 30 minutes and about 1,700 because its slice 2
registers arrived 227 ps apart. Detailed routing ended with 0 violations
in 81 minutes. For about a dozen passes 29 markers stayed at the west edge
of the dimension 1 fence (x 51 to 54 um), where the macro's pins meet the
fence's registers, until the router's stubborn-tile passes cleared them.

Clock-pin slew, signal slew and the clock arrivals were read in a session
of their own on the router's wires with the flow's extraction, before the
repair stage, on this lane and on the previous one at the same point
(``5_2_route_unrepaired``). Every pin on a clock net was read, and every
register's arrival against the mean. The previous lane read close to its
sign-off there (243.8 ps on 127 pins, against 238.3 ps on 115 pins after
its repair). The routed timing rows come from the flow's own check on the
same databases, one corner a session, with the new SDC for both lanes. That
check read the previous lane's setup about 47 ps above its sign-off,
because it was the version before commit 6504328, which timed routed stages
without their extracted wires, so the routed timing rows are optimistic. The
table below compares the two lanes in ps, at SS in the functional mode
unless a corner is named.

=================================  =====================  =====================
Figure                             Previous lane          Fenced lane
=================================  =====================  =====================
Accumulator macros facing logic    6 of 8                 8 of 8
Clock-pin slew, TT, routed         243.8, 127 pins        113.1, 27 pins
Clock-pin slew, SS, routed         246.4, 132 pins        113.9, 34 pins
Registers over 50 from the mean    37 (TT), 45 (SS),      0, worst -38.6 (TT),
                                   worst +68.4            -47.6 (SS)
Signal slew pins, routed           24, worst 482.3        8, worst 332.5
Setup, clock tree                  +76.3                  +27.8
Hold, clock tree, SS / FF          +32.1 / +12.9          +31.2 / +14.4
Setup, global route                -12.5 (check failed)   +6.5
Setup / hold, routed               +71.9 / -8.1           +78.4 / +7.3
Hold at FF, routed                 -26.5                  -26.1
Accumulator loop, clock tree       +194.9                 +169.4
Accumulator loop, global route     +101.8                 +154.3
Accumulator loop, routed           +218.1                 +216.8
Hold buffers, clock tree           2,561                  2,707
Cells, global route                39,469                 38,638
Utilisation, global route          55.8%                  55.2%
=================================  =====================  =====================

The fences cured the accumulators' clock leaves and arrivals, and slice 2
no longer appears among the slew misses. The clock-pin slew still misses
60 ps on 27 pins at TT, now on the metric registers of slices 0 and 1
(worst ``g_slice[1].u_slice.u_metric.level_offset[48]``). They hang on five
clock nets whose sinks span 23 to 40 um (the slice 1 metric rank gates 5 and
6, and one leaf of ``clk_regs``) and on one 125 um delay net at the root:

.. code-block:: text

   LEAF clknet_3_0__leaf_g_slice\[1\].u_slice.u_metric.g_rank_gate\[5\].u_gate.gated_clk
        worst 113.1 over 8 of 9 sinks, driver BUFx24_ASAP7_75t_L, span 32.0 um
   LEAF clknet_3_2__leaf_clk_regs  worst 89.2 over 11 of 12 sinks, span 39.7 um

The cluster settings changed nothing in the tree (section 3), so these
nets need another fix, such as splitting each into leaves of its own,
which was not tried. Setup lost margin in two places:
the statistics outputs, which the 750 ps budget leaves 27.4 ps at the
global route, and the slice 1 multiplier (``table_word`` to
``low_product``, +6.5 ps there). Every accumulator loop keeps more than the
80 ps reserve at every stage that was checked.

Hold at FF on the routed wires misses on the symbol inputs (``in_valid`` to
``accumulator_flip``, -26.1 ps), which the new minimum delay of -30 ps asks
the repair stage to mend. That stage reads both corners in one session and
took its own worst hold from -8.4 to +6.4 ps there (section 4), and read
+7.0 ps after its reroute (section 6). Hold at FF alone was not read.

The early sign-off run on the placed lane accepts the new SDC against the
port entries of the sign-off configuration:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 39 s
   PASS  sdc          20 of 20 items passed, 39 s

6. Repair stage
===============

The repair stage was then run to its end on the same database from the
project's checkout, with 8 threads (15:09 to 16:17). Its repair met setup
and hold in its own view, and the full reroute on the updated guides ended
with 0 violations after about a dozen passes. Read again on the new wires,
setup at SS fell to -12.0 ps and 24 pins were over the slew limit, most of
them scan enable pins of the slice 2 metric registers, as on the top
(record Top routing 4, section 3):

.. code-block:: text

   worst slack max 6.2          (before the repair, both corners)
   worst slack min -8.4
   final |  0 |  33 |  0 | +0.0% |  6.446 |  0.000 | symbol[2]$_DFF_P_/D
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max -12.0        (after the reroute)
   worst slack min 7.0

A full reroute after the repair changes the wires that the repair judged,
at both levels. A second repair round on the new wires, or a reroute of the
changed nets alone, is the next step for the repair stage.

7. Not done
===========

Fill, the final database, GDS, views and the whole sign-off run of this
lane were not made in time to be recorded. There is no sign-off figure for this lane (drop, DRC, LVS, power,
port skew, timing after repair). The clock slew and arrivals above are the
project's own reading on unrepaired wires, not sign-off's. Flat timing of
both levels was not run again with the new lane or budgets. The remaining
clock-pin slew in slices 0 and 1 is open.
