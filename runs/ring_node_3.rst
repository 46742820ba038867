====================================================================
Ring node 3: hold at FF on the top with the three mends, read as sign-off
====================================================================

The top with the three ring node mends (RTL at 2fa0c24, built by
``make so_build_top`` at 53505da, ``runs/ring_node_2.rst`` section 3) ended
with hold -29.7 ps at FF in its final stage check. This record reads that
miss, finds why the flow's own readings differ from sign-off's, and covers
the step that closes it.

1. Sign-off's reading
=====================

``signoff run signoff/sdm_top.toml --only timing -j 6`` on that build (own
output folder, build/signoff/sdm_top_t17): slack 28 of 30 items passed.
Hold at FF misses by 5.7 ps on ``rpt_valid`` to
``u_report_buffer/input_report[10]`` (3 of 11,419 endpoints, 9.4 ps in all:
input_report[10], [19] and [15]); setup at SS is +5.1 ps (``rpt_valid`` to
``input_report[1]``). Parasitics, electrical and corners passed.

2. Why three readings differ
============================

The port delays count from ``at_mean_arrival``, which gives each port the
register clock pin nearest the mean arrival of the corners loaded in the
session. Sign-off times each corner in its own session and so picks one
pin per corner: ``u_sym_stage0/out_symbols[174]`` at SS,
``u_llr_stage2/out_llr[217]`` at FF. At FF the second arrives 37.5 ps
(earliest arrivals) after the first.

- The repair rounds, the trim and the swap step load both corners in one
  session, so their pin is the one nearest both means at once. Their
  reading of this top after the swaps was hold -4.2 ps and setup +9.2 ps.
- The stage check (``flow/top/check.tcl``) loads one corner, but reads the
  SDC before the extraction, so its pick is made on wires not yet read:
  ``u_sym_stage3/out_symbols[21]`` at FF, 24 ps before sign-off's pin, and
  hold -29.7 ps. The check was not changed: every routed stage depends on
  it, and a change would make the whole chain run again. Its FF hold on a
  routed stage is pessimistic by this much and is not the figure of record;
  this is a listed weakness.
- A session that loads one corner, reads the wires and then the SDC picks
  sign-off's pins (``flow/top/corner_picks.tcl``; both pins matched the
  sign-off run's effective SDC).

In one session with both corners the timer keeps one reference pin for a
port and clock edge (a -min delay with another pin replaced the -max
delay's pin, seen in a trial). ``flow/top/corner_delays.tcl`` therefore puts
every port delay on the slow corner's pin and moves each -min value by the
two pins' difference at FF (+37.5 ps on inputs; outputs the other way by
the latest arrivals, 42.6 ps). On the swapped top's own extraction this
read hold -5.7 ps at FF and setup +5.1 ps at SS, sign-off's two figures to
0.1 ps. Hold at SS and setup at FF on port paths are not read as in
sign-off by this session.

3. The hold step
================

``flow/top/hold.tcl`` (two passes, ``flow/top.mk``) reads the constraints
so. Under the hold target (2 ps) at FF it takes slower threshold-voltage
variants of the cells that drive the worst path alone, one at a time, each
kept only where the endpoint's hold grows and the setup through the cell
stays at the setup target (3 ps); a shared driver was tried first and
refused by this rule (``rpt_valid``'s input buffer and ``place14859`` feed
up to 20 legs). Where that is not enough it puts one buffer before the
path's input pin with the most setup through it, in the variant that
leaves the larger of the two margins, and takes it out again if either
stays under its target.

First pass, on the swapped top (``6_1_swap.odb``, 5_4_trim_after.spef):
7 endpoints under 2 ps; 9 swaps and one buffer (``hold_fix0``, BUFx2 SLVT,
before ``_10576_/B`` on input_report[10]: R read hold +2.9 / setup -4.9,
LVT +2.9 / +2.4, SLVT +2.3 / +6.5 ps). Estimated figures: setup +5.1 ps,
hold +2.0 ps.

============================  ==============  ==============
Endpoint (input_report)       Hold at FF      Setup at SS
============================  ==============  ==============
[10]                          -5.7 -> +2.3    +6.5
[19]                          -2.4 -> +3.3    +6.8
[15]                          -1.3 -> +2.2    +12.6
[5]                           +0.1 -> +2.8    +13.6
[8]                           +0.9 -> +2.2    +8.0
[22]                          +1.4 -> +2.5    +16.6
[0]                           +1.4 -> +2.2    +11.9
============================  ==============  ==============

