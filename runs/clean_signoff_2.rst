======================================================
Clean make signoff 2: a run from an empty build folder
======================================================

``make signoff`` on a clean clone of main with its own empty build folder
(a link to a folder of the build cache), started with an empty home and
only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set, as CI
is. It is the second such run (``runs/clean_signoff_1.rst`` was the
first, a probe at 8 threads). It was not finished in the session that
started it, nor in the next; this record says how far it got, which
commits it ran, and what it changed in the flow on the way.

1. What the target does now
===========================

Two changes to ``make signoff`` came first (commit ``d971eeb``):

* Steps joined by ``+`` in ``SIGNOFF_STEPS`` run side by side, each with a
  thread count of its own, out of ``SIGNOFF_CORES`` = 14. The lane builds
  alone with 14 threads; then the lane's sign-off (3), the late change on
  the lane (4) and the top (7) run together; then the top's late change
  (4), the changed lane's sign-off (4) and the top's sign-off (6); then the
  top's ECO sign-off, which reads the changed lane's run, and the
  project's own scripts. Each step's verdict and time still go to
  ``build/signoff/summary.txt``, and any failed step fails the target.
  The grouping was seen to work with stand-in steps (one passing and one
  failing side by side, then one alone).
* ``scripts/restamp.py`` runs once at the start of each ``make`` (level 0):
  it keeps, in the build folder, each tracked file's content hash and the
  date it had when that content was first seen, and puts that date back
  while the content is unchanged. A checkout laid anew then reruns only
  the stages whose inputs' content changed, and a stopped ``make signoff``
  goes on where it stopped. Seen in a scratch repository: an unchanged
  file touched got its date back, a changed one kept its new date, and a
  fresh clone with the list copied in got the dates back for unchanged
  files only.

The repair rounds (``flow/lib/eco_rounds.sh``) mark each round routed to
the end (``5_2_eco_roundN.done``) and take it again in a later run while
its database is newer than its input and than every file the round reads
(``ECO_ROUND_DEPS``, given by make; commit ``fdad0cc``). With a stand-in
for the flow's run command: a run whose second round's route failed
resumed at that round, an unchanged rerun only extracted each round
again, and a changed input redid every round.

2. Commits the run ran
======================

The run started at 05:55 at ``d971eeb`` and was stopped at 05:58, during
the checks of the lane's synthesis, to take the top's chain changes
(``3ab2763``); ``make signoff`` was started again in the same build
folder, and ``restamp.py`` kept the synthesis (``0 dates put back, 4
files new or changed``, none of them a lane input): the second start went
on at the synthesis checks. The clone was later brought forward twice
while the lane's repair rounds ran, to ``97a4ed9`` (the top's tree target,
``flow/top/clock.tcl``, ``flow/top/lane_latency.tcl``, ``flow/top.mk``) and
to ``fdad0cc`` (resumable rounds: ``flow/lib/eco_rounds.sh``,
``flow/lane.mk``, ``flow/top.mk``), and the list of dates was written
again by hand after each (``python3 scripts/restamp.py build/restamp.tsv
.``). None of those changes is read by the lane's build: the running
lane ``make`` had read its makefiles at its start, and the round script
it was running kept its old copy open (the checkout replaced the file
rather than rewriting it). So the lane is the lane of ``d971eeb``, which
has the same lane inputs as the later commits, and the top, the late
change and every sign-off start from the later commit's files.

3. Lane
=======

14 threads. Times from the stage logs:

.. code-block:: text

   synthesis                         05:55 to 05:58 (kept over the restart)
   floorplan, placement              05:59 to 06:07
   clock tree                        06:09
   global route                      06:15
   detailed route                    06:17 to 07:19 (62 min): 0 markers after iteration 18
   round 1: extraction, repair       07:20 to 07:22
     ECO round 1 before setup     6.2 ps  hold    -2.3 ps  slew pins 8  cap pins 0
     41 slew pins (34 buffers), 11 setup and 197 hold endpoints (37 hold buffers)
   round 1 route                     07:22 to 08:07 (45 min): 0 markers after iteration 13
   round 2: extraction, repair       08:08 to 08:09
     ECO round 2 before setup     2.2 ps  hold    -3.2 ps  slew pins 0  cap pins 0
     11 slew pins, 18 setup endpoints (4 threshold swaps), 291 hold endpoints
     (6 hold buffers, RSZ-0064: not every hold check repaired within margin)
   round 2 route                     08:09 to 10:42 (2 h 33 min): 2 markers from about
                                     iteration 14, 1 at iteration 44, 0 after iteration 46

   round 3: extraction               10:44
     ECO round 3 before setup    29.6 ps  hold     9.6 ps  slew pins 0  cap pins 0
     clean by the rounds' test (setup and hold at least 0, no slew or
     capacitance pin), so no third repair: round 2's database goes on
   fill, final database, GDS,        10:46 to 10:58; every stage check passed
   picture, three timing views       (route markers: 0 faults)

   build_lane: PASS, 17,943 s (from the restart at 05:58)

Round 1 read exactly as in the probe at 8 threads (``runs/clean_signoff_1.rst``:
the same figures, endpoint counts and buffers), so the thread count did not
change the lane up to there. 14 threads took the first detailed route from
69 to 62 minutes.

4. The top's chain, tried ahead of the run
==========================================

