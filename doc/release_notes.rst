=========================
Okanagan-SDM release 1.0
=========================

Release 1.0 is commit ``2558286`` of this repository, tagged ``release-1.0``. What ships is
``sdm_top_eco``: top build 11's layout, unchanged on every layer, with lane
ECO 13 (lane build 6 with the late change) in its eight places.

What is signed off
==================

=================  ================================  ==========  =======================================
Level              Run                               Commit      Verdict
=================  ================================  ==========  =======================================
``sdm_lane_eco``   ``signoff run --release``         ``10e50a8`` ``SIGNOFF PASS``, 30 passed
``sdm_top_eco``    ``signoff run --release``         ``5e5b234`` ``SIGNOFF PASS``, 32 passed
``sdm_lane_eco``   ``signoff run --record``          ``a424ac0`` ``SIGNOFF PASS``, 29 passed
``sdm_top_eco``    ``signoff run --record``          ``10e50a8`` ``SIGNOFF PASS``, 31 passed
``sdm_lane``       ``signoff run --release``         ``c47071f`` ``SIGNOFF PASS``, 29 passed
``sdm_top``        ``signoff run --release``         ``45a34e6`` ``SIGNOFF PASS``, 31 passed
``sdm_lane``       ``signoff run --record``          ``62400e7`` ``SIGNOFF PASS`` (lane sign-off 5)
``sdm_top``        ``signoff run --record``          ``27a592c`` ``SIGNOFF PASS`` (top sign-off 8)
=================  ================================  ==========  =======================================

At the release commit itself both ECO levels passed their ``--release``
runs again (``sdm_lane_eco`` 30 passed, ``sdm_top_eco`` 32 passed), and CI
on a clean clone of it passed (11 of 11). Each ``--release`` run wrote to
an output folder of its own; the
``--record`` runs' figures stand in ``runs/signoff.csv`` as it is at the
release's tag (on main the ECO levels' rows now hold the clean run's
figures, and ``runs/lane_eco_cells.txt`` lists the clean run's changed
lane). The commits
between ``10e50a8`` and the release commit change records, the run table,
the README, these notes, the integration notes, the ECO cell list and its
generator, and nothing that a sign-off run reads as design input. ``sdm_top``
was signed off before the change and is not what ships; its ``--release``
run shows that the frozen levels still pass.

Which RTL matches the layout
============================

The lane's layout matches the RTL frozen at commit ``270711f`` with the
patch ``eco/late_change.patch`` applied (``make eco_src`` writes the
patched copy; the change is revision B of the interface specification:
pilot-flagged symbols no longer update the statistics, and the
squared-error field saturates at 2^20 - 1). The ECO sign-off proves the
lane's final netlist equal to the patched RTL's synthesised netlist
(111 of 111 outputs, 5,065 of 5,065 registers, with ``scan_en`` and
``test_mode`` at 0). The top's own RTL is unchanged. The frozen RTL
without the patch matches ``sdm_lane`` and ``sdm_top``.

Figures
=======

From the ``--record`` runs of the ECO levels (``runs/lane_eco_6.rst``):

=========================  =====================================================
Item                       Figure
=========================  =====================================================
Lane timing                setup +22.9 ps (SS), hold +13.1 ps (FF), 1.0 GHz
Top timing                 setup +9.9 ps (SS), hold +6.6 ps (FF), on the report
                           inputs
Accumulator loops          173.6 ps worst at SS (80 ps reserve)
Power                      lane 70.35 mW, block 580.6 mW (TT, workload)
Static IR drop             lane 0.414%, top 1.786%, 2.200% together
Clock-pin slew (TT)        lane 46.5 ps, top 44.0 ps (at most 60)
Port-register skew         lane 27.5 ps, top 43.9 ps (at most 50)
Die                        646 x 218 um (140,650 um2), aspect ratio 2.97
Frozen                     lane: outline, pins, pin order, clock tree;
                           top: netlist, placement, clock tree, pins, outline,
                           M1-M9, V1-V8
Throughput, latency        96 LLRs per cycle, 18 cycles in every lane
=========================  =====================================================

What ships
==========

The small views are committed in ``handoff/sdm_top_eco`` at the release's
tag (later commits hold a later build's views there): LEF, Liberty at
SS, TT and FF, a stand-alone SDC per mode, and the pin, clock and scan
tables; the sign-off's ``rebuilt`` check compares them with views just
built. ``make top_eco_handoff`` writes them and the large views (final
netlist, SPEF per corner, GDS) from the ECO top's database. The
integration notes (``doc/integration.rst``) give pins, port budgets,
clocks, power feed and IR assumptions, reset and credit sequence and the
scan description.

Found after the release
=======================

Three faults of the register ring logic were found in the top's RTL after
the release, and release 1.0's layout carries all three (design review,
section 3):

- L1. A ring header followed by an idle cycle leaves the ring node changed,
  with ``DONE`` set for this node or ``HOP`` lowered for a later one,
  although no access was made. Headers with ``DONE`` or ``REFUSED`` set
  pass unchanged.
- L2. At power-up the core can apply a ring write that the ring node's
  request flip-flop held before the ring reset acted. CTRL then reads
  0x0000, so no table is ever estimated, or FRAME_LEN takes a held value.
- L3. A ring header whose data word arrives in the third ring cycle after
  ``ring_rst_n`` falls leaves served, with ``DONE`` set for this node or
  ``HOP`` lowered for a later one, while the node drops the data word, so a
  write reported ``DONE`` is not applied.

The top's RTL on main mends all three, and the interface specification
(sections 6.1, 7.1 and 7.3) states the behaviour. Main's top is laid out
with the three mends (``runs/ring_node_3.rst``); it is not yet signed off
in full, and no release has been made of it.

Open at release
===============

- Flat timing of both levels with lane ECO 13 in all eight places misses
  setup by 32.1 ps at SS on the report inputs (``runs/flat_timing_1.rst``,
  section 15): their input delay counts from the mean clock arrival of
  every register in the flat netlist, 46.9 ps after the top's own; the
  top's sign-off passes them by 9.9 ps. Hold closes in both modes. The
  cause, found after the release (section 16 of that record): the top's
  tree aimed its registers at the middle of the lane view's clock-tree
  arcs, 53 ps before the lane registers' mean latency; the flow now aims at
  the mean, and no top built so has been signed off.
- ``make signoff`` has not been run from a clean checkout: the builds of
  record were made stage by stage, by the make recipes run by hand.
- The change is not metal-only (``runs/lane_eco_cells.txt`` lists every
  cell with its reason), and the lane below its pins and outline was
  routed again.
- Design review R2: the netlist four-state run's listed misses
  (``runs/four_state_netlist_3.rst``).
- The register files have typical-only views and no layout: timing around
  them at SS and FF, their power and the static drop are estimates, and
  their GDS cells are empty.
