============================================================
Ring node 1: lone headers and a write held across both resets
============================================================

Two faults of the top's register ring logic were mended in the RTL at
commit 3889389, after the bench runs that show them were added at commit
bdae41f (design review L1 and L2). This record covers the bench, the
four-state runs, the netlist four-state run on floorplan-stage netlists,
and the top's first layout with the mends and its sign-off (sections 6
and 7).

1. Faults and fix
=================

A header followed by an idle cycle left the ring node served (0x8002 as
0xC002, 0x0305 as 0x0205), because the node registered the served form at
the edge after the header arrived, before the next word's valid was known.
The node now registers both forms and ``ring_in_valid`` of the cycle in
which the header leaves picks one, a path from port to port of one
multiplexer within the 500 ps that the two ring budgets leave (plan,
section 7.1).

At power-up the ring node's write request can hold 1 before the ring reset
acts, and a minimum-length core reset ends before a ring reset falling in
the same ring cycle has cleared it, so the core applied a write that never
came over the ring. The core now takes ring writes only from the 31st cycle
after its reset ends, and the interface specification (sections 7.1 and
7.3) has ``ring_rst_n`` fall no later than ``rst_n`` rises at power-up.
The request is then cleared within 20 ns of the rise and sampled no
earlier than about 31 ns after it.

2. Bench
========

The ``ring`` run sends 15 lone headers of every kind and reads CTRL and
FRAME_LEN back. The ``reset_both`` runs make 30 trials per seed of a write
to CTRL or FRAME_LEN with both resets at minimum length around its data
word (same ring cycle, ``ring_rst_n`` at the last ring edge before ``rst_n``
rises, and one or two ring cycles after ``rst_n``), then run into frame 2
on estimated tables. The table below compares the RTL before and after
the mend (``signoff run signoff/sdm_top.toml --only design,bench``, the
RTL before through a scratch design file).

=============  =========================================================  ======
Run            RTL at 2ff3287                                             3889389
=============  =========================================================  ======
ring           BENCH FAIL: lone header 0x0000 left as 0x4000              pass
reset_both 1   BENCH FAIL: read of register 0x01 returned 0x0000          pass
reset_both 2   BENCH FAIL: read of register 0x02 returned 0x02bc          pass
other nine     pass                                                       pass
=============  =========================================================  ======

Runs that went on after the first failure applied the held write in 1 of
15 same-cycle trials, 10 of 11 latest-fall trials and 3 of 4 later-fall
trials. At 3889389 mutants caught 26 of 30 and 15 of 20 in control logic,
coverage reached 100% of lines and 99.7% of branches, and CI (``.ci/run``
on a clean clone of a454e53) passed 11 of 11 in 55 min.

3. Four-state runs
==================

The four-state bench now holds ``rst_n`` low from time 0 and lets
``ring_rst_n`` fall at 15.2 ns, just before ``rst_n`` rises. The RTL run
(``scripts/four_state.sh``) passes on the RTL before and after the mend,
because Icarus takes an ``if`` with an unknown condition as false, so the
unknown request never writes a register in RTL.

The netlist run was made on netlists written from the top's floorplan
database (the CI flow on the placed lane's abstract) and the lane's placed
database, tap cells left out, through a scratch copy of
``scripts/four_state_netlist.sh`` whose flip-flop lookup matched those
netlists. The table below gives its results.

====  ==========  ==================  =======================================  =========================================
Run   Top RTL     Four-state bench    Plain pass                               Held pass (group_count[19] alone)
====  ==========  ==================  =======================================  =========================================
D     2ff3287     resets from 0       traffic_llr fails                        pass
C     3889389     resets from 0       traffic_llr fails                        traffic_llr, report_llr fail
B     2ff3287     ring reset last     traffic_llr fails, registers fail:       traffic_llr, report_llr, registers fail
                                      ``CTRL 000X FRAME_LEN xxxx``
A     3889389     ring reset last     traffic_llr fails                        traffic_llr, report_llr fail
====  ==========  ==================  =======================================  =========================================

Run B shows the second fault on the netlist: the unknown request is
applied and CTRL and FRAME_LEN read unknown. Run A shows the mend. The
unknown LLRs after the table switch are the same in all four runs, so the
held write is not their cause.

The held pass no longer clears them on the mended RTL's netlist. A trace of
run A's values (a dump of the top's nets through frame 1) led from the
first unknown table word (``tw_data`` bits 0 to 8 at 1,447.5 ns) through
the table write stages and divider unit 0's remainder to its divisor,
loaded unknown from ``u_estimator/group_error[23]``. That flip-flop and
``group_count[20:19]`` and ``group_error[24:23]`` are the group bits that
the first word of each group clears (``$_SDFFCE_``), and none has a reset.
Synthesis maps the clear of some of them to a term that Icarus leaves
unknown while Q is unknown: ``group_count[19]`` before the mend,
``group_error[23]`` after it. Holding all 21 ``group_count`` bits did not
help; holding the four cleared bits at 0 around their first load gave
FOUR-STATE PASS on run A's netlists, every check included.