The committed top chain (``make top_final``) stopped at the repair rounds,
while the top of record had two more rounds made by hand for the report
inputs (``runs/top_route_10.rst``), and its settings named cells of one
build (the capture leaf's tap ``clkbuf_1_1_0_clock_column_3`` and the
``rpt_valid`` driver ``u_report_buffer/place14849``). Now (``3ab2763``):

* ``5_route.odb`` runs the rounds, then the report inputs' round and an
  adjusting round, each skipped where its extraction reads clean;
* the tap is found on the capture registers' clock path (the lowest
  ``clkbuf_*_clock_column_*`` buffer; all 37 registers must share it); read
  with the database alone on top build 9's fourth round and on top build
  11's final database, both gave ``clkbuf_1_1_0_clock_column_3`` for 37
  registers;
* the ``rpt_valid`` driver is read only when its loads are split, which
  is off;
* the three delay cells of the capture leaf's feed stand at the leaf, not
  at the tap: at the tap the last cell drove the 86 um wire, and top build
  10's routed capture clock came 84 ps later at SS than the estimate its
  legs were mended on. By hand, ``make top_report_round`` keeps the record's
  way (four cells at the tap).

The first report round was run on top build 9's routed fourth round
(``5_2_eco_round4.odb`` with its extraction), in a scratch session that
wrote nothing, one thread, 4 minutes:

.. code-block:: text

   Report inputs: 297 hold buffers removed from their legs
   Report inputs: capture leaf's tap found on the clock path: clkbuf_1_1_0_clock_column_3
   Report inputs after the capture leaf and the rpt_valid split: rpt_valid legs setup 56.9 hold 1.4 ps, data legs setup 114.0 hold -19.3 ps
   Report capture clock on its own leaf: 616.6 to 616.6 ps at SS, 351.7 to 351.7 ps at FF
   Report inputs: 291 hold buffers on the legs' own pins
   Report inputs after the leg buffers: rpt_valid legs setup 37.0 hold 14.8 ps, data legs setup 40.5 hold 18.6 ps

The capture clock's estimate is the one top build 10's trials gave for
three cells at the tap (616.6 / 351.7 ps), so the placement estimate does
not see where the cells stand; whether the routed clock now stays near it
is not known until a top with the cells at the leaf is routed.

The top's tree target (``97a4ed9``, ``runs/flat_timing_1.rst``, section 16)
was tried at the clock tree on the top of record's placement with lane
build 6's views. Then the chain went on from that clock tree in a scratch
build folder (6 threads, niced): global route with its repair, setup
+8.5 ps and hold -28.3 ps (the report inputs, before their rounds); the
first detailed route; round 1's extraction

.. code-block:: text

   ECO round 1 before setup     0.5 ps  hold   -24.4 ps  slew pins 59  cap pins 0

and its repair (91 slew pins, 42 setup endpoints, 1,439 hold endpoints,
892 hold buffers). It was stopped at 09:37 in round 1's route: the round
script it was running had been rewritten in place in the work tree
(``fdad0cc``), and bash would have gone on reading the new file at the old
offset. That trial proves nothing about the rounds; the clean run's top
is the first to take the chain through.

Round 2's route is the slow step: the stubborn-tile iterations after the
14th took 2 to 8 minutes each (8 while CI and a scratch top ran beside it)
for one or two markers. A route that ends at its 25th iteration and routes
the nets of the markers left again alone, as the late change's stage does
(``flow/lane_eco/eco.tcl``), was written for the rounds and not landed:
any change to a file the rounds read would have made this run's rounds
stale, and its one trial (an incremental route of round 3's 462 nets on
lane build 6 at 2 threads, ended at iteration 1 to leave markers) stopped
on a pin without an access point (DRT-1231) before the markers' rounds,
which ``eco_rounds.sh`` handles by routing that pin's net again in a new
attempt, so the trial did not reach the part that was new.

5. After the lane
=================

At 10:58 the second group started: the lane's sign-off (3 threads), the
late change on the lane (4) and the top (7).

The lane's sign-off (``signoff run signoff/sdm_lane.toml -j 3``, from
``make signoff``, 35 minutes) passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... power_mw=70.425 setup_slack_ns=0.029651 hold_slack_ns=0.009596 timed_endpoints=21510
   SIGNOFF PASS sdm_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

So a lane built by ``make signoff`` from an empty build folder signs off:
setup +29.7 ps, hold +9.6 ps, 70.43 mW, against +24.3 ps, +13.1 ps and
70.27 mW for lane build 6, the lane of record. ``lock`` read not
applicable because the clone stood outside the project's folder, where the
locked limits are not found; a run that is to count must be made from a
clone beside them. The run was not made with ``--record``.

The late change's stage (``make lane_eco``) stopped after 292 s, in its
hold repair, on this lane:

.. code-block:: text

   Repair cone: 1520 cells from 144 patched pins; held 39687 other cells and 36803 other nets
   Registers released for hold repair: 465
   0 | 0 | 0 | 0 | +0.0% | -3.172 | -3.172 | g_slice[2].u_slice.u_accumulator.loop_address[5]$_DFF_P_/SI
   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'g_slice\[1\].u_slice.u_accumulator.loop_sqerr\[4\]$_DFF_P_/QN'.