An earlier form of the step kept swapping cells on the path it first read,
after the worst path had moved to another branch (three swaps on
input_report[19] that gained nothing), and kept a buffer whose setup was
-9.7 ps; both were stopped before any route and the step was changed to
read the worst path afresh after each change and to take a buffer out
again.

Route of the buffer's nets: an incremental route of the changed nets and
their neighbours (34 nets, 38,424 keeping their wires, 8 threads) read
211, 82, 81, 79 and 79 markers after iterations 0 to 4 and was stopped
during the fifth after 25 minutes, as the repair rounds' incremental routes
had stood near a few hundred markers before (``runs/lane_eco_5.rst``). The
step routes every net again on its guides instead, as the rounds do.

The full route of the first pass (every net on its guides, 7 threads, by
hand with the rule's command and inputs; detailed route 41 minutes): 12,073, 976, 542, 6
and 0 markers. Its input was seen byte-identical to the database that the
rule makes after each later edit of ``hold.tcl`` (the edits changed the
second pass only), so the route was kept rather than run again. Fill and
extraction (``hold_fill.tcl``): 0 markers; setup +6.5 ps, hold -0.7 ps on
the first pass's pins. The route moved clock arrivals, and the pins picked
again were ``u_report_buffer/total_corrected[7][12]`` at SS and
``u_sym_stage1/out_symbols[165]`` at FF (-11.1 ps apart at FF): setup
+6.2 ps, hold -0.1 ps, two pins 5 ps over the 320 ps slew limit at SS.

Second pass (swaps only): 13 endpoints under 2 ps; 17 swaps; setup +6.2 ps,
hold +1.3 ps (input_report[10] and [32] stay at +1.3 ps, under the 2 ps
target). The slew pins are two loads (``place13956``, ``place13954``) of
one 69 um net with 32.2 fF of wire driven by a BUFx5 SLVT, which has no
faster variant. Slower (smaller) variants of the loads were tried by hand:
322.5 ps with ``place13956`` at RVT, 322.2 ps with ``place13954`` at LVT
besides, still over the limit. Round 2 therefore starts from round 1's
result with a repeater on that net (``HOLD_REPEATER_CELL``, as the trim
puts one).

Round 2, first pass, on round 1's result (pins as round 1's second pass):
input_report[10] and [32] under 2 ps. For [10] ``hold_fix0`` went to LVT and
``report_hold24280`` to RVT (+1.3 -> +2.3 ps, setup +3.2 ps at SS through
``hold_fix0``); for [32] a buffer before ``_10532_/A1`` gained nothing in any
variant (+1.3 ps) and was taken out again, so [32] stays at +1.3 ps. One
repeater (BUFx12f RVT) went on the 69 um net, which brought the slew pins to
0 on the estimate. Full route (7 threads, detailed route 42 minutes):
12,047, 930, 565, 6 and 0 markers. After fill and extraction: 0 markers,
setup +5.6 ps, hold +1.4 ps on the first pass's pins; the pins picked
again (``u_report_buffer/snapshot_checked[4][11]`` at SS,
``u_llr_stage2/out_llr[128]`` at FF) read setup +5.3 ps, hold +2.3 ps, no
pin over the slew or capacitance limit, and the second pass found nothing
to change (0 swaps).

4. Sign-off's reading of the result
===================================