The held pass of ``scripts/four_state_netlist.sh`` and
``tests/four_state/sdm_four_state_hold.sv`` therefore now hold those four
flip-flops, found by register name, and the script stops with its own
message unless it finds exactly four. Its results on the floorplan-stage
netlists with the committed script are in section 4.

4. Committed held pass on the floorplan-stage netlists
======================================================

The committed script was run on the floorplan-stage netlists of the
mended RTL, and on its report buffer fault copy (``report_gate``, held pass
only). The table below gives the results. A first version looked the
flip-flops up by ``(.CLK`` after the name, which the fault copy's netlist
writer does not put first, so it stopped with its own message there; the
lookup now takes the flip-flop master before the name.

=========================  =======================================  ========================================
Netlists                   Plain pass                               Held pass
=========================  =======================================  ========================================
Mended RTL                 traffic_llr fails (16 cycles from 2300)  FOUR-STATE PASS, every check
Mended RTL, report_gate    not run                                  traffic_llr, report_llr fail (caught)
=========================  =======================================  ========================================

The same netlists with ``scan_out[3:0]`` known pass that check here, since
the top's chains are not stitched before placement, so this says nothing
of the final netlists' chain ends.

5. Lane rebuilt
===============

The lane was built again from an empty folder at 14 threads
(``make so_build_lane``, the lane sources unchanged since the lane of
record), and ``signoff run signoff/sdm_lane.toml -j 3`` on it ended in
SIGNOFF PASS sdm_lane, 29 passed, with setup +29.7 ps, hold +9.6 ps and
70.41 mW, the figures of the lane of record.

6. Top laid out with the mends
==============================

``make so_build_top SIGNOFF_CORES=7`` ran the committed top chain on that
lane with the RTL at 3889389, from synthesis through the repair rounds,
the report inputs' two rounds and the last step on the routed database.
The extraction of each routed stage read as the table below gives
(setup at SS, hold at the worse corner of the stage's own session).

==============================  ===========  ==========
Routed stage                    Setup (ps)   Hold (ps)
==============================  ===========  ==========
first route                     -3.6         -49.8
repair round 1                  -7.2         -20.7
repair round 2                  -2.2         -16.2
repair round 3                  -1.9         -16.3
report inputs' round            +21.2        -13.3
adjusting round                 -8.0         +5.5
last step (``trim.tcl``)        +5.7         +6.3
==============================  ===========  ==========

The last step took five hold buffers off the report legs that missed
setup and put a repeater on the one net over the slew limit
(``u_llr_stage3/out_llr[452]``, 380.5 ps), and its threshold-voltage
search then found no swap to make::

   Trim: u_report_buffer/input_valid$_SDFF_PN0_/D setup -8.0 ps, counted 9.3 after its bypasses
   Trim: 5 hold buffers bypassed on the report legs
   ECO round 0 after  setup     5.7 ps  hold     6.3 ps  slew pins 0  cap pins 0
   Swaps found: 0

The pins are where they were, and the ring chain grew from 165 to 182
flip-flops with the node's second header register. The hand-off views in
``handoff/sdm_top`` were renewed from this build (commit 9d90132).

``signoff run signoff/sdm_top.toml -j 10`` on it (own output folder, at
9d90132) ended in SIGNOFF FAIL sdm_top, 29 passed. Slack missed setup at
SS on four report-input endpoints, by 3.9 ps in all::

   fail setup/func/SS: -0.0013 ns (at least 0), rpt_corrected[15] to u_report_buffer/input_report[31]$_DFFE_PP_/D; 4 of 11422 endpoints miss, by 0.003896 ns in all

The sign-off's worst setup is 7.0 ps below the step's own extraction
(+5.7 ps), where the top before the mend read 0.2 ps below it (+0.8
against +1.0 ps). The cause of the larger difference was not looked into. ``record`` fails because the figures differ from the top of
record's. Every other check passed: DRC, LVS, routing, equivalence, bench
and gate simulation, clocks, IR 1.788%, 581.5 mW. Hold is +2.2 ps at FF,
+19.3 ps at SS. The port-to-port path from ``ring_in_valid`` to
``ring_out_data`` passes setup with 157.3 ps at SS.

The miss stands in ``signoff/pending``. A fix must move those four legs
by a few ps, for example threshold-voltage swaps on the routed database
with every wire kept, as ``flow/top/swap.tcl`` finds them, with a target
that covers the sign-off's reading; it was not tried in this run.

7. Not run
==========

The changed lane was built again on the rebuilt lane (``make
so_build_lane_eco``, 4 threads); its repair route reached 0 markers, as
on the changed lane of record, and ``make so_signoff_lane_eco
SIGNOFF_CORES=12`` on it (own output folder) ended in SIGNOFF PASS
sdm_lane_eco, 30 passed: setup +20.0 ps at SS, hold +9.3 ps at FF,
70.47 mW, the figures of the changed lane of record. The top on the changed lane (``make
so_build_top_eco``), its sign-off, flat timing in both forms, the scan
flush, the IR split and the netlist four-state run on the new final
netlists were not run, and ``handoff/sdm_top_eco`` still holds the views
of the top before the mend.

A third ring node fault was mended in the RTL at 2fa0c24 (record Ring node
2), so the top of section 6 is not a layout of the current RTL; the top was
laid out again for all three mends (Ring node 2, section 3).
