=========================================
Lane routing 6: split leaves and margins
=========================================

Lane sign-off 4 (``runs/lane_route_5.rst``) left five clock pins over 60 ps
at TT, one setup and one hold endpoint a few ps short, and 8 slew pins.
Lane build 6 repeats lane build 5's first repair round from the same router
output with three changes, and routes it whole. It is a trial: it was not
finished, and lane build 5 stays the lane of record.

1. Causes
=========

The five slow clock pins hang on two leaves of lane build 5 (own reading
with the TT Liberty and the lane's SPEF):

.. code-block:: text

   g_slice[1]...level_offset[5]$_DFF_P_/CLK   66.0  clknet_3_1__leaf_...g_rank_gate[5]...gated_clk  BUFx24
   st_valid$_SDFF_PN0_/CLK                    61.3  clknet_3_7__leaf_clk_regs                        BUFx24

The first leaf drives four registers beside its buffer and three more
16 um away. The second drives eleven accumulator control registers and the
two statistics port registers ``st_valid`` and ``st_pilot``, 60 um from the
buffer. The first round's leaf move put each buffer at the middle of its
registers, which leaves such outliers far away, and the driver is already
the largest buffer.

Lane build 5's first round repaired setup to 0 ps and hold to 8 ps of
margin. Routed whole, its wires then read -11.9 ps of setup and -2.5 ps of
hold, so the margins did not cover what the reroute moves.

2. Changes
==========

The repair round (``flow/lib/eco_repair.tcl``) now:

* splits a leaf whose register clock pins read over 60 ps at the slow corner,
  or that it moved: its registers farther than 8 um from the buffer get a
  second buffer of the same master on the same parent net, placed at their
  middle (``eco_find_split_leaves``, ``eco_split_clock_leaves``);
* repairs setup to 25 ps, hold to 15 ps and slew and capacitance to 15%
  of margin (``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``, ``ECO_SLEW_MARGIN``);
* puts a buffer ahead of each hold endpoint that ``repair_timing`` leaves
  under the margin (``RSZ-0064``), while its setup slack stays above the
  margin (``eco_mend_hold``);
* reads the extracted wires before the constraints, so that
  ``at_mean_arrival`` picks its reference register on extracted clock
  arrivals (``runs/top_route_6.rst``, section 1). Lane build 6 ran before
  this change.

Two first tries aborted. Edits of the netlist by odb, followed by a timing
query in the same session, stopped OpenSTA on an assertion in its edge
table, so the splits are now made after every timing query. And path ends
of ``find_timing_paths`` are freed by the next query, so the hold mend
reads its endpoints out first.

3. Result
=========

.. code-block:: text

   ECO round 1 before setup     6.2 ps  hold    -8.4 ps  slew pins 8  cap pins 0
   Leaf clock buffers moved to their registers: 39
   [INFO RSZ-0038] Inserted 33 buffers in 42 nets.
   [INFO RSZ-0032] Inserted 172 hold buffers.
   Hold mend: 10 buffers ahead of 7 endpoints
   Leaf clock buffers split: 25
   ECO round 2 before setup    -4.5 ps  hold     1.4 ps  slew pins 28  cap pins 0

The whole route took 62 minutes at 6 threads and ended with 0 violations.
The table below compares the first round of both builds on their routed
wires (flow reading, both corners loaded; clock pins read at TT).

==============================  ================  ================
Figure                          Lane build 5      Lane build 6
==============================  ================  ================
Setup at SS                     -11.9 ps          -4.5 ps
Hold                            -2.5 ps           +1.4 ps
Clock pins over 60 ps (TT)      5, 66.0 ps        0, 35.6 ps worst
Slew pins over 320 ps (SS)      8                 28, 435.0 ps
==============================  ================  ================

The split closes the clock-pin slew: no register or macro clock pin of the
lane reads over 35.6 ps at TT (own reading on the routed first round with
its extraction). Hold stays positive through the reroute. Setup moved by
10.7 ps again and the slew misses grew. They lie on the outputs of long-wire
buffers (``wire11076`` and its neighbours) and on six clock gates' enables.
The slew margin did not change the repair (33 buffers in both builds), so
it is not the cause. A likely cause, not checked, is that a round judges
the nets it creates with no parasitics, because they have no entry in the
SPEF that it reads.

4. Second round
===============

The second round (4 slew buffers, 15 resized cells, 6 threshold swaps and
147 hold buffers) was stopped in its route in the previous session and run
again from the same database, routed whole (0 violations):

.. code-block:: text

   ECO round 2 before setup    -4.5 ps  hold     1.4 ps  slew pins 28  cap pins 0
   ECO round 3 before setup   -14.9 ps  hold    11.7 ps  slew pins 3  cap pins 0

Hold and slew now hold through the reroute, but setup fell by 40 ps on
slice 1's ``largest[*]`` registers, whose inputs come from rank 7 of the
same slice:

.. code-block:: text

   launch  ...g_rank_gate[7].u_gate.u_icg/GCLK   218.6   product_negative/CLK  309.9
   capture ...g_rank_gate[8].u_gate.u_icg/GCLK  1143.7   largest[17]/CLK      1216.9
   slack (VIOLATED)  -14.9

Rank 8's gate clocks its 160 registers 93 ps ahead of rank 7's at SS
(rank 7's branch carries one more tree buffer and a split buffer), and the
path passes two long nets (``product_negative`` to 87 loads, 131 ps on one
NAND2 input), which each whole reroute lays differently. The registers of
rank 8 keep 82 ps of hold and at least 84.7 ps of setup on their outputs,
so their clock can move later. Two BUFx2 ahead of the gate's clock pin
(``ECO_GATE_DELAY``, ``eco_delay_clock_pins``) move them 46 ps later: in a
session on the same wires ``largest[17]`` reads +31.4 ps and the worst
setup of the lane +26.8 ps.

5. Third round
==============

The third round takes the gate delay, the placement estimate for the nets
it creates and the hold mend on the last pin with setup room
(``runs/top_route_8.rst``, section 3). It changed 27 cells (the two delay
buffers, two resized cells and 23 hold buffers; the mend found no endpoint
left) and was routed whole in 64 minutes at 6 threads (0 violations):

.. code-block:: text

   ECO round 3 before setup   -14.9 ps  hold    11.7 ps  slew pins 3  cap pins 0
   Clock delay buffers added: 2
   [INFO RSZ-0032] Inserted 23 hold buffers.
   ECO round 4 before setup    24.7 ps  hold    13.1 ps  slew pins 0  cap pins 0

For the first time a round's figures held through the whole reroute: the
worst setup read +26.8 ps in the session before the round and +24.7 ps on
the new wires. The table below follows the three rounds on their routed
wires (flow reading, both corners loaded).

==========================  ==========  ==========  ==========
Figure                      Round 1     Round 2     Round 3
==========================  ==========  ==========  ==========
Setup at SS                 -4.5 ps     -14.9 ps    +24.7 ps
Hold                        +1.4 ps     +11.7 ps    +13.1 ps
Slew pins over 320 ps       28          3           0
Capacitance pins            0           0           0
==========================  ==========  ==========  ==========

The database went on through fill, the final step, the GDS and the three
timing views as lane build 6.

6. Sign-off 5
=============

``signoff run -j 4 signoff/sdm_lane.toml`` on lane build 6 (flow and
sign-off files of commit ``4b12f3d``, 6 threads for the flow) failed only
because the pending list still held the rows of lane sign-off 4: nothing
failed under them. With the rows removed, ``signoff run -j 4
signoff/sdm_lane.toml --record`` (commit ``62400e7``, 20 minutes) signed the lane
off and wrote its figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... power_mw=70.267 period_ns=1 setup_slack_ns=0.024281 hold_slack_ns=0.013096 timed_endpoints=21510
   SIGNOFF PASS sdm_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table below compares it with sign-off 4 on lane build 5.

=============================  ======================  ======================
Figure                         Sign-off 4 (build 5)    Sign-off 5 (build 6)
=============================  ======================  ======================
Setup at SS                    -3.3 ps                 +24.3 ps
Output setup at SS             -1.4 ps (st_valid)      +54.4 ps
Hold at FF                     -2.5 ps                 +13.1 ps
Hold at SS, TT                 +26.4 ps, +11.1 ps      +35.4 ps, +21.9 ps
Clock-pin slew at TT           66.0 ps, 5 pins over    35.0 ps, none over
Port-register skew             36.9 ps                 29.2 ps
Signal slew at SS              8 pins, 333.4 ps        none, 302.1 ps worst
Static drop VDD, VSS           0.414%                  0.407%, 0.414%
Power (TT, workload)           69.97 mW                70.27 mW
Routing, DRC, LVS              pass                    pass
Coverage, mutants              pass                    pass (100%/98.8%, 28 of 30)
=============================  ======================  ======================
