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
the east column, and the top's M7 wires in orange. The routed lane is shown
in `doc/images/sdm_lane_routed.png`.

**Status: not signed off.** Both levels are routed, streamed to GDS and
have a whole `signoff run`: the lane of lane build 5 (sign-off 4, record
`runs/lane_route_5.rst`) and the top of top build 7 on that lane's views
(sign-off 5, record `runs/top_route_7.rst`). The lane's run passes routing,
DRC, LVS, static drop, equivalence, crossings, port-register skew, the gate
runs, coverage and mutants, and misses setup by 3.3 ps, hold by 2.5 ps at
FF, clock-pin slew (66.0 ps on 5 pins) and signal slew (8 pins at
333.4 ps). The top's run ends open with no failed check: it passes setup
and hold at SS, routing, DRC, LVS, macros, clocks, static drop and power
with the lanes, equivalence, crossings, the rebuilt hand-off views, the
gate runs, coverage and mutants, and misses hold on the report inputs at
TT and FF (-20.0 ps at FF), one slew pin by 2.1 ps and `levels`, which
waits for a passing lane. Every miss stands in `signoff/pending` with its
figure. The late change has its patch, tests, ECO stage and sign-off
configurations, but its run on lane build 5 did not finish its whole-lane
route in three hours and was stopped (runs/lane_eco_2.rst), so no ECO
layout, ECO sign-off, changed top or release exists.

**RTL freeze.** The RTL is frozen at commit `270711f` (the files under
`rtl/` as they stand there). Any later change to them needs a reason from a
report, a review or a failing test, named in its commit. The late change is
applied as an ECO to this frozen design.

## Targets and measured results

