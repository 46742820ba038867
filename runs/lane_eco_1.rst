==========================================
Lane ECO 1: late change on the routed lane
==========================================

The late change (``eco/late_change.patch``) stops pilot-flagged updates from
adding to the statistics and makes the 20-bit squared-error field of each
accumulator saturate at 2^20 - 1. It changes only the next-state function
of the four accumulators' sum registers (``sum_entry``), inside the
one-cycle add-and-forward loop. The change was taken as an ECO on the final
database of the fenced lane (the lane built with accumulator fences and
spare gates, record Lane placement 6, through its repair stage), with
``make lane_eco`` and 4 threads for every tool.

1. Patched netlist
==================

The patch was applied to a copy of ``rtl/`` and the lane was synthesised
from the copy with the lane's own synthesis and checks (``make
lane_eco_synth``), in 1.5 minutes.

``flow/lane_eco/patch.py`` then reads the frozen lane's synthesised netlist
and the patched one with the kit's Liberty functions and simulates both on
the same 49,152 random vectors. Register outputs, ports and macro outputs
take the same values in both, by name. A third of the vectors are uniform,
a third mostly ones and a third mostly zeros, so that the 11-bit all-ones
term of the saturation is exercised. Every sink (register and macro input,
output port) is compared:

.. code-block:: text

   Changed sinks: 144 of 11467
   Patch: 144 sinks, 609 new gates

The 144 sinks are exactly the 36 ``D`` pins of the ``sum_entry`` registers
in each of the four accumulators. The patch takes the fan-in cone of each
from the patched netlist and stops at every net whose value equals a net of
the frozen netlist (register outputs, the ``operand`` select, the loop
registers), which the database still has by the driver's name. Because the
pilot gate sits ahead of the low adder, nothing of the frozen adders or the
count incrementer survives, and each accumulator gets about 152 new gates.

2. Change on the routed lane
============================

``flow/lane_eco/eco.tcl`` loads the lane's ``6_final.odb``, removes the
fill, starts incremental global routing and applies the patch. Each new
gate belongs to the fence of its register. It takes the nearest unused
spare gate of the same function in that fence (a spare is unused while its
inputs hang on its tie cell), and otherwise a new cell of the patched
netlist's master is placed inside the fence at the middle of its drivers and
its register. The ``D`` pins are then moved to the new cones, and every
gate of the old cones that drives nothing is removed, back through its
inputs. Every other cell is locked during legalisation.

Each fence holds 34 free spares. The table below counts, from the patch
file, each accumulator's new gates of the spare kinds and how many of them
the spares take, since the stage takes a spare for every such gate while
its fence has one left. The other gates of the patch (OA21, XNOR2, AND3,
NAND2 and the like) have no spare of their function.

===========  =========  ===  ====  ===  ===  ===========  ==========
Accumulator  New gates  OR2  AND2  INV  BUF  Spares used  New cells
===========  =========  ===  ====  ===  ===  ===========  ==========
0            152        6    18    9    4    16           136
1            150        8    24    5    3    18           132
2            155        5    24    9    4    15           140
3            152        0    21    12   2    10           142
Lane         609        19   87    35   13   59           550
===========  =========  ===  ====  ===  ===  ===========  ==========

The change is therefore not metal-only: 550 new cells are placed in the
four fences, the 59 ties of the used spares and the gates of the old cones
are removed, and no other cell moves (every other cell is locked while the
new cells are legalised, max displacement 5.2 um, 853.5 um in total). The
stage writes the full list, with each cell's reason, to
``6_eco_cells.txt`` in the stage's reports; it is written once routing
ends, and this run had not written it (section 3). The spares cover the
plan's saturation stage only in part, because the patched netlist does not
build the saturation as 20 OR2 behind one buffer.

3. Routing
==========

The first runs of the stage met three faults of the tools, each mended in
the script:

* ``global_route -end_incremental`` crashed (signal 11 in
  ``GlobalRouter::updateDirtyRoutes``) when the dead nets and the spares'
  tie nets had been destroyed while it tracked them. Those nets and ties
  are now destroyed after it.
* Every net of ``6_final.odb`` still carries the guides of the lane's own
  routing, and the detailed router took all of them as unrouted: track
  assignment counted 161,283 vertical wires, the router grew to 11.1 GB at
  20% of its first pass, and the run was killed. The stage now clears the
  guides of every net that keeps its wires, and track assignment then
  counted 12,464 vertical wires (1,953 nets to route, 762 of them nets
  whose pins changed).
* In both cases the router reported a pin without an access point, on a
  register at the lane's south edge, far from every fence and on a net
  that the change did not touch:

  .. code-block:: text

     [ERROR DRT-1231] Pin write_data\[1\]$_DFF_P_/SE does not have access point

  The stage then removes that net's wires, gives its guides back and runs
  the router again, up to three times.

The incremental global route took about 10 minutes and each first pass of
the router about 7 minutes before the error. The second router run of the
last attempt (commit 2eb0777) was still running more than an hour later, when
this record was written, so the router's result, its violation count,
the fill and the stage's database are not yet known.

4. Loop timing
==============

The table below gives each accumulator's worst slow-corner setup slack from
its sum register back to itself, in the functional SDC of the flow with
propagated clocks, on wires extracted from the database by
``flow/lane_eco/timing.tcl`` (make ``lane_eco_loops``). The plan keeps an
80 ps reserve on this loop.

=================================  ==========  =========
Accumulator                        Before      After
=================================  ==========  =========
g_slice[0].u_slice.u_accumulator   +321.6 ps   not run
g_slice[1].u_slice.u_accumulator   +322.6 ps   not run
g_slice[2].u_slice.u_accumulator   +356.4 ps   not run
g_slice[3].u_slice.u_accumulator   +320.4 ps   not run
=================================  ==========  =========

Before the change every loop keeps 240 ps more than the reserve. The worst
setup slack of the whole lane in the same session is -12.0 ps, the
repair-stage figure of record Lane placement 6, and lies outside the
loops. Each worst loop path ends on a high bit of the squared-error field
(``sum_entry[34]`` or ``[35]``).

5. Sign-off checks
==================

``signoff/sdm_lane_eco.toml`` now names the stage's patched netlist, ECO
database and GDS under ``[files]``, and holds the ports, pin shapes, pin
order, outline and clock tree of the frozen lane's database under
``[frozen]``. Placement and the base layers are not held, because the
change adds cells and removes the old cones. ``signoff validate`` reads it
without a fault. No sign-off check was run on the change, because the
stage's database does not exist yet.

6. Not run
==========

Not run in this record: the end of detailed routing, fill, the final
report step (database, DEF, netlist, SPEF), the GDS, the timing views,
the loop timing after the change, and every sign-off check (``equiv``,
``frozen``, layout, timing, DRC and LVS). The patch's choice of changed
registers rests on random simulation, and only ``equiv`` proves the
result. Hold on the new cones, whose shortest paths start at the loop
registers, has not been judged.