That is the endpoint at which lane ECO 8 stopped (``runs/lane_eco_5.rst``),
on the scan link from slice 1's accumulator into slice 2's. The stage
releases for hold repair the held registers that load nets it leaves
free, and on lane build 6 that release let it run through from lane ECO 9
on. A scratch copy of the stage that stopped before its hold repair and
printed the worst endpoint's net (2 threads, 7 minutes) read: the
endpoint's register is released (not dont-touch), and its net ``_02710_``
is free, driven by slice 2's ``written_hit`` (in the change's cone) and
loading the scan input and 28 pins of cone cells. The repair stopped on
another net, the one that ``loop_sqerr[4]`` of slice 1 drives, which the
scratch copy did not print; why it found no load to buffer before there
(RSZ-3015) is not known. The stage now catches the stop (FLW-0516) and
gives each endpoint left under the hold margin whose pin, cell and net are
free, and whose setup slack keeps the margin and 25 ps more, a buffer on
its own pin. Run again on this lane by hand (``make lane_eco
lane_eco_views``, 4 threads, in the clean run's clone and build folder):

.. code-block:: text

   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'g_slice\[1\].u_slice.u_accumulator.loop_sqerr\[4\]$_DFF_P_/QN'.
   [WARNING FLW-0516] Hold repair stopped (RSZ-3009); the endpoints left are mended on their own pins.
   Hold mend after the stop: 5 endpoints given a buffer; left: ... (14 endpoints of held cells)

and the stage went on to legalisation and routing; it had not ended at
this commit, so the changed lane on this lane is not judged.

6. Third start
==============

``make signoff`` was started again at 14:06 in the same clone and build
folder, brought forward to ``3b1c02e``, with the clone now standing where
the locked limits are found. ``restamp.py`` put 1 date back and found 5
files new or changed (records and ``flow/lane_eco/eco.tcl``), so
``build_lane`` passed in 1 s on the lane above, and the second group
started at once.

The lane's sign-off ran again (3 threads, 31 minutes) and passed, now with
``lock`` judged:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 304 s
   PASS  gatesim      24 of 24 items passed, 1692 s
   PASS  drc          3 of 3 items passed, 1708 s
   PASS  mutants      2 of 2 items passed, 1859 s
   figures: ... power_mw=70.425 setup_slack_ns=0.029651 hold_slack_ns=0.009596
   SIGNOFF PASS sdm_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It was not run with ``--record``.

6.1 The late change
-------------------

The stage, with the mend after its hold repair's stop, routed every net
again to 0 markers (4 threads, about 2 h 15 min). The repair on the routed
change's own extraction (``flow/lane_eco/fix_repair.tcl``) then stopped in
its slew repair:

.. code-block:: text

   ECO round 1 before setup    -8.3 ps  hold     9.9 ps  slew pins 22  cap pins 0
   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'g_slice\[2\].u_slice.u_metric.g_level_sum\[0\].scaled_product\[13\]$_DFF_P_/SE' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net7677

``net7677`` is a scan enable net, free in that step, and one of its loads
is a register held as part of a port cone. ``repair_design`` splits a
net's loads and stops where one of them cannot take a buffer, rather than
leaving that load out. The step now catches that stop, reads the net's
name from the repair's own output (``tee``), releases the net's held loads
for the slew repair alone, puts their masters back afterwards and holds
them again, and runs the repair again (FLW-0528, commits ``c620e5e`` and
``eb50a47``; the first try passed the command to ``tee`` in braces, which
``tee`` does not substitute, STA-0571). On this lane:

.. code-block:: text

   [WARNING FLW-0528] Load splitting stopped on net7677 (RSZ-3006); its 1 held loads are released for the slew repair.
   Held loads released for the slew repair: 1, masters put back: 0
   ECO round 1 after  setup    16.7 ps  hold     9.9 ps  slew pins 0  cap pins 0

The figures after are the step's estimate. Its route of every net (4
threads, 2 h 7 min) stopped at its last iteration with 2 markers left:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2.
   Markers after the route: 2, on nets net39, _05081_, _15964_; nets outside the keep-out box:

The step does not stop on markers, so the chain went on: the swap search
read +12.3 ps of setup and +9.3 ps of hold before and +20.2 ps after two
swaps, which were made with every wire kept (39,189 nets with wires before
and after), and the final database, GDS and views were written. The stage's
own route routes the nets of any markers left again alone
(``flow/lane_eco/eco.tcl``); this step's route does not yet.

The changed lane's sign-off by hand (``make eco_src``, then ``signoff run
signoff/sdm_lane_eco.toml -j 4 -D eco_src=build/eco/src --out
build/signoff/sdm_lane_eco_hand``, beside the top's) failed on those two
markers alone:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   FAIL  routing      3 of 6 items passed
           fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: VSS and net39 at 52.704 71.262 um
           fail rules/Short/M2: 1 in .../routing/violations.txt: _05081_ and _15964_ at 51.426 74.367 um
   FAIL  drc          3 of 4 items passed
           fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (52.70, 71.26) in sdm_lane, (52.70, 71.27) in sdm_lane; stock blocks have none
   FAIL  lvs          6 of 7 items passed
           fail shorts: 1 shorts: _05081_ to _15964_
   figures: ... power_mw=70.496 period_ns=1 setup_slack_ns=0.019343 hold_slack_ns=0.009329 ...
   SIGNOFF FAIL sdm_lane_eco (not signed off): 27 passed; failed: routing, drc, lvs; not applicable: antenna, rebuilt, levels, faults

Setup +19.3 ps at SS and hold +9.3 ps at FF pass, and the frozen outline,
pins and clock tree are kept. The fix is the stage's own marker rounds in
this step's route, which has not been written yet.