Timing is at SS (0.63 V, 100 C) in the functional mode unless stated, with
scan flops, clock gates, 5% derates (10% on the register files) and 30 ps
setup uncertainty. Lane figures come from the lane's fourth whole sign-off
run, on lane build 5 (record `runs/lane_route_5.rst`, flow of commit
`ee8d407`). Top figures come from the top's fifth whole sign-off run, on
top build 7 with that lane's views (record `runs/top_route_7.rst`), made
with the flow and sign-off files of commit `0147f45` and the pending list
committed in `c018e6a`. Flat timing is `make
flat_timing` on both final netlists and SPEF. Bench figures come from the
runs at commit `270711f`. Figures that rest on the register files'
typical-only views are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, lane | 1.0 GHz | setup -3.3 ps (SS, one metric endpoint), +58.6 ps (TT), +92.8 ps (FF); hold +26.4 ps (SS), +11.1 ps (TT), -2.5 ps (FF, two scan links); open | lane sign-off 4 |
| Core clock, top | 1.0 GHz | setup +0.8 ps (SS), +83.4 ps (TT), +126.0 ps (FF); hold +0.8 ps (SS), -8.3 ps (TT) and -20.0 ps (FF) on the report inputs; open | top sign-off 5 |
| Flat timing, both levels | closes | func: setup -41.3 ps (SS) on the report inputs, hold +0.8 ps (SS), -6.6 ps (FF); shift: hold -9.5 ps (FF); every path through a lane pin passes (+21.4 ps setup, +3.8 ps hold at FF); east outputs +142.7 ps setup, +43.1 ps hold (FF); open | `make flat_timing` on top build 7 and lane build 5 (runs/flat_timing_1.rst, section 11) |
| Scan | full scan, chains within one clock domain | five top chains (four with two lanes each, 11,409 to 11,417 flops; 165 flops on `ring_clk`) and the lane's two chains (2,532 and 2,533 flops), every chain flushed with 0 wrong bits | `make scan_flush_top` on the final netlists of top build 7 and lane build 5, `scripts/scan_flush.sh` on lane build 5 |
| Accumulator loop reserve | 80 ps at SS | +320.4 ps worst of the four loops on extracted wires, on the fenced lane before its repair rounds | `make lane_eco_loops` (runs/lane_eco_1.rst) |
| Throughput | 96 LLRs per cycle | 96 | bench `workload` |
| Symbol-to-LLR latency | at most 18 cycles, equal in every lane | 18 in each of the eight lanes | bench `workload` |
| Lane size | about 22,000 cells | 34,214 synthesised (32,407 logic, 5,065 flip-flops) at `METRIC_WIDTH` 12; 38,676 placed after routing | `make lane_synth`, lane sign-off 4 |
| Top size | about 15,000 cells | 24,458 synthesised; 37,253 placed in the final database of top build 7, taps and fill apart | top sign-off 5 |
| Lane starting utilization | 52% | 52.0% sized, 55.3% routed | `make lane_floorplan`, lane sign-off 4 |
| Channels between lanes | at most 12 um | 9.98 to 10.03 um | `make top_floorplan` |
| Die aspect ratio | about 3:1 | 646 x 218 um, 2.97:1 | `scripts/check_floorplan.tcl` on the top floorplan of commit `72e086f` |
| Mirrored pin alignment | within the channel limit | 0.000 um offset | `make top_floorplan` |
| SLVT share | at most 35% | lane 13.5%, top 15.3% of the standard cells in the final databases (taps and fill apart) | count on the final databases of lane build 5 and top build 7 |
| Static IR drop | 3% (0.5% lane, 2.5% top) | lane 0.414%; top 1.78% with each lane counted at its own run's 69.97 mW (577.5 mW in all); 2.19% together | lane sign-off 4, top sign-off 5, `make ir_split` |
| Clock-pin slew at TT | 60 ps (sign-off, ASAP7) | lane 66.0 ps on 5 of 5,065 pins, open; top passes. Lane build 6, a trial with split leaves, read 35.6 ps at most on its routed wires | lane sign-off 4, top sign-off 5, runs/lane_route_6.rst |
| Port-register skew | 50 ps about the mean | lane 36.9 ps; top within the bound at every corner | lane sign-off 4, top sign-off 5 |
| DRC, LVS, routing | clean | both levels: 0 router markers, DRC and LVS pass | lane sign-off 4, top sign-off 5 |
| Port budgets | 400 ps in, 650 ps FEC side, 45% of the ring period | in the SDC of both modes; at the top met in setup on every port and in hold on all but the report inputs (above); flat timing passes on every lane port group | top sign-off 5, `make flat_timing` |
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
| `doc/` | Plan, interface specification, design review, integration notes |
| `runs/` | Run table and run records |

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with
its ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog and KLayout.

## Use

| Command | Does |
| --- | --- |
| `make test` | What CI runs: lock, design, bench, mutants and coverage at both levels and both ECO levels, the late change's new runs on the frozen RTL, the four-state check and its planted fault, the lane flow through placement, the early sign-off runs, the top floorplan and the floorplan check with its planted fault |
| `make signoff` | Rebuilds both levels to GDS, the late change on the lane and the top on it, runs `signoff run` on all four levels and the project's own scripts, and fails unless every level ends in `SIGNOFF PASS`; takes hours, outside CI |
| `make lane_place`, `make top_place` | Each level through global placement and repair |
| `make lane_final lane_views` | The lane's clock tree, routing, repair on the routed wires, final database, GDS, picture and routed views (LEF and three Liberty corners) |
| `make top_cts`, `make top_route`, `make top_final` | The same for the top, on the lane's views, with the lane's GDS merged |
| `make top_relink` | Puts a routed top on the current lane LEF, where the lane was finished again with the same outline and pins |
| `make top_power_sources` | Writes the bump feed points of the top's floorplan into `signoff/sdm_top.toml` |
| `make four_state`, `make four_state_netlist` | Four-state reset runs on the RTL and on both final netlists, each with a `_fault` target that must fail |
| `make scan_flush_lane`, `make scan_flush_top` | Scan shift through every chain, each with a `_broken` target that must fail |
| `make flat_timing` | Both levels' final netlists and SPEF timed flat, setup and hold at SS and hold at FF in both modes |
| `make ir_split` | The two levels' worst static drops against the 3% total |
| `make eco_src`, `make eco_frozen_tests` | The patched copy of RTL, model and bench in `build/eco/src`, and the late change's new runs on the frozen RTL, which must fail |
| `make lane_eco lane_eco_views` | The late change on the lane's final database (spares in the fences, new cells, routing), its GDS, netlist, SPEF and views |
| `make top_eco`, `make flat_timing_eco` | The top's own layout put on the changed lane's LEF with its GDS merged, and flat timing with the changed lane in all eight places |
| `make top_handoff top_handoff_copy` | The top's hand-off views (LEF, Liberty at SS, TT and FF, stand-alone SDC per mode, netlists, SPEF, GDS) and the copy of the small ones into `handoff/sdm_top` |
| `make cell_breakdown` | Cell counts and area of a final database by class |

