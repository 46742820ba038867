# Okanagan-SDM

Okanagan-SDM is the shaped-constellation soft demapper of an 800G coherent
optical DSP. Each cycle it takes eight dual-polarization symbols (four signed
8-bit PAM-8 samples, a subcarrier and a pilot flag each) and returns 96
six-bit LLRs 18 cycles later. Eight mirrored lane partitions (`sdm_lane`,
`u_lane0` to `u_lane7`) do the demapping around a central spine, and a shared
estimator renews each lane's noise and prior tables from decision-directed
statistics and FEC decoder reports at every frame end. The core clock is
1.0 GHz, the register ring runs at 200 MHz, and the kit is ASAP7.

![Routed top level](doc/images/sdm_top_routed.png)

The picture shows the routed top level without its fill: four lanes north of
the spine (R0) and their mirror images south (MX) as frames under the M9
straps, the spine registers between them, the estimator and report buffer in
the east column, and the top's M7 wires in orange. The clean run's routed
lane is shown in `doc/images/sdm_lane_routed.png` (the lane's picture
target, `flow/lane/picture.tcl`), and its changed lane in
`doc/images/sdm_lane_eco_routed.png` (the same script on the changed
lane's final database): the register files in orange, the accumulator
fences in yellow, where the change's cells lie, and the pins along the
south edge.

**Status: the RTL with the three ring node mends (commits `3889389` and
`2fa0c24`, design review L1 to L3, covered by the bench,
`runs/ring_node_1.rst`, `runs/ring_node_2.rst`) is not signed off. Its top
was laid out to the GDS by `make so_build_top SIGNOFF_CORES=7` at commit
`9372980`, with two rounds of the hold step on the routed database
(`flow/top/hold.tcl`, `runs/ring_node_3.rst`); its views are in
`handoff/sdm_top` and, on the changed lane, `handoff/sdm_top_eco`, and its
pictures are above. Where each level stopped:**

- **`sdm_top`**: `signoff run signoff/sdm_top.toml -j 8 --record` at
  commit `7b57593` ends in `SIGNOFF FAIL`, 29 passed (setup +5.3 ps at SS,
  hold +2.3 ps at FF, DRC, LVS, routing, equivalence, bench 16/16, gate
  simulation, IR, power 581.02 mW); it fails `levels`, because the lane's
  sign-off run that it read predates `2fa0c24` and lists
  `rtl/top/sdm_ring_node.sv` among its inputs. The top's build folder was
  lost before its sign-off could be run again on the new lane run, and
  no rebuilt top has finished since (below).
- **`sdm_lane`**: rebuilt from an empty build folder by `make
  so_build_lane SIGNOFF_CORES=14` at commit `15439a2`, with the lane of
  record's figures; `signoff run signoff/sdm_lane.toml -j 4 --record` on
  it ends in `SIGNOFF PASS`, 28 passed (setup +29.7 ps at SS, hold +9.6 ps
  at FF, 70.41 mW; `runs/ring_node_3.rst`, section 6), the lane's first
  sign-off of the RTL with the mends.
- **`sdm_lane_eco` and `sdm_top_eco`**: not signed off on the RTL with the
  mends.
- **Flat timing** on that top misses hold at FF on the report inputs:
  `make flat_timing` -4.4 ps (27 endpoints) in functional mode and -1.0 ps
  (5) in shift mode; `make flat_timing_eco` -3.0 ps (18) and -0.0 ps (1).
  The flat run picks its reference pin over the lanes' registers too,
  which at FF arrive 6.7 ps before the top's own reference.
- **The netlist four-state run** on that top's final netlists failed; its
  log was lost before its items were read.

**The build folder of those runs was lost with its machine, and the
chain from an empty folder (4 h 20 min for the lane, about 6 h for the
top, then the changed levels and the sign-offs) is longer than one
working session. Runs of the top and the changed lane on the rebuilt lane
were lost with the next build folder before they ended. The lane was
then rebuilt from an empty folder once more (`make so_build_lane
SIGNOFF_CORES=14` at `e752342`, 4 h 2 min, every repair round as the lane
of record), and its final results are committed as a release in
`handoff/sdm_lane` (`make lane_release` at `c4a1fe6`), from which
`LANE_RELEASE=1` starts the top and the changed lane without the lane
build. `signoff run signoff/sdm_lane.toml -j 3` on this lane (not
recorded) ends in `SIGNOFF PASS`, 29 passed, with the recorded figures
(+29.7 ps, +9.6 ps, 70.41 mW; `record` 16 of 16). The top and the changed lane built on this lane are unfinished:
their runs were lost with the next build folder, and were started again
on the released lane (`runs/ring_node_3.rst`, section 8), where the
lane's sign-off run that the top's `levels` check reads was made again
(`SIGNOFF PASS`, 29 passed, the recorded figures). Neither chain fits in
one working session (each of the top's ten whole routes took about 70
minutes at 11 threads; the changed lane's stage took 4 h 26 min at 4
threads), so each is packed where it stopped, and a later build goes on
from there: the changed lane in `handoff/sdm_lane_eco/resume` (its stage
routed to 0 markers and its repair made, as in the clean run: setup
-8.3 to +16.7 ps on its extraction; `make lane_eco_resume` goes on with
the repair route), and the top in `handoff/sdm_top/resume` (its first
route and repair rounds 1 and 2 routed, with the figures of the earlier
runs; `make top_resume` takes both rounds again and goes on with round 3,
tried on a clean clone). Still to run: the changed lane's repair route
and last steps (about 3 h at 4 threads), the top's rounds 3 to 5, last
step and three hold rounds (seven whole routes, about 8 h at 11
threads), then the top's late change, the sign-offs of `sdm_top`,
`sdm_lane_eco` and `sdm_top_eco`, and the scripts.
The flow's third hold round for the top (commit `29f09fb`: each input's
hold at FF read from the earlier of sign-off's reference pin and flat
timing's, estimated from `flow/top/lane_latency.tcl` at FF) has not been
run. Each failing check stands in `signoff/pending` with its figures.
The last finished layout, with `SIGNOFF PASS` at all four levels and
flat timing closed, is of commit `d4f5f22`, on the RTL before `3889389`:
one pass of `make signoff SIGNOFF_FLAGS=--record` at that commit
(`runs/clean_signoff_2.rst`, section 8) ends in `SIGNOFF PASS` at
`sdm_lane` (28 passed), `sdm_lane_eco` (29), `sdm_top` (30) and
`sdm_top_eco` (31), each with the locked limits judged and its figures
recorded in `runs/signoff.csv`. Every other layout and sign-off figure
below, and the table of builds, is of that RTL. Release 1.0 (below) is
the late change on earlier builds still, and carries the three ring
faults (`doc/release_notes.rst`).**

The builds of record are the clean run's, listed in the table below with
the sign-off runs of the pass at `d4f5f22`.

| Level | Build | Sign-off at `d4f5f22` | Setup SS | Hold FF |
| --- | --- | --- | --- | --- |
| `sdm_lane` | the committed lane chain from synthesis (`runs/clean_signoff_2.rst`, section 3) | `SIGNOFF PASS`, 28 passed | +29.7 ps | +9.6 ps |
| `sdm_top` | the committed top chain on that lane's views, ended by a last step on the routed database (`flow/top/trim.tcl`, `flow/top/swap.tcl`; section 7) | `SIGNOFF PASS`, 30 passed | +0.8 ps | +6.1 ps |
| `sdm_lane_eco` | `make lane_eco` on that lane: the change on the fences' spares and new cells, every net routed again, a repair on its own extraction, two threshold-voltage swaps with every wire kept (sections 6.1 and 7.2) | `SIGNOFF PASS`, 29 passed, frozen items unchanged | +20.0 ps | +9.3 ps |
| `sdm_top_eco` | the top's own layout on the changed lane, every layer kept (section 7.6) | `SIGNOFF PASS`, 31 passed, frozen 25 of 25 | +0.8 ps | +6.1 ps |

The top's hand-off views are in `handoff/sdm_top` and `handoff/sdm_top_eco`.

**Release 1.0** is commit `2558286`, tagged `release-1.0`. It shipped
`sdm_top_eco` on the earlier builds (top build 11's layout with lane ECO 13
in its eight places, `runs/top_route_10.rst`, `runs/lane_eco_6.rst`), with
the views that `handoff/sdm_top_eco` held at the tag, and passed `signoff
run --release` at all four levels. `doc/release_notes.rst` gives the
release on one page. Flat timing on those builds misses on the report
inputs (open items).

**RTL freeze.** The RTL is frozen at commit `270711f` (the files under
`rtl/` as they stand there). Any later change to them needs a reason from a
report, a review or a failing test, named in its commit. The late change is
applied as an ECO to this frozen design.

## Targets and measured results

Timing is at SS (0.63 V, 100 C) in the functional mode unless stated, with
scan flops, clock gates, 5% derates (10% on the register files) and 30 ps
setup uncertainty. Sign-off figures of all four levels come from the
pass of `make signoff SIGNOFF_FLAGS=--record` at commit `d4f5f22` (clean
lane, clean top, clean lane ECO and clean top ECO sign-offs; record
`runs/clean_signoff_2.rst`, section 8); the lane's and the top's are the
same as their first recorded runs on these builds (`ab7f0a8`,
`0406354`). Flat timing is `make flat_timing` and `make flat_timing_eco`
in the same pass. Bench figures come from the
runs at commit `270711f`. Figures that rest on the register files'
typical-only views are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, lane | 1.0 GHz | setup +29.7 ps (SS), +93.2 ps (TT), +126.4 ps (FF), outputs included; hold +35.0 ps (SS), +21.5 ps (TT), +9.6 ps (FF); signed off | clean lane sign-off |
| Core clock, top | 1.0 GHz | setup +0.8 ps (SS, on the report inputs), +81.0 ps (TT), +119.2 ps (FF); hold +14.4 ps (SS), +12.6 ps (TT), +6.1 ps (FF); signed off | clean top sign-off |
| Flat timing, both levels | closes | func: setup +2.4 ps (SS), hold +14.4 ps (SS), +5.5 ps (FF); shift: setup +223.6 ps, hold +6.6 ps (FF); every path through a lane pin passes (+27.9 ps setup, +14.0 ps hold at FF); east outputs +106.9 ps setup; closes | `make flat_timing` in `make signoff` at `d4f5f22` (runs/flat_timing_1.rst, section 17) |
| Flat timing, changed lane | closes | func: setup +2.5 ps (SS), hold +14.4 ps (SS), +4.9 ps (FF); shift: setup +223.7 ps, hold +4.9 ps (FF); every path through a lane pin passes (+25.7 ps setup, +14.6 ps hold at FF); closes (on release 1.0's builds it missed setup by 32.1 ps) | `make flat_timing_eco` in `make signoff` at `d4f5f22` (runs/flat_timing_1.rst, section 17) |
| Scan | full scan, chains within one clock domain | five top chains (four with two lanes each, 11,409 to 11,417 flops; 165 flops on `ring_clk`) and the lane's two chains (2,532 and 2,533 flops), every chain flushed with 0 wrong bits | `make scan_flush_top` on the final netlists of the clean run's top and lane (run with `make signoff`'s step command), `scripts/scan_flush.sh` on lane build 6 |
| Accumulator loop reserve | 80 ps at SS | loops +178.7 ps worst after the change on the clean changed lane (+173.6 ps on lane ECO 13, +322.0 ps on lane build 6 before it); the whole cone into the sum registers, forward selects included, +20.2 ps after the change (+55.6 ps before it on lane build 6) | the changed lane's loop report (`6_final_loops.txt`, clean run), `make lane_eco_loops` (runs/lane_eco_4.rst, runs/lane_eco_6.rst) |
| Late change, lane | ECO sign-off | clean changed lane: setup +20.0 ps (SS), hold +9.3 ps (FF); frozen outline, pins, pin order and clock tree; equivalence with the patched netlist; LVS, DRC, routing clean; clock-pin slew 34.2 ps (TT); port skew 25.8 ps; IR 0.414%; 70.50 mW; signed off (release 1.0's lane ECO 13: +22.9 ps, +13.1 ps) | clean lane ECO sign-off in `make signoff` at `d4f5f22`, recorded |
| Late change, top | ECO sign-off | the clean top's layout on the clean changed lane: setup +0.8 ps (SS), hold +6.1 ps (FF); frozen netlist, placement, clock tree, pins, outline and every layer (25 items); levels; hand-off views rebuilt and equal; IR 1.790%; 581.81 mW; signed off (release 1.0's: +9.9 ps, +6.6 ps) | clean top ECO sign-off in `make signoff` at `d4f5f22`, recorded |
| Throughput | 96 LLRs per cycle | 96 | bench `workload` |
| Symbol-to-LLR latency | at most 18 cycles, equal in every lane | 18 in each of the eight lanes | bench `workload` |
| Lane size | about 22,000 cells | 34,214 synthesised (32,407 logic, 5,065 flip-flops) at `METRIC_WIDTH` 12; 39,175 placed after routing | `make lane_synth`, clean lane sign-off |
| Top size | about 15,000 cells | 24,458 synthesised; 37,752 placed in the final database of the clean run's top, taps and fill apart | the top's final check |
| Lane starting utilization | 52% | 52.0% sized; 55.6% routed on lane build 6 | `make lane_floorplan`, lane sign-off 5 |
| Channels between lanes | at most 12 um | 9.98 to 10.03 um | `make top_floorplan` |
| Die aspect ratio | about 3:1 | 646 x 218 um, 2.97:1 | `scripts/check_floorplan.tcl` on the top floorplan of commit `72e086f` |
| Mirrored pin alignment | within the channel limit | 0.000 um offset | `make top_floorplan` |
| SLVT share | at most 35% | lane 13.4% of 39,175, changed lane 13.6% of 39,222, top 15.7% of 37,752 standard cells in the final databases (taps and fill apart) | the clean run's final checks of lane and top; count of the changed lane's final netlist |
| Static IR drop | 3% (0.5% lane, 2.5% top) | lane 0.414%; top 1.788% (581.25 mW in all); 2.202% together; after the change 0.414%, 1.790% (581.81 mW) and 2.203% | clean lane and top sign-offs and `make ir_split` on their reports in `make signoff` at `d4f5f22`; the ECO sign-offs and `make ir_split` on theirs |
| Clock-pin slew at TT | 60 ps (sign-off, ASAP7) | lane 36.5 ps at most over 5,065 pins; top 46.9 ps over 5,293 | clean lane and top sign-offs |
| Port-register skew | 50 ps about the mean | lane 26.0 ps; top 42.2 ps (FF; 27.1 ps at SS) | clean lane and top sign-offs |
| DRC, LVS, routing | clean | both levels: 0 router markers, DRC and LVS pass | clean lane and top sign-offs |
| Port budgets | 400 ps in, 650 ps FEC side, 45% of the ring period | in the SDC of both modes; met on every port at the top; flat timing passes on every lane port group and on the report inputs | clean top sign-off, `make flat_timing` |
| Coverage | 90% of lines and branches | lane 100% / 98.8%, top 100% / 99.7% | `signoff run --only coverage`, in CI |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 15 of 20 (top) | `signoff run --only mutants` (runs/bench_mutants_1.rst) |

The lane is 55% above the plan's cell estimate at every allowed metric width
(34,214, 35,621 and 36,740 cells at 12, 14 and 16). About 5,100 flip-flops in
thirteen pipeline ranks set the size, so `METRIC_WIDTH` is 12, the nearest
setting, and the die grows with the lane from the plan's 525 x 175 um.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog: `common/` (package, clock gate, synchronisers), `lane/`, `top/`, `macros/` (register-file simulation models) |
| `model/` | Bit-exact reference model |
| `tb/` | Self-checking testbench of `sdm_top` |
| `tests/` | Four-state reset bench, scan flush benches, test inputs, planted faults |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Tcl flow library (`lib/`) and each level's setup, floorplan, pins, power grid, clock, repair and ECO scripts, driven by make |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `scripts/` | The project's own checks (floorplan targets, four-state runs, scan flush, flat timing, IR split) |
| `doc/` | Plan, interface specification, design review, integration notes, release notes |
| `handoff/` | The top's hand-off views (`sdm_top`, and on the changed lane `sdm_top_eco`), and the releases of finished builds, which a later build unpacks instead of building the level again: the routed lane (`sdm_lane`, `make lane_release`, `LANE_RELEASE=1`), the changed lane (`sdm_lane_eco`, `make lane_eco_release`, `LANE_ECO_RELEASE=1`) and the top (`sdm_top/release`, `make top_release`, `TOP_RELEASE=1`), each with its files' SHA-256 and the digest of its inputs (`scripts/release.sh`) |
| `runs/` | Run table and run records |

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with
its ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog and KLayout.

## Use

| Command | Does |
| --- | --- |
| `make test` | What CI runs: lock, design, bench, mutants and coverage at both levels and both ECO levels, the late change's new runs on the frozen RTL, the four-state check and its planted fault, the lane flow through placement, the early sign-off runs, the top floorplan, the floorplan check with its planted fault, and the release script on stand-in files of the lane, the changed lane and the top, with nine bad inputs that must stop it, and the unfinished top's resume pack |
| `make signoff` | Rebuilds both levels to GDS, the late change on the lane and the top on it, runs `signoff run` on all four levels and the project's own scripts, and fails unless every level ends in `SIGNOFF PASS`; independent steps run side by side on 14 threads (`SIGNOFF_STEPS`, `SIGNOFF_CORES`), and `SIGNOFF_FLAGS=--record` records each level's figures; from an empty build folder it takes about 11 hours, outside CI, and a stopped run goes on where it stopped when started again on the same build folder (1 h 37 min with every build up to date) |
| `make lane_release` | Packs the finished lane's final results (database, GDS, netlists, SPEF, SDC, scan chains, routed views, stage markers and picture) into `handoff/sdm_lane`, with each file's SHA-256 and the digest of the lane's inputs (`scripts/lane_release.sh`, which calls `scripts/release.sh lane`) |
| `make lane_eco_release`, `make top_release` | The same for the finished changed lane (final results, patched synthesis netlist, loop reports, cell lists and views, into `handoff/sdm_lane_eco`) and the finished top (final results, synthesis netlist, scan chains, lane latencies, pictures and stage reports, into `handoff/sdm_top/release`) |
| `LANE_RELEASE=1` on any target | The lane's stage, check and view rules give way to one rule that unpacks `handoff/sdm_lane` into `build/sdm_lane`; it stops unless the lane's inputs (RTL, lane constraints, `flow/lane`, `flow/lib`) are those the release was built from and every file matches its hash. `make so_build_top LANE_RELEASE=1` or `make signoff LANE_RELEASE=1` then start from the released lane instead of a 4 h 20 min lane build |
| `LANE_ECO_RELEASE=1`, `TOP_RELEASE=1` on any target | As `LANE_RELEASE=1` for the changed lane (`build/sdm_lane_eco`) and the top (`build/sdm_top`), and each sets `LANE_RELEASE=1`, since both were built on the lane's release; the inputs checked are the level's RTL, constraints and flow scripts and the lane release's manifest. The top's hand-off views are then made again from the restored database by `make top_handoff`. Settings in the make files are not among the inputs: a change there needs a new build and a new release |
| `make top_resume_pack RESUME_DB=... RESUME_FILES=... RESUME_OLD=...`, `make top_resume`; `make lane_eco_resume_pack ...`, `make lane_eco_resume` | An unfinished top or changed lane: its newest finished database, the further results that the later rules read (extractions, routed repair rounds) and every smaller result, log and report are packed into `handoff/sdm_top/resume` or `handoff/sdm_lane_eco/resume` (`scripts/release.sh top_resume`, `lane_eco_resume`; their inputs take in the Makefile and the level's make file too); the resume target on another build folder unpacks them with their dates as built and makes the rest of the chain and the views, with that database and the earlier ones named in `RESUME_OLD` marked old (`make -o`), so that nothing before it is made again. The top's repair rounds then take again each round routed before, without their date check against the files they read, since the restore checked those files' content |
| `make lane_place`, `make top_place` | Each level through global placement and repair |
| `make lane_final lane_views` | The lane's clock tree, routing, repair on the routed wires, final database, GDS, picture and routed views (LEF and three Liberty corners) |
| `make top_cts`, `make top_route`, `make top_final` | The same for the top, on the lane's views, with the lane's GDS merged; its tree aims at the routed lane's mean register latency (`flow/top/lane_latency.tcl`), and after the repair rounds come the report inputs' round, an adjusting round and a last step on the routed database (`flow/top/trim.tcl`: hold buffers off report legs that miss setup, a repeater on each net over the slew limit, a route of every net, then threshold-voltage swaps made with every wire kept) |
| `make top_report_round` | A repair round on the top's last routed round whose own edits come first (`flow/top/report_inputs.tcl`: the report inputs' capture leaf and hold legs), routed whole, then fill, final database, GDS and picture |
| `make top_relink` | Puts a routed top on the current lane LEF, where the lane was finished again with the same outline and pins |
| `make top_power_sources` | Writes the bump feed points of the top's floorplan into `signoff/sdm_top.toml` |
| `make four_state`, `make four_state_netlist` | Four-state reset runs on the RTL and on both final netlists, each with a `_fault` target that must fail |
| `make scan_flush_lane`, `make scan_flush_top` | Scan shift through every chain, each with a `_broken` target that must fail |
| `make flat_timing` | Both levels' final netlists and SPEF timed flat, setup and hold at SS and hold at FF in both modes |
| `make ir_split` | The two levels' worst static drops against the 3% total |
| `make eco_src`, `make eco_frozen_tests` | The patched copy of RTL, model and bench in `build/eco/src`, and the late change's new runs on the frozen RTL, which must fail |
| `make lane_eco lane_eco_views` | The late change on the lane's final database (spares in the fences, new cells, the change's timing repair held to its cone, every net routed again with the edge strips kept clear), a repair on the routed change's own extraction with the port cones held and every net routed again, threshold-voltage swaps on the routed change with every wire kept, its GDS, netlist, SPEF, loop report and views |
| `make lane_eco_cells` | Every cell that the change adds, removes, moves or resizes, with its reason, in `runs/lane_eco_cells.txt` |
| `make top_eco`, `make top_eco_handoff`, `make flat_timing_eco` | The top's own layout put on the changed lane's LEF with its GDS merged, the hand-off views of that top (copied into `handoff/sdm_top_eco`), and flat timing with the changed lane in all eight places |
| `make top_handoff top_handoff_copy` | The top's hand-off views (LEF, Liberty at SS, TT and FF, stand-alone SDC per mode, netlists, SPEF, GDS) and the copy of the small ones into `handoff/sdm_top` |
| `make cell_breakdown` | Cell counts and area of a final database by class |

The test command is `make test`. CI calls it through `.ci/run`.

Every `make` started from the shell first runs `scripts/restamp.py`, which
gives each tracked file back the date it had when its present content was
first seen in this build folder (the list is `build/restamp.tsv`). A build
folder kept across checkouts then reruns only the stages whose inputs'
content changed. The repair rounds likewise take again a round that an
earlier run routed to the end, while nothing it reads has changed.

## Open items

Each failing check of the top with the ring node mends, and the netlist
four-state run, stands in `signoff/pending` with its figures.

- Top with the three ring node mends (status above). Commit `3889389`
  makes a lone ring header leave as it arrived (a path from
  `ring_in_valid` to `ring_out_data`) and makes the core take ring writes
  only from the 31st cycle after its reset; commit `2fa0c24` makes a
  header leave served only when the node takes its data word (interface
  specification, sections 6.1, 7.1 and 7.3). The hold step
  (`flow/top/hold.tcl`, rounds in `flow/top.mk`) reads the port
  constraints as sign-off does, one reference pin per corner; its third
  round, not yet run, takes for each input at FF the earlier of that pin
  and the flat run's estimated reference. The stage check
  (`flow/top/check.tcl`) reads its SDC before the wires, so its FF hold of
  a routed top is not the figure of record. The hold step's code repeats
  parts of `flow/top/trim.tcl` and `flow/top/swap.tcl` (swap list,
  repeater, legalising), which were not moved into a shared file because
  every routed stage reads `flow/lib/eco.tcl`.

- Flat timing on the earlier builds. Flat timing closes on the clean
  run's top and lane (targets above). On top build 11 and lane build 6,
  which carry release 1.0, it misses setup on the report inputs by 32.4 ps
  (32.1 ps with lane ECO 13 in the eight places), because that top's tree
  aimed its registers at the middle of the lane view's two clock-tree arcs,
  53.0 ps before the mean latency of the lane's registers
  (runs/flat_timing_1.rst, section 16). The tree now aims at the register
  mean, and on the clean run the flat reference lies 2.0 ps after the
  top's own; flat timing closes there with the lane and with the changed
  lane in the eight places.
- Builds from an empty folder at one commit. The pass of `make signoff`
  at `d4f5f22` reran every sign-off and script, but its builds were found
  up to date: the clean run (runs/clean_signoff_2.rst) started from an
  empty build folder and was started again in the same folder at later
  commits, and `scripts/restamp.py` kept every stage whose inputs' content
  had not changed, so each stage of its builds ran once, at the commit
  whose scripts it read. A pass of every build from an empty folder would
  take about 11 hours at 14 threads, longer than one working session. The
  top passes setup by 0.8 ps at SS only: its report inputs' legs move by
  up to 25 ps with each route of the whole top, so its last changes are
  threshold-voltage swaps made with every wire kept
  (runs/clean_signoff_2.rst, section 7).
- Design review R2: the netlist four-state run catches the lanes' pilot
  count gates and the estimator's gate, and the report buffer's gate only
  in a second pass that holds the estimator's four cleared group bits
  without reset at 0 around their first load; on the real netlists it misses `scan_out[3:0]`
  and, in the plain pass, the LLRs after the table switch
  (runs/four_state_netlist_3.rst; the same on top build 11's netlist,
  runs/top_route_10.rst, section 7, and on the clean run's netlists in
  `make signoff` at `d4f5f22`). Three runs (runs/four_state_netlist_1.rst
  to runs/four_state_netlist_3.rst) each closed part of it; the chain
  ends are symbol registers without reset, and the plain pass's unknown
  LLRs come from Icarus reading the clear of one of those group bits as
  unknown (`group_count[19]` on the netlists of record, `group_error[23]`
  on floorplan-stage netlists of the RTL at `3889389`, which the ring
  node's held write does not cause; runs/ring_node_1.rst, section 3).
  Until this commit the second pass held `group_count[19]` alone.
- The late change (ECO) is signed off at both levels; what stays open
  around it: the change is not metal-only (on the clean changed lane 59
  spares used, 550 cells added, 466 removed, then 48 cells of the
  change's own timing repair, 16 of the repair on the routed extraction
  and two threshold-voltage swaps; every cell is listed with its reason in
  `runs/lane_eco_cells.txt`, written by `make lane_eco_cells`), and the
  lane's layout below the pins and outline is routed again, so only
  outline, pins, pin order and clock tree are frozen at the lane (the top
  keeps every layer). The changed lane of record was made by the committed
  `make lane_eco` chain, restarted twice in the clean run's folder after
  fixes to its repair step (runs/clean_signoff_2.rst, sections 6.1 and
  7.2); release 1.0's lane ECO 13 was made by the same recipes run by
  hand, step by step. The whole cone into slice 0's sum registers,
  forward selects included, has 20.2 ps at SS after the change (55.6 ps
  before it on lane build 6), though each accumulator loop keeps its 80 ps
  reserve. The earlier tries and what each taught are in
  runs/lane_eco_3.rst to runs/lane_eco_6.rst.