So that the top could go on, the loop of ``make signoff`` was
stopped after the stage's failure (its shell killed, the top's step left
running), and the late change's step was run again by hand with the same
command that ``make signoff`` gives it.

6.2 The top
-----------

The top ran from its first route, kept from the second start, through the
committed chain at 7 threads. Each round's extraction, before its repair:

.. list-table::
   :header-rows: 1

   * - Round
     - What it does
     - Setup (SS)
     - Hold (FF)
     - Slew pins
   * - 1
     - repair round
     - -44.2 ps (report buffer gate, estimator)
     - -25.6 ps
     - 32
   * - 2
     - repair round
     - -3.8 ps (report inputs)
     - -16.8 ps
     - 2
   * - 3
     - repair round
     - -19.6 ps (report inputs)
     - -14.2 ps
     - 1
   * - 4
     - report inputs' round
     - -31.3 ps
     - -16.4 ps
     - 1
   * - 5
     - adjusting round
     - -4.8 ps
     - -19.9 ps
     - 1
   * - 6
     - extraction of the adjusting round's route
     - -18.8 ps
     - +0.1 ps
     - 1

Every route ended at 0 markers. Round 1's repair took setup from -44.2 to
+8.2 ps on its estimate, so the first miss was ordinary repair work. From
round 2 on, the repair rounds moved the report inputs' miss between setup
and hold, as in top builds 7 to 9, until the report inputs' round took
over.

The report inputs' round read the capture clock on its own leaf, three
delay cells at the leaf, at 650.0 ps at SS and 363.4 ps at FF, and routed
it at 681.7 to 688.4 ps and 386.7 to 392.0 ps (31.7 ps later at SS than the
estimate). The adjusting round bypassed none of the delay cells, because
rpt_valid's legs had no setup to spare on its estimate (-4.8 ps), and
gave the legs 100 hold buffers. Routed, its legs read as below
(scratch STA on round 6's extraction with the round's own constraints, one
thread; slack in ps, setup at SS and hold at FF, worst and best legs):

.. code-block:: text

   capture register               rpt_valid setup  hold   data setup  hold
   input_report[1]                         -18.8   26.0         11.0  15.2
   input_report[6]                         -13.0   25.4         11.5  16.1
   input_report[35]                        -12.4   22.1         12.3  13.0
   ...
   input_report[22]                         13.3   10.4         19.8  13.1
   input_report[30]                         20.0   14.9         13.0  15.6

22 of the 37 capture registers miss setup, all from rpt_valid, and every
rpt_valid leg keeps at least 10.4 ps of hold at FF. The worst leg runs
from the port's buffer through ``place14821`` (BUFx16f, 73 loads, 68.3 fF)
with 53.4 ps of wire to its NOR gate (163 ps slew at the pin), then
through two SLVT hold buffers of the report round (25.8 and 18.4 ps) and
one RVT hold buffer of the round's own hold mend (29.2 ps) into the
capture register. Routed, the legs are slower at both corners than the
round's estimate (hold 26 to 40 ps better, setup 14 ps worse), so they
carry hold buffers that the routed wires do not need. Which estimated net
makes the difference was not isolated; the 73-load rpt_valid net, whose
loads each round changes, is the first one to read.

The flow's own check of the final database read:

.. code-block:: text

   Cells:         37779 standard cells, 5294.9 um2
     Vt          LVT 10373, RVT 21480, SLVT 5926 (15.7% SLVT)
   Timing func at SS: WNS -37.2 ps, TNS -726.1 ps, hold 0.1 ps with propagated clocks
   Timing shift at SS: WNS 217.8 ps, TNS 0.0 ps, hold 32.2 ps with propagated clocks

The check extracts on its own and reads 18.4 ps worse than round 6's
extraction with the rounds' constraints; the two were not compared further.

6.3 Sign-off and flat timing of this top, by hand
-------------------------------------------------

Both were run by hand in the clone on the top's build step's output,
beside the late change's route: ``signoff run signoff/sdm_top.toml -j 7
--out build/signoff/sdm_top_hand`` (so that ``make signoff``'s own folder
stays as it is) and ``make flat_timing_func FLAT_THREADS=1``.

.. code-block:: text

   FAIL  rebuilt      3 of 9 items passed
           fail handoff/sdm_top/sdm_top_fast.lib: 3571 entries differ from build/sdm_top/handoff/sdm_top_fast.lib: ...
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 1 pins over; worst wire14924/A 0.3386 ns (at most 0.32)
   FAIL  slack        29 of 30 items passed
           fail setup/func/SS: -0.023646 ns (at least 0), rpt_valid to u_report_buffer/input_report[1]$_DFFE_PP_/D; 29 of 11378 endpoints miss, by 0.2842 ns in all
   PASS  clocks       16 of 16 items passed
   PASS  routing      5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed

   PASS  drc          3 of 3 items passed, 2069 s
   PASS  mutants      2 of 2 items passed, 1395 s
   FAIL  record       17 of 18 items passed
           fail setup_slack_ns: -0.023646, recorded as 0.009885 (within 0.02)
   figures: ... power_mw=581.25 period_ns=1 setup_slack_ns=-0.023646 hold_slack_ns=5.5e-05 ...
   SIGNOFF FAIL sdm_top (not signed off): 27 passed; failed: slack, electrical, rebuilt, record; not applicable: frozen, antenna, faults