``signoff run signoff/sdm_top.toml --only timing -j 6`` on the final
database (own output folder, build/signoff/sdm_top_t17b): parasitics,
electrical, corners, constrained, clocks, exceptions and sdc pass; slack
passes every item (setup +5.3 ps, hold +2.3 ps, the step's own figures),
and fails only because the pending row ``sdm_top:slack`` (the top built
with two mends) had nothing left under it. The row was removed.

5. Views, sign-off and the scripts on the result
================================================

``make so_build_top SIGNOFF_CORES=7`` at 9372980 ended with the final
checks, GDS, pictures and ``make top_handoff``; ``make top_handoff_copy``
renewed ``handoff/sdm_top`` (commit 7b57593). ``make so_build_top_eco
SIGNOFF_CORES=4`` put the top on the changed lane (relink and GDS) and
renewed ``handoff/sdm_top_eco`` (commit 85fc618).

``signoff run signoff/sdm_top.toml -j 8 --record`` at 7b57593 (make
so_signoff_top, own output folder build/signoff/s17): ``SIGNOFF FAIL
sdm_top``, 29 passed. Passed: lock, rebuilt 9/9, placement, size,
structure, design, grid, crossings, macros, parasitics, electrical, slack
30/30 (setup +5.3 ps at SS, hold +2.3 ps at FF), corners, equiv, bench
16/16, rtl, power (581.02 mW), clocks, exceptions, constrained, sdc,
coverage, gatesim 24/24, routing 5/5, LVS 7/7, IR, DRC 3/3 (40 minutes),
goals 5/5. Failed: levels, because the lane's sign-off run under
build/signoff (from before 2fa0c24) lists ``rtl/top/sdm_ring_node.sv``
among its inputs, which has changed since. The figures that ``--record``
wrote to runs/signoff.csv were put back, since the run failed. A new
lane sign-off was started; section 6 gives what became of it.

Scripts on the final netlists:

- ``make scan_flush_top`` (4 threads): PASS, five chains (11,418, 11,412,
  11,412, 11,411 and 182 flops), 0 wrong bits in each.
- ``make flat_timing`` (2 threads): func setup +10.6 ps at SS, hold +16.8
  ps at SS, hold -4.4 ps at FF (27 endpoints, -59.7 ps in all, all on the
  report inputs: ``rpt_valid`` to input_report[10], [32], [19], [28], [30]
  and others); shift setup +214.4 ps, hold -1.0 ps at FF (5 endpoints).
  The flat run picks its reference pin over every register of the flat
  netlist (a lane register, ``u_lane6/.../written_entry[17]``, at
  388.3 ps at FF), earlier than the top's sign-off pin, so the legs' hold
  reads 6.7 ps lower. This run exited 0: the target did not judge the
  slack. It now fails on a miss (commit f788182), seen on this summary;
  a copy of it with the failing counts set to 0 passes and a copy
  without one row fails.
- ``make flat_timing_eco`` (2 threads, after f788182): FAIL, func hold
  -3.0 ps at FF (18 endpoints), shift -0.0 ps (1 endpoint); setup and SS
  hold pass.

6. The build folder lost, and the chain run again
==================================================

The build folder of sections 1 to 5 was lost with its machine after this
record was first landed: the top's routed databases and stage reports,
the lane's and the changed lane's builds, the lane sign-off run started
in section 5, which had not ended, and the logs of the last scripts. One
of those, ``make four_state_netlist`` on the final netlists of the top at
9372980, had ended in FAIL; its log went with the folder before its
failing items were read, so they are not known.

The next two working sessions each started with an empty build folder.
From committed files the chain takes about 5 h for the lane (``make
so_build_lane SIGNOFF_CORES=14``; 17,943 s for the lane of record), then
about 6 h for the top at 7 threads with its hold rounds, with the changed
lane (about 3 h at 4 threads) beside it, then the sign-offs of the four
levels (about 45 minutes for a top, 30 for a lane) and the scripts: about
12 h in all, more than one session. The first of the two sessions added
a third hold round to the top's flow (commit 29f09fb, described in the
README and in ``flow/top.mk``), for flat timing's earlier reference pin at
FF, and its lane run had reached detailed route when the session ended.
The second started ``make so_build_lane SIGNOFF_CORES=14`` at 29f09fb
from an empty folder; its result follows.

``make so_build_lane SIGNOFF_CORES=14`` at 15439a2 (empty folder, empty
home) ran from 22:37 to 02:57 (4 h 20 min): detailed route 52 minutes,
then the three repair rounds, whose reports read as in the lane of
record (``runs/clean_signoff_2.rst`` section 3): before round 1 setup
+6.2 ps, hold -2.3 ps, 8 slew pins; before round 2 +2.2 ps, -3.2 ps;
before round 3 +29.6 ps, +9.6 ps, no slew or capacitance pin, so round
2's database went on to the final stages.

