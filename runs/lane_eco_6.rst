=====================================================
Lane ECO 13: threshold-voltage swaps, every wire kept
=====================================================

Lane ECO 11 (``runs/lane_eco_5.rst``, section 5) passed every check of
its sign-off but setup: -17.5 ps at SS on six frozen metric paths
(``table_word[3]`` to ``u_metric.weight_multiple[75]``, -56.9 ps in all),
which its second whole route laid longer (its repair had predicted
+15.4 ps on the first route's wires). A route of the swapped cells' nets
alone (lane ECO 12, same section 7) stopped on scan enable pins without
access points and did not converge. This record covers the round that
closed it, made with no route at all, in the build folder
``build/sdm_lane_eco`` (lane ECO 11 kept as ``build/sdm_lane_eco11``).

1. Why a swap can keep the wires
================================

The kit's threshold-voltage variants of a cell have the same size, pins
and obstructions; they differ in the implant layer of one obstruction.
Read from the kit's LEF, ``NOR2x1_ASAP7_75t_R`` against
``NOR2x1_ASAP7_75t_SL`` (``diff`` of the two macros):

.. code-block:: text

   1c1   < MACRO NOR2x1_ASAP7_75t_R          > MACRO NOR2x1_ASAP7_75t_SL
   4c4   <   FOREIGN NOR2x1_ASAP7_75t_R 0 0  >   FOREIGN NOR2x1_ASAP7_75t_SL 0 0
   61c61 <     LAYER RVTN ;                  >     LAYER SLVTN ;
   63c63 <     LAYER RVTP ;                  >     LAYER SLVTP ;

``SDFHx2`` and ``INVx2`` read the same. So the routed wires stay legal
across a swap, and the extraction of every net is that of the route
(only the pin capacitances change).

2. Two tries in one session, then two sessions
==============================================

``flow/lane_eco/fix_repair.tcl`` with ``ECO_FIX_SWAP_ONLY=1`` on lane ECO
11's routed database (its own extraction, the port cones and clock nets
held as in section 5 of the lane ECO 5 record, 20 ps margin):