Setup misses by 23.6 ps at SS on 29 endpoints, all report inputs from
``rpt_valid`` (18.8 ps on the rounds' extraction), and hold passes by
0.1 ps at SS and 5.8 ps at FF, which leaves nothing to spend. ``record`` compares with the recorded
figures of top sign-off 8 and fails with setup.

``rebuilt`` compares the build's hand-off views with the committed ones,
which are top build 11's, so it fails on any other top until its views are
committed. The slew pin is the input of ``wire14924``, driven by
``wire22155`` (both BUFx16f, placed 118.5 um apart in the spine) on a net
with no other load. Every round's extraction counted it (``slew pins 1``
from round 2 on) and no round's repair changed that net. In a scratch
session on round 6's database the placement estimate gives the pin
117.5 ps (20.7 fF of wire), against 338.6 ps (33.1 fF) on the extraction.
That the repair judged the net on such an estimate, and so left it, is
inferred from this, not read from the repair's output.

Flat timing with this top and the clean lane in all eight places:

.. code-block:: text

   # clk mean arrival at SS: 715.7 ps over 45712 registers, 713.5 ps over the top's 5128
   mode   corner check      worst  failing         tns   no_scan  boundary      east east_fail
   func   SS     setup      -22.5       27      -252.3     -22.5      29.2     108.4         0
   func   SS     hold         0.1        0         0.0      19.3      52.4     101.0         0
   func   FF     hold         0.8        0         0.0       8.6      13.6      59.5         0

The mean clock arrival of all registers is now 2.2 ps after the top's own
(46.6 ps on top build 11 with lane build 6, section 13 of
``runs/flat_timing_1.rst``), so the tree's new target removed the cause of
flat timing's report-input miss: flat timing now reads the report inputs
within 1.1 ps of the top's own sign-off (-22.5 against -23.6 ps), where it
read 42.3 ps worse before (-32.4 against +9.9 ps). Every path through a lane pin passes (setup
+29.2 ps, hold +13.6 ps at FF), and hold passes at SS and FF. The shift
mode was not run. What is left is the top's own miss above.

6.4 Next
--------

The changed lane needs the marker rounds in its repair step's route
(section 6.1). Both of the top's misses are nets whose routed delay the rounds'
estimate does not see. The next round is to work from the routed
extraction alone: a repeater halfway along each net left over the slew
limit, and one hold buffer fewer on each ``rpt_valid`` leg whose routed
hold at FF keeps the target after it, with only the nets joined or split
routed again. Then the top's views are committed, and ``make signoff`` is
run once more on that commit.

7. Fourth start: the last step on the routed top, the changed lane's route
==========================================================================

The clone was brought forward from ``0c1c53c`` through this start's
commits (the last step on the routed top, ``7ec70ff`` to ``e1d0d4f``; the
changed lane's route, ``de689d9``; the top's views, ``53eac3b``). The
steps were run by hand in the clone with ``make signoff``'s own commands
(``make so_build_top SIGNOFF_CORES=7``, ``make so_build_lane_eco
SIGNOFF_CORES=4``) and the sign-off commands below. No earlier stage of
either build ran again: ``restamp.py`` dated every changed file by its
content, and the round scripts, the lane and the top's rounds were
untouched.

7.1 The top's last step
-----------------------

Section 6.4 proposed a step that works from the routed extraction alone.
It is ``flow/top/trim.tcl``, run on ``5_route.odb`` before the final
report. Its first version routed the changed nets in its own session,
after the incremental global route; there the router's first iteration
grew to 1.17 million markers and the session ended in a segmentation
fault on a net the step had not touched:

.. code-block:: text

       Completing 100% with 1174517 violations.
   Error: checkConnectivity break, net sym_data[125]
   ... Segmentation fault      /opt/orfs/tools/install/OpenROAD/bin/openroad ...

The step now writes its changes and the global route's guides, and the
rounds' own route script routes every net again on its guides in a
session of its own (as the rounds do, ``ECO_FULL_ROUTE=1``); fill and the
figures come in a third session. On the extraction of round 6 it took 28
hold buffers off the report legs that missed setup (15 of the rounds'
hold mends and 13 of the report round's buffers), each where the worst
hold through it, less its own fast delay, kept 5 ps, and put one BUFx12f
halfway along the 118.5 um slew net. The route took 36 minutes at 7
threads and ended at 0 markers.

.. code-block:: text

   ECO round 0 before setup   -18.8 ps  hold     0.1 ps  slew pins 1  cap pins 0
   Trim: 28 hold buffers bypassed on the report legs
   Trim: repeater trim_repeater25288 on net22154 for 1 loads
   Trim: router markers after the route: 0
   ECO round 0 after  setup    -5.4 ps  hold    -0.7 ps  slew pins 0  cap pins 0

The slew pin is gone, and 32 of the 37 report legs pass, but the route of
every net moved the legs by up to 25 ps from what the step had counted.
``input_report[35]`` was counted at +20.2 ps and came out at -5.4 ps,
behind an RVT NOR2 and an RVT AO21 (90.9 ps for the NOR2 with its input
wire from the 73-load ``rpt_valid`` net). Hold lost 0.8 ps at SS on a scan
path between spine stages (``u_llr_stage2/out_llr[138]`` to the scan
input of ``u_llr_stage1/out_llr[125]``, 106 ps of clock skew between
columns 2 and 1).

So the step ends in threshold-voltage swaps found on its own extraction
(``flow/top/swap.tcl``) and made with every wire kept by the changed
lane's swap step (``flow/lane_eco/fix_swap.tcl``, which checks footprint,
place and wire count). The stock setup repair, held to swaps, gave 11
cells the SLVT variant (eight NOR2 and AO21 gates of the legs, two hold
mends); the register that launches the hold miss took the RVT variant of
its LVT cell, kept because its hold closes and every setup path from it
keeps 368.4 ps.