``make build/sdm_top/lane_latency.txt build/sdm_top/lane_latency_fast.txt``
(the top's rules, by hand before the top started; 48 s) ran
``flow/top/lane_latency.tcl`` at both corners for the first time:

.. code-block:: text

   CORNER MEAN   MIN    MAX    REGISTERS ROOT
   slow   270.55 250.65 355.15 5065      18.91
   fast   166.20 152.68 217.76 5065      10.04

``make so_signoff_lane SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record`` (signoff
run signoff/sdm_lane.toml -j 4 --record, output build/signoff/sdm_lane)
on that lane: ``SIGNOFF PASS sdm_lane``, 28 passed (frozen, antenna,
rebuilt, levels, faults and record not applicable), setup +29.7 ps at
SS, hold +9.6 ps at FF, 70.41 mW; its figures are in runs/signoff.csv
(only the power changed, 70.42 to 70.41 mW). This is the first lane
sign-off of the RTL with the three mends on record, the run that the
top's ``levels`` check lacked at 7b57593.

At 02:58 ``make so_build_top SIGNOFF_CORES=7`` and ``make
so_build_lane_eco SIGNOFF_CORES=4`` were started in the same folder, on
this lane; their state when this record was last landed is in the
README.

7. The lane's release
=====================

That build folder was lost too, with the top and changed lane runs of
section 6 unfinished (the top was in its first repair round's route, the
changed lane in its repair route), so neither has a result on record.
The next session again started with an empty folder.

``make so_build_lane SIGNOFF_CORES=14`` at e752342 (empty folder, empty
home) ran from 15:10 to 19:12 (4 h 2 min): detailed route 46 minutes,
then the repair rounds, whose reports read as in the lane of record
(before round 1 setup +6.2 ps, hold -2.3 ps, 8 slew pins; before round 2
+2.2 ps, -3.2 ps; before round 3 +29.6 ps, +9.6 ps, clean, so round 2's
database went on).

Since the chain from an empty folder is longer than a session, the
lane's final results are now kept in the repository.
``scripts/lane_release.sh`` (``make lane_release``) packs the files that
later stages and checks read (the final database, GDS, netlist, SPEF and
SDC, the synthesis netlist that the late change compares against, the
scan chain list, the routed views, the stage markers and the routed
picture: 21 files, 195 MB, 27 MB packed) with each file's SHA-256 and a
digest of the lane's inputs (``rtl/common``, ``rtl/lane``, the lane's two
SDC files, ``flow/lane``, ``flow/lib``). ``LANE_RELEASE=1`` on any target
replaces the lane's stage, check and view rules by one rule that unpacks
the release into ``build/sdm_lane``; it stops if the inputs' digest
differs or any file's hash does. The release of record
(``handoff/sdm_lane``, commit 68233d4) is this build, packed at c4a1fe6,
whose changes since e752342 touch none of the lane's inputs.

Tried on a clean clone of 68233d4 with an empty build folder:
``make so_build_lane LANE_RELEASE=1`` restored the 21 files in 1 s and a
second call found nothing to do; after it ``make -n top_synth LANE_RELEASE=1``
plans the top's synthesis and no lane stage; the top's rules
``build/sdm_top/lane_latency.txt`` and ``lane_latency_fast.txt`` on the
restored lane (58 s) read slow 270.55 / 18.91 ps and fast 166.20 /
10.04 ps, the figures of section 6; and ``make lane_eco_synth
LANE_RELEASE=1`` synthesised the patched lane to a netlist equal to the
one in the build folder but for its source-path attributes.
``tests/lane_release/run.sh`` (in ``make test``) packs and restores
stand-in files and gives four bad inputs that must stop the script; with
the restore's hash check taken out it fails, as it must.