- without an incremental global route, OpenROAD stopped with signal 11 in
  ``grt::GlobalRouter::addDirtyNet`` under ``odb::dbInst::swapMaster``
  (the router's database callback has no data);
- with ``global_route -start_incremental`` and no end, the round found
  five swaps, but the session's own wire count fell from 39,055 to 39,043
  nets with wires, and the new check stopped it (``FLW-0518``).

The round is now split (commit ``a424ac0``): ``fix_repair.tcl`` only finds
the swaps and lists them (``6_swap.nets.swaps``: instance, old master, new
master), and ``flow/lane_eco/fix_swap.tcl`` makes them in a session of
its own with no router loaded (``odb::dbInst::swapMaster``). It refuses a
line it cannot parse, an instance that is missing or not of the listed
master, a pair of masters whose size, pin shapes or routing and cut
obstructions differ, and a cell that moves; and it fails if any net
loses its wires. On lane ECO 11's database with bad lists it failed as
it should:

.. code-block:: text

   _35135_ INVx2_ASAP7_75t_R INVx3_ASAP7_75t_R
   [ERROR FLW-0524] _35135_: INVx2_ASAP7_75t_R and INVx3_ASAP7_75t_R differ in footprint
   _35135_ NOR2x1_ASAP7_75t_R INVx2_ASAP7_75t_SL
   [ERROR FLW-0522] _35135_ is INVx2_ASAP7_75t_R, the list says NOR2x1_ASAP7_75t_R

3. Lane ECO 13
==============

Recipes of ``make lane_eco``'s last steps by hand, eight threads
(00:08 to 00:16). The search for swaps (``6_swap_repair.log``):

.. code-block:: text

   ECO round 1 before setup   -17.5 ps  hold    13.1 ps  slew pins 0  cap pins 0
   [INFO RSZ-0051] Resized 5 instances: 0 up, 0 up match, 0 down, 5 VT
   ECO round 1 after  setup    22.9 ps  hold    13.1 ps  slew pins 0  cap pins 0

The swaps made (``6_swap.log``):

.. code-block:: text

   Swapped _35135_: INVx2_ASAP7_75t_R -> INVx2_ASAP7_75t_SL at 46170 80730 MX
   Swapped _38345_: NOR2x1_ASAP7_75t_R -> NOR2x1_ASAP7_75t_SL at 49464 92070 MX
   Swapped _38351_: NOR2x1_ASAP7_75t_R -> NOR2x1_ASAP7_75t_SL at 49518 90450 MX
   Swapped g_slice\[1\].u_slice.sample_rank3\[6\]$_DFF_P_: SDFHx2_ASAP7_75t_R -> SDFHx2_ASAP7_75t_SL at 25596 88830 MX
   Swapped wire10540: BUFx16f_ASAP7_75t_R -> BUFx16f_ASAP7_75t_SL at 58806 69120 R0
   Swaps made: 5; nets with wires: 39055 before and after

The round's worst endpoints were slice 1's metric registers
(``weight_multiple[75]``, then ``high_product[14]`` and ``low_product``)
and last the accumulator cone, whose +22.9 ps it could not raise; the
cells of the port cones and the clock nets were held, and ``wire10540`` is
a repeater of the stock slew repair, not a clock tree cell (the frozen
clock tree check below finds no change).
Then the stock final step (database, netlist, SPEF), the GDS, the loop
report and the three views, each corner in a session of its own. The
abstract LEF is byte-identical to lane ECO 11's, as it should be with the
same wires. The picture of the lane (``doc/images/sdm_lane_eco_routed.png``,
drawn again from lane ECO 13) is byte-identical to lane ECO 11's as
well: the picture draws no implant layer.

Loop report (SS, extracted), the same as lane ECO 11's:

.. code-block:: text

   g_slice[0].u_slice.u_accumulator  loop  212.2 ps   cone  25.7 ps
   g_slice[1].u_slice.u_accumulator  loop  173.6 ps   cone  22.9 ps
   g_slice[2].u_slice.u_accumulator  loop  200.5 ps   cone  40.0 ps
   g_slice[3].u_slice.u_accumulator  loop  222.9 ps   cone  52.7 ps
   Loops under the 80 ps reserve: 0 of 4

SLVT share of the final database: 5,334 of 39,088 standard cells, 13.6%
(taps and fill apart; lane build 6: 5,243 of 39,054, 13.4%).

4. Sign-off
===========

``signoff run -j 8 signoff/sdm_lane_eco.toml --record`` at commit
``a424ac0`` (00:17 to 00:28):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      5 of 5 items passed
   PASS  electrical, clocks, ir, power, bench, coverage, gatesim, mutants, ...
   SIGNOFF PASS sdm_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures from its report:

.. code-block:: text

   setup/func/SS   +22.9 ps  written_hit -> sum_entry[27] (slice 1's accumulator cone)
   setup/func/TT  +161.1 ps   setup/func/FF  +233.4 ps
   hold/func/SS    +34.6 ps   hold/func/TT    +22.4 ps   hold/func/FF  +13.1 ps
   output_setup/func/SS +54.7 ps   output_hold/func/FF +28.3 ps
   clocks  slew/func/TT 46.5 ps (at most 60), 0 of 5065 pins over
           port_skew/func/SS 27.5 ps (at most 50), 0 of 208 port registers over
   electrical  slew/func/SS worst 296.8 ps (at most 320), 0 pins over
   ir  0.407% VDD, 0.414% VSS (at most 0.5%)
   frozen  ports, pins, pin order, outline, clock tree: 0 changes
   equiv  111 of 111 outputs, 5065 of 5065 registers proved equal to the patched netlist
   power  70.35 mW (TT, workload seed 1)

The figures went into ``runs/signoff.csv`` (commit ``10e50a8``). Lane ECO
13 is the changed lane of record.

5. The make chain
=================

``make lane_eco`` now runs, after the route of every net
(``6_fix.odb``), the loop report of the routed change (which writes its
extraction, ``6_fix_slow.spef``), the search for swaps on it
(``LANE_ECO_SWAP_SETUP_MARGIN``, 20 ps, the margin used here) and
``fix_swap.tcl``, whose output is ``6_1_fill.odb`` for the stock final
step. Lane ECO 13 ran those recipes by hand on lane ECO 11's database, with
lane ECO 11's final extraction (the same wires as its ``6_1_fill.odb``) in
place of ``6_fix_slow.spef``; the chain as committed has not been run end
to end from the frozen lane.

6. The cell list
================

``make lane_eco_cells`` (``flow/lane_eco/cell_list.py``) writes
``runs/lane_eco_cells.txt``: the stage's own list (59 spares used and their
59 ties removed, 550 cells added and 466 removed for the change, 4 added
and 44 resized by the change's timing repair), the 18 cells of the repair
on the routed extraction (masters read from the final netlist) and the 5
swaps, 1,205 lines in all. It stops on a swap whose master in the netlist
is not the listed one (tried with ``_35135_`` listed as ``INVx3``).

7. The top on lane ECO 13
=========================

The top's final database put on lane ECO 13's LEF with its GDS merged (the
recipes of ``make top_eco`` by hand), and its hand-off views (``make
top_handoff top_handoff_copy`` with the ECO top's build folder, copied
into ``handoff/sdm_top_eco``: the slow and typical Liberty views changed
against those of lane ECO 11, the rest not). ``signoff run -j 8
signoff/sdm_top_eco.toml --record`` at commit ``10e50a8``, started after
the lane's run had ended (00:29 to 01:06):

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed
   PASS  slack        30 of 30 items passed
   PASS  frozen       25 of 25 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS sdm_top_eco: 31 passed; not applicable: antenna, faults, record

Figures from its report:

.. code-block:: text

   setup/func/SS   +9.9 ps  rpt_valid -> u_report_buffer/input_report[13]
   hold/func/FF    +6.6 ps  rpt_corrected[9] -> u_report_buffer/input_report[25]
   clocks  slew/func/TT 44.0 ps, port_skew/func/FF/clk 43.9 ps (at most 50)
   electrical  slew/func/SS worst 309.9 ps (at most 320), 0 pins over
   ir  1.786% VDD, 1.563% VSS (at most 2.5%)
   power  580.6 mW (TT, workload seed 1)
   frozen  netlist, ports, placement, clock tree, base layers, pins, pin order,
           outline, M1-M9 and V1-V8: 0 changes
   levels  build/signoff/sdm_lane_eco/report.json says PASS
   goals  die area 140,650 um2 (at most 142,100), aspect ratio 2.97

The figures went into ``runs/signoff.csv`` (commit ``5e5b234``).

Own checks on the final databases of both ECO levels:

- ``make ir_split`` on the two ECO reports: lane 0.414%, top 1.786%,
  together 2.200% (at most 3%): ``IR_SPLIT PASS``.
- ``make scan_flush_top`` with the ECO top's netlist and chain list and
  lane ECO 13's netlist (with lane build 6's chain list: the changed lane
  has the same 5,065 registers, which the equivalence check matched one
  to one): five chains, 0 wrong bits
  (11,417, 11,411, 11,411, 11,409 and 165 flops).
- SLVT share: top 6,126 of 37,769 standard cells (16.2%), lane ECO 13
  13.6% (section 3).
- Flat timing: ``runs/flat_timing_1.rst``, section 15.

8. Release runs
===============

Each in an output folder of its own (``--out``), so that the recorded
runs' reports stay in ``build/signoff``:

.. code-block:: text

   signoff run -j 4 --release --out ... signoff/sdm_lane_eco.toml   commit 10e50a8, 00:29 to 00:51
   SIGNOFF PASS sdm_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run -j 6 --release --out ... signoff/sdm_top.toml        commit 45a34e6, 00:53 to 01:42
   SIGNOFF PASS sdm_top: 31 passed; not applicable: frozen, antenna, faults
   signoff run -j 8 --release --out ... signoff/sdm_top_eco.toml    commit 5e5b234, 01:12 to 01:50
   SIGNOFF PASS sdm_top_eco: 32 passed; not applicable: antenna, faults

The lane's own ``--release`` run before the change passed at commit
``c47071f`` (29 passed). The record check passes in each: the figures lie
within 2% of ``runs/signoff.csv``.

At the release commit ``2558286`` (tagged ``release-1.0``), again each in
an output folder of its own, beside CI on a clean clone of that commit:

.. code-block:: text

   signoff run -j 4 --release --out ... signoff/sdm_lane_eco.toml   01:54 to 02:15
   SIGNOFF PASS sdm_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run -j 6 --release --out ... signoff/sdm_top_eco.toml    01:55 to 02:42
   SIGNOFF PASS sdm_top_eco: 32 passed; not applicable: antenna, faults

CI (``.ci/run`` on a clean clone of ``2558286`` with an empty HOME): 11
passed, 0 failed, 46 minutes.