.. code-block:: text

   Swap: u_llr_stage2/out_llr[138]$_DFF_P_ to ...SDFHx1_ASAP7_75t_R ...: hold 14.0, setup from it 368.4 ps
   ECO round 0 after  setup     1.0 ps  hold     6.1 ps  slew pins 0  cap pins 0
   Swaps made: 12; nets with wires: 38875 before and after

A probe of the sign-off command on the final database (``signoff run
signoff/sdm_top.toml --only slack,electrical -j 2``, own output folder)
read the same:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 139 s
   PASS  slack        30 of 30 items passed, 139 s
   figures: period_ns=1 setup_slack_ns=0.000847 hold_slack_ns=0.006083

Setup passes by 0.8 ps at SS, which leaves no margin for a later route.
The legs' routed delay still moves with every route of the whole top,
and a route of the changed nets alone does not converge on this router
(the Makefile's reason for ``ECO_FULL_ROUTE``, and section 7.2), which is
why the last changes are swaps.

The first build of this step wrote its filled database after the
extraction of its figures, and the sign-off's routing check then read
24,521 minimum-area markers on M2 and corner spacing on M2 to M5, with
the note ``no wire has a patch: extract_parasitics drops them, so write
the database and the DEF before it``, and LVS three M2 shapes of the
database missing from the GDS. The fill session now writes the database
first (``c7c524b``); a probe of ``routing`` and ``lvs`` on the rebuilt
top passed both (5 of 5 and 7 of 7). ``flow/top/trim.tcl`` also writes
its changed database after an extraction; that loses nothing today,
because the route after it routes every net again, but it would drop the
patches of any net that a route of the changed nets alone kept.

7.2 The changed lane's route
----------------------------

A step after the repair's whole route (``7ec70ff``) routed the nets named
in the two markers again alone, every other wire kept and without its
guides, as the stage's own marker rounds do. Its first attempt stopped on
a scan enable pin without an access point (DRT-1231 on
``write_data[1]$_DFF_P_/SE``); the second, with the 53 nets on and beside
that cell freed as the repair's route frees them, stood at 435, 365, 364
and 362 markers in its first four iterations (113 M1 and 245 M2 spacing),
and the same with the fillers removed. This is the stall the Makefile
gives as its reason to route every net in the rounds, and the step was
taken out again (``de689d9``). The repair's whole route had held its two
markers from its 20th iteration to its 25th, where it was ended; it now
runs to the router's own last iteration (64), and its first 25
iterations repeat the earlier run exactly (same marker counts, 4
threads). The route held two markers to its 36th iteration and one to
its 44th, and ended at its 45th with none, in 3 h 16 min at 4 threads:

.. code-block:: text

   edge_nets: 0 of 39301 nets have wires outside 0.967 0 143.663 94.595
   Markers after the route: 0, on nets ; nets outside the keep-out box:

The rest of ``make lane_eco lane_eco_views`` followed in 5 minutes: the
swap search on the route's extraction (setup +12.0 ps before, +20.2 ps
counted after two swaps), the swaps with every wire kept, the final
database, GDS and views. Every accumulator loop keeps its reserve (178.7
ps worst, slice 1).

.. code-block:: text

   ECO round 1 before setup    12.0 ps  hold     9.3 ps  slew pins 0  cap pins 0
   ECO round 1 after  setup    20.2 ps  hold     9.3 ps  slew pins 0  cap pins 0
   Swaps made: 2; nets with wires: 39189 before and after

7.3 Sign-off and flat timing of the top
---------------------------------------

The hand-off views of the rebuilt top were copied into ``handoff/sdm_top``
by ``make top_handoff_copy`` and committed (``53eac3b``, then
``0406354``, where only the typical Liberty changed), so that
``rebuilt`` compares with this top. ``signoff run signoff/sdm_top.toml
-j 6 --record`` at ``0406354``, in ``make signoff``'s own output folder:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  electrical   13 of 13 items passed, 198 s
   PASS  slack        30 of 30 items passed, 213 s
   PASS  clocks       16 of 16 items passed, 358 s
   PASS  lvs          7 of 7 items passed, 417 s
   PASS  routing      5 of 5 items passed, 432 s
   PASS  ir           2 of 2 items passed, 523 s
   PASS  mutants      2 of 2 items passed, 1622 s
   PASS  drc          3 of 3 items passed, 2335 s
   figures: ... power_mw=581.25 period_ns=1 setup_slack_ns=0.000847 hold_slack_ns=0.006083 ...
   SIGNOFF PASS sdm_top: 30 passed; not applicable: frozen, antenna, faults, record

The slack check's worst items, in the table below, put the worst setup
path on the report inputs, as expected, and the worst hold on scan
inputs between spine stages.