At 19:13 ``make so_build_top SIGNOFF_CORES=8`` and ``make
so_build_lane_eco SIGNOFF_CORES=4`` were started on this lane in the same
folder, and at 19:17 ``make so_signoff_lane SIGNOFF_CORES=3`` (the
sign-off run that the top's ``levels`` check reads, not recorded again).
The lane's sign-off ended at 20:01 in ``SIGNOFF PASS sdm_lane``, 29
passed (``record`` 16 of 16: setup +29.7 ps at SS, hold +9.6 ps at FF,
70.408 mW, the recorded figures), but the target failed: called alone on
an empty folder it piped the run's output into ``build/signoff`` before
anything had made that folder, so its verdict line read no log. Each
``so_signoff_*`` target now makes the folder first. The state of the top
and changed lane runs when this record was last landed is in the
README.


8. The changed lane and the top on the lane's release
=====================================================

The build folder was lost again with its machine, with the top (in its
second repair round's route) and the changed lane (in its repair route)
of section 7 unfinished; their figures were never landed. The next
session started with an empty folder at commit dee6267.

``make so_build_lane LANE_RELEASE=1`` unpacked the lane's release (21
files, 1 s). On it, at 23:08 and 23:09, ``make so_build_top
SIGNOFF_CORES=11 LANE_RELEASE=1`` and ``make so_build_lane_eco
SIGNOFF_CORES=4 LANE_RELEASE=1`` were started, and ``make
so_signoff_lane SIGNOFF_CORES=3 LANE_RELEASE=1`` beside them (the lane's
sign-off run that the top's ``levels`` check reads). The lane's sign-off
ended at 00:03 in ``SIGNOFF PASS sdm_lane``, 29 passed (not applicable:
frozen, antenna, rebuilt, levels, faults; ``record`` 16 of 16: setup
+29.65 ps at SS, hold +9.60 ps at FF, 70.408 mW, the recorded figures).

Since the top's chain (ten whole routes with the third hold round) and
the changed lane's (two whole routes at 4 threads) are each about as long
as a session, the finished changed lane and top are now packed as
releases too: ``scripts/release.sh`` (which ``scripts/lane_release.sh``
now calls with the same lane digest) packs and restores the finals of
the lane, the changed lane (``make lane_eco_release``,
``LANE_ECO_RELEASE=1``, ``handoff/sdm_lane_eco``) and the top (``make
top_release``, ``TOP_RELEASE=1``, ``handoff/sdm_top/release``); the
changed lane's and the top's inputs include the lane release's
manifest. An unfinished top is packed from its newest finished database
with the extractions the later rules read and every smaller result, log
and report (``make top_resume_pack``), and ``make top_resume`` goes on
from that database with ``make -o``. ``tests/lane_release/run.sh`` (in
``make test``) packs and restores stand-ins of all four and gives nine
bad inputs, each of which stops the script.

Top chain, stage times at 11 threads: synthesis and floorplan 4 minutes,
placement 27 minutes, clock tree to 00:35 (with its checks), global route
22 minutes (no overflow, 584,729 um), detailed route from 01:05.
The first detailed route ran from 01:05 to 02:14 (69 minutes, 12,068
markers after its first iteration, 0 at its end). Repair round 1 read,
before its repair, setup -40.5 ps, hold -31.2 ps and 42 slew pins, and
round 2 -34.5 ps, -23.6 ps and 10 slew pins, the figures that the lost
run of section 7 read at 8 threads; round 1's whole route ran from
02:19 to 03:28.

The changed lane: synthesis of the patched lane 23:09 to 23:12; the
change's stage (``6_eco``) from 23:13 to 03:39 (4 h 26 min at 4 threads,
beside the top; the clean run's took 2 h 15 min), its whole route ending
at 0 markers; the repair on its own extraction read setup -8.3 ps, hold
+9.9 ps and 22 slew pins before, stopped once on net7677 (RSZ-3006, one
held load released, FLW-0528) and ended at setup +16.7 ps, 0 slew pins,
as in the clean run (``runs/clean_signoff_2.rst``). Its repair route
(3 h 16 min at 4 threads in the clean run) could not end before this
session's work had to land, so it was stopped at 03:52, nine minutes after
it began, and the changed lane was packed where it stood: ``make
lane_eco_resume_pack RESUME_DB=6_fix_prep.odb RESUME_FILES=6_1_eco.odb
RESUME_OLD=6_1_eco.odb`` (22 files, 16 MB, ``handoff/sdm_lane_eco/resume``).
On a clean clone with an empty build folder, after ``make so_build_lane
LANE_RELEASE=1``, the restore kept the databases' dates, ``make -n lane_eco
lane_eco_views LANE_RELEASE=1`` with both databases marked old planned the
repair route, the swap steps, the final database and GDS, the loop
reports (the copy of the lane's database that the first one reads among
them) and the views, and no stage before the repair route; ``make
lane_eco_resume NUM_CORES=4`` there started the repair route and was
stopped after two minutes. The first restore there stopped on a relative
release folder, which the script read again after changing folder; that
was mended before the trial went on.

Round 2's whole route ran from 03:33 to 04:40, and round 3 then read,
before its repair, setup -13.6 ps, hold -16.2 ps and 7 slew pins. Since
the top's remaining chain (rounds 3 to 5, the last step and three hold
rounds, each with a whole route) is longer than what was left of the
session, the top was packed where it stood at the end of round 2's
route: from a copy of the build folder taken then (the round 3 files
left out), ``make top_resume_pack RESUME_DB=5_2_route_unrepaired.odb
RESUME_FILES='5_2_eco_round1.odb 5_2_eco_round2.odb'`` (94 files, 23 MB,
``handoff/sdm_top/resume``, commit 013bd72). The build itself went on
into round 3's route and is lost with the session.

Trial on a clean clone of 013bd72 (empty build folder, lane restored from
its release): ``make top_resume NUM_CORES=4`` unpacked the pack, went
straight to the repair rounds' rule with the first route marked old,
extracted rounds 1 and 2 (the same figures as above) and took each
routed database again ("routed database of an earlier run taken
again"), read round 3 as above, made its repair and began its route;
it was stopped there.

Next: ``make lane_eco_resume NUM_CORES=4`` and ``make top_resume
NUM_CORES=11`` side by side on a clean folder (the changed lane's
repair route about 3 h, the top's seven remaining whole routes about
8 h at the pace of this session), then the top's late change, the
sign-offs and the scripts.