The test command is `make test`. CI calls it through `.ci/run`.

## Open items

Every open item stands in `signoff/pending` with its figure.

- Lane timing misses by small margins: setup by 3.3 ps on one metric
  endpoint and hold by 2.5 ps at FF on two scan links (lane sign-off 4).
  Repair rounds routed whole move slack on wires they never judged, by
  10 to 18 ps on the lane. Lane build 6 repaired to 25 ps of setup and
  15 ps of hold margin and still came out at -4.5 ps of setup
  (runs/lane_route_6.rst).
- Top hold: the report inputs miss by 20.0 ps at FF and 8.3 ps at TT.
  Flat timing misses setup by 41.3 ps on the same inputs, because the flat
  mean clock arrival counts the lanes' registers. The report buffer's
  branch of the tree clocks early at SS and late at FF against the mean;
  the fix is to move that branch to the mean at both corners
  (runs/flat_timing_1.rst, sections 10 and 11).
- Clock-pin slew at TT: 5 lane pins at 66.0 ps (limit 60). The repair
  rounds now split slow leaves, one buffer for each group of far
  registers; the top passes with them (sign-off 5), and lane build 6 read
  35.6 ps at most, but the lane of record predates them.
- Signal slew at SS: 8 lane pins at up to 333.4 ps and one top pin at
  322.1 ps (limit 320). On lane build 6 the rounds' long-wire buffers gave
  28 pins; a round judges the nets it creates without parasitics, which is
  the likely cause, not checked.
- `make signoff` from a clean checkout has not been run on this flow. The
  builds of record were made stage by stage from earlier builds: top build
  7 from top build 6's second round, put on the final lane LEF
  (`flow/top/relink.py`, because a top routed on an older abstract read 199
  routing markers in sign-off 4) and routed again. A clean rebuild runs the
  same scripts from synthesis and will not repeat their figures exactly.
- `levels` at the top waits for a lane run that passes, and neither level
  is recorded in `runs/signoff.csv`.
- Design review R2: the netlist four-state run covers the lanes' pilot
  count gates and the estimator's gate through two minimum-length frames,
  but not the report buffer's, and on the real netlists it misses
  `scan_out[3:0]` and, through Icarus pessimism, the LLRs after the table
  switch (runs/four_state_netlist_2.rst).
- The late change (ECO). Revision B of the interface specification, the
  model and bench patch and the `pilots` and `saturate` runs are in place
  and run in CI on both ECO levels (runs/eco_function_1.rst). The ECO stage
  (`make lane_eco`) maps the changed cones onto the fences' spares and new
  cells and routes the whole lane again (runs/lane_eco_1.rst). On lane
  build 5 that route ran for three hours without finishing, against about
  an hour for a whole route of the lane, and was stopped. Its progress
  was not visible, because the stage captures the router's output to look
  for pins without access (runs/lane_eco_2.rst). The ECO sign-off
  runs, the top on the changed lane, the hand-off of the changed top and
  release 1.0 wait for it.