.. code-block:: text

   item               slack (ns)  path
   setup/func/SS      0.000847    rpt_valid to u_report_buffer/input_report[6]$_DFFE_PP_/D
   setup/func/TT      0.081025    rpt_valid to u_report_buffer/input_report[6]$_DFFE_PP_/D
   setup/func/FF      0.11923     rpt_valid to u_report_buffer/input_report[6]$_DFFE_PP_/D
   hold/func/SS       0.014416    u_llr_stage2/out_llr[129]$_DFF_P_/QN to u_sym_stage1/out_symbols[44]$_DFF_P_/SI
   hold/func/FF       0.006083    u_sym_stage1/out_symbols[71]$_DFF_P_/QN to u_llr_stage2/out_llr[45]$_DFF_P_/SI
   clock slew, TT     46.9 ps     u_llr_stage2/out_llr[213]$_DFF_P_/CLK, 0 of 5293 pins over 60 ps
   port skew, clk     42.2 ps     FF, 0 of 966 port registers over 50 ps (27.1 ps at SS)
   IR drop            1.788 %     VDD, at u_lane5 (1.565 % on VSS)

This top and its figures are now the top of record (``runs/signoff.csv``,
commit ``ab7f0a8``). Before and after this start:

.. code-block:: text

                            section 6 (by hand)     this start (recorded)
   setup at SS              -23.6 ps (29 ends)      +0.8 ps
   hold at SS / FF          +0.1 / +5.8 ps          +14.4 / +6.1 ps
   slew pins at SS          1 (338.6 ps)            0 (worst 309.9 ps)
   rebuilt, record          fail                    pass, written
   verdict                  SIGNOFF FAIL, 27 passed SIGNOFF PASS, 30 passed

``make flat_timing`` (both modes) on this top and the clean lane closes
(``runs/flat_timing_1.rst``, section 17): setup +2.4 ps at SS, hold
+14.4 ps at SS and +5.5 ps at FF in the functional mode, setup +223.6 ps
and hold +6.6 ps at FF in the shift mode, every path through a lane pin
passing. The flat reference now lies 2.0 ps after the top's own.

7.4 Next
--------

After the changed lane's sign-off (section 7.6) come the top's late
change on it and its sign-off, the
remaining scripts (the netlist four-state runs, the IR split), and then
one pass of ``make signoff`` at a single commit with ``--record`` on the
ECO levels. The top's 0.8 ps of setup margin on the report inputs is
thin; a route of the whole top moves those legs by up to 25 ps, so any
later change to the top's routed database should end in swaps as this
one does.

7.5 The lane recorded, and the scripts
--------------------------------------

The lane's sign-off was run again with ``--record`` at ``ab7f0a8`` (4
threads, beside the changed lane's route), so that the figures of record
of both levels come from the same run's builds:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 902 s
   PASS  mutants      2 of 2 items passed, 980 s
   figures: ... power_mw=70.425 period_ns=1 setup_slack_ns=0.029651 hold_slack_ns=0.009596 ...
   SIGNOFF PASS sdm_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own scripts of ``make signoff`` were run by hand in the
clean run's folder with the target's own step commands (``make so_NAME``,
one thread each) on these builds:

.. code-block:: text

   PASS four_state                  7 s
   PASS four_state_fault            8 s
   PASS scan_flush_lane            45 s
   PASS scan_flush_lane_broken     42 s
   PASS floorplan                   6 s
   PASS flat_timing               797 s
   PASS scan_flush_top            138 s
   PASS scan_flush_top_broken     133 s
   FAIL four_state_netlist        694 s
   PASS four_state_netlist_fault 1067 s
   PASS ir_split                    1 s   lane 0.414 %, top 1.788 %, together 2.202 %
   PASS ir_split_fault              0 s
   PASS flat_timing_eco           809 s   (after section 7.6's builds)

``four_state_netlist`` fails as listed in ``signoff/pending``: on these
netlists too, ``scan_out[3:0]`` is unknown from cycle 4 and, in the plain
pass, ``llr_data`` is unknown with ``llr_valid`` high in 16 cycles after
the table switch.

7.6 The late change on the clean builds
---------------------------------------

``make so_signoff_lane_eco SIGNOFF_CORES=8`` (``make signoff``'s own step,
at ``764f0ba``, not recorded) on the changed lane of section 7.2:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 522 s
   PASS  mutants      2 of 2 items passed, 564 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=70.496 period_ns=1 setup_slack_ns=0.019967 hold_slack_ns=0.009329 ...
   SIGNOFF PASS sdm_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +20.0 ps at SS, hold +9.3 ps at FF, the frozen ports, pins, pin
order, outline and clock tree with 0 changes, equivalence with the
patched netlist (111 of 111 outputs, 5,065 of 5,065 registers), clock-pin
slew 34.2 ps at TT, port skew 25.8 ps, IR 0.414%. ``record`` compares
with lane ECO 13's recorded figures and passes.

The top's late change on it (``make so_build_top_eco``: the clean top's
layout relinked on this lane's LEF, its GDS and hand-off views) was built
in 10 minutes, and its views were committed in ``handoff/sdm_top_eco``
(``60860a5``), replacing release 1.0's, which stay at the release's tag.

``make so_signoff_top_eco SIGNOFF_CORES=10`` at ``60860a5`` (not recorded)
on that top, after the changed lane's run had ended:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  slack        30 of 30 items passed, 67 s
   PASS  frozen       25 of 25 items passed, 87 s
   PASS  lvs          7 of 7 items passed, 475 s
   PASS  drc          3 of 3 items passed, 1487 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=581.81 period_ns=1 setup_slack_ns=0.000847 hold_slack_ns=0.006083 ...
   SIGNOFF PASS sdm_top_eco: 32 passed; not applicable: antenna, faults

So every level of the clean run's builds ends in ``SIGNOFF PASS``:
``sdm_lane`` and ``sdm_top`` recorded, ``sdm_lane_eco`` and
``sdm_top_eco`` run with ``make signoff``'s own step commands and not
recorded (their recorded figures stay release 1.0's). What is still not
done is one pass of ``make signoff`` through every step at a single
commit: the steps above ran at the commits named, in the same build
folder, each once its inputs were final.

8. Fifth start: one pass of every step at one commit
====================================================

``make signoff SIGNOFF_FLAGS=--record`` at ``d4f5f22``, in the same
clone and build folder, 14 threads, empty home. Two changes to the target
came first, neither read by a build: ``SIGNOFF_FLAGS`` passes options such
as ``--record`` to every level's ``signoff run``, and the project's
scripts run side by side in three groups after the builds (one after
another they took about 63 minutes). ``restamp.py`` put back every date
(``0 files new or changed``), so every build step found its outputs up to
date with the content of this commit's inputs, and every sign-off and
script ran again. The whole pass took 5,831 s (1 h 37 min).

.. code-block:: text

   PASS  build_lane                    0 s
   PASS  signoff_lane               1291 s
   PASS  build_lane_eco                0 s
   PASS  build_top                     0 s
   PASS  build_top_eco                 0 s
   PASS  signoff_lane_eco           1074 s
   PASS  signoff_top                2392 s
   PASS  signoff_top_eco            1879 s
   PASS  flat_timing                 924 s
   PASS  flat_timing_eco             929 s
   FAIL  four_state_netlist          739 s
   PASS  four_state_netlist_fault   1071 s
   PASS  four_state                    8 s
   PASS  scan_flush_lane              34 s
   PASS  scan_flush_top              138 s
   PASS  floorplan                     6 s
   PASS  ir_split                      0 s
   PASS  four_state_fault              5 s
   PASS  scan_flush_lane_broken       29 s
   PASS  scan_flush_top_broken       131 s
   PASS  ir_split_fault                0 s
   make signoff took 5831 s, 1 steps failed

Every level ends in ``SIGNOFF PASS``, with ``lock`` judged against the
locked limits and ``record`` written (so ``record`` reads not applicable
and each count is one lower than in a run without ``--record``):

.. code-block:: text

   SIGNOFF PASS sdm_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sdm_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sdm_top: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS sdm_top_eco: 31 passed; not applicable: antenna, faults, record

The main figures of the four runs are given in the table below. The
lane's and the top's rows in ``runs/signoff.csv`` are unchanged by this
pass (the same builds give the same figures); the ECO levels' rows now
hold the clean run's figures in place of release 1.0's.

================  ==========  ==========  ==========  ========  =========  ========  =========
Level             Setup SS    Hold SS     Hold FF     Slew TT   Port skew  IR        Power
================  ==========  ==========  ==========  ========  =========  ========  =========
``sdm_lane``      +29.7 ps    +35.0 ps    +9.6 ps     36.5 ps   26.0 ps    0.414%    70.42 mW
``sdm_lane_eco``  +20.0 ps    +28.4 ps    +9.3 ps     34.2 ps   25.8 ps    0.414%    70.50 mW
``sdm_top``       +0.8 ps     +14.4 ps    +6.1 ps     46.9 ps   42.2 ps    1.788%    581.25 mW
``sdm_top_eco``   +0.8 ps     +14.4 ps    +6.1 ps     46.9 ps   42.2 ps    1.790%    581.81 mW
================  ==========  ==========  ==========  ========  =========  ========  =========

``sdm_lane_eco`` keeps its ports, pins, pin order, outline and clock tree
(0 changes each) and is equal to the patched netlist (111 of 111 outputs,
5,065 of 5,065 registers). ``sdm_top_eco`` keeps all 25 frozen items,
passes ``levels`` and ``rebuilt`` (9 of 9 against ``handoff/sdm_top_eco``).
Port skew is the worst of SS, TT and FF. ``make ir_split`` on the two ECO
runs' reports (by hand, after the pass) gives 0.414% + 1.790% = 2.203%.

Flat timing gives the figures of section 7 again: func setup +2.4 ps at
SS, hold +14.4 ps at SS and +5.5 ps at FF, shift setup +223.6 ps and hold
+6.6 ps at FF; with the changed lane in the eight places +2.5, +14.4 and
+4.9 ps, shift +223.7 and +4.9 ps. ``four_state_netlist`` fails as listed
in ``signoff/pending`` (``scan_out[3:0]`` and, in the plain pass, the LLRs
after the table switch), and its three fault copies each fail on their
own check (``four_state_netlist_fault`` passes).

``make lane_eco_cells`` was run on this changed lane after the pass and
its list replaces lane ECO 13's in ``runs/lane_eco_cells.txt`` (1,200
cells: 59 spares used and 59 of their ties removed, 550 added, 466
removed, 48 by the change's own timing repair, 16 by the repair on the
routed extraction, two swaps).

What this run is not: a run of every build from an empty folder at one
commit. The builds were made once each, at the commits of sections 2 to
7, in this folder, and were found up to date here by content. By the
times of sections 3, 6 and 7, a pass of every build from an empty folder
would take about 11 hours at 14 threads (the lane 5 h, then the top 4 h
31 min with the late change beside it, then the sign-offs), longer than
one working session.
