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
have a whole `signoff run`, on the lane of lane build 5 and the top of top
build 5 (records `runs/lane_route_5.rst`, `runs/top_route_5.rst`). The
lane's run (sign-off 4) passes routing, DRC, LVS, static drop, equivalence,
crossings, port-register skew, the gate runs, coverage and mutants, and
misses setup by 3.3 ps, hold by 2.5 ps at FF, clock-pin slew (66.0 ps on 5
pins) and signal slew (8 pins at 333.4 ps). The top's run (sign-off 3)
passes routing, LVS, static drop, equivalence, crossings, port-register
skew, the rebuilt hand-off views, the gate runs, coverage and mutants, and
misses setup on one lane output (-19.2 ps), hold on the report inputs
(-31.1 ps at FF), 6 clock pins, 13 slew pins and the lane abstract in its
database. Every miss stands in `signoff/pending` with its figure. The late
change has its patch, tests, ECO stage and sign-off configurations, but no
finished ECO layout, so nothing is released.

**RTL freeze.** The RTL is frozen at commit `270711f` (the files under
`rtl/` as they stand there). Any later change to them needs a reason from a
report, a review or a failing test, named in its commit. The late change is
applied as an ECO to this frozen design.

## Targets and measured results

Timing is at SS (0.63 V, 100 C) in the functional mode unless stated, with
scan flops, clock gates, 5% derates (10% on the register files) and 30 ps
setup uncertainty. Lane figures come from the lane's fourth whole sign-off
run, on lane build 5 (record `runs/lane_route_5.rst`). Top figures come from
the top's third whole sign-off run, on top build 5 with that lane's views
(record `runs/top_route_5.rst`). Flat timing is `make flat_timing` on both
final netlists and SPEF. The builds and runs were made with the flow of
commit `ee8d407`; the lane's run was made at that commit and the top's at
`00c7a2f`, which adds only the rebuilt hand-off views. Bench figures come
from the runs at commit `270711f`. Figures that rest on the register files'
typical-only views are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, lane | 1.0 GHz | setup -3.3 ps (SS, one metric endpoint), +58.6 ps (TT), +92.8 ps (FF); hold +26.4 ps (SS), +11.1 ps (TT), -2.5 ps (FF, two scan links); open | lane sign-off 4 |
| Core clock, top | 1.0 GHz | setup -19.2 ps (SS, a lane statistics output into the spine adder); hold -12.2 ps (SS), -21.3 ps (TT), -31.1 ps (FF) on the report inputs; open | top sign-off 3 |
| Flat timing, both levels | closes | func: setup -25.1 ps (SS) on the lanes' statistics outputs, hold +12.3 ps (SS), -10.6 ps (FF); shift: hold -18.6 ps (FF); through the lane pins -25.1 ps setup and -4.3 ps hold (FF); east outputs +144.8 ps setup, +43.0 ps hold (FF); open | `make flat_timing` (runs/flat_timing_1.rst, section 9) |
| Scan | full scan, chains within one clock domain | five top chains (four with two lanes each, 11,409 to 11,417 flops; 165 flops on `ring_clk`) and the lane's two chains (2,532 and 2,533 flops), every chain flushed with 0 wrong bits | `make scan_flush_top` and `scripts/scan_flush.sh` on the final netlists of top build 5 and lane build 5 |
| Accumulator loop reserve | 80 ps at SS | +320.4 ps worst of the four loops on extracted wires, on the fenced lane before its repair rounds | `make lane_eco_loops` (runs/lane_eco_1.rst) |
| Throughput | 96 LLRs per cycle | 96 | bench `workload` |
| Symbol-to-LLR latency | at most 18 cycles, equal in every lane | 18 in each of the eight lanes | bench `workload` |
| Lane size | about 22,000 cells | 34,214 synthesised (32,407 logic, 5,065 flip-flops) at `METRIC_WIDTH` 12; 38,676 placed after routing | `make lane_synth`, lane sign-off 4 |
| Top size | about 15,000 cells | 24,458 synthesised; 35,774 in the final database of top build 5, taps and fill apart | top sign-off 2 (synthesis), count on the final database |
| Lane starting utilization | 52% | 52.0% sized, 55.3% routed | `make lane_floorplan`, lane sign-off 4 |
| Channels between lanes | at most 12 um | 9.98 to 10.03 um | `make top_floorplan` |
| Die aspect ratio | about 3:1 | 646 x 218 um, 2.97:1 | `scripts/check_floorplan.tcl` on the top floorplan of commit `72e086f` |
| Mirrored pin alignment | within the channel limit | 0.000 um offset | `make top_floorplan` |
| SLVT share | at most 35% | lane 13.5%, top 15.9% of the standard cells in the final databases (taps and fill apart) | count on the final databases of lane build 5 and top build 5 |
| Static IR drop | 3% (0.5% lane, 2.5% top) | lane 0.414%; top 1.78% (VDD), 1.56% (VSS) with the lanes' power, 2.19% together. Top sign-off 3 read 0.435% with no power in the lanes (its note: a lane's power is only what its Liberty states, and the lane views state none; why sign-off 2 counted them was not found), so that figure is not counted | lane sign-off 4, top sign-off 2, `make ir_split` (sign-off 2 figures) |
| Clock-pin slew at TT | 60 ps (sign-off, ASAP7) | lane 66.0 ps on 5 of 5,065 pins; top 78.1 ps on 6 of 5,293 pins; open | lane sign-off 4, top sign-off 3 |
| Port-register skew | 50 ps about the mean | lane 36.9 ps; top within the bound at every corner | lane sign-off 4, top sign-off 3 |
| DRC, LVS, routing | clean | both levels: 0 router violations, 0 DRC markers beyond the stock cells' own, LVS passed | lane sign-off 4, top sign-off 3 |
| Port budgets | 400 ps in, 650 ps FEC side, 45% of the ring period | in the SDC of both modes; at the top met on the symbol, LLR, credit and ring ports, and missed in hold on the report inputs (above); the lanes' statistics outputs miss in flat timing and are the group to rebudget | top sign-off 3, `make flat_timing` |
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
| `make top_power_sources` | Writes the bump feed points of the top's floorplan into `signoff/sdm_top.toml` |
| `make four_state`, `make four_state_netlist` | Four-state reset runs on the RTL and on both final netlists, each with a `_fault` target that must fail |
| `make scan_flush_lane`, `make scan_flush_top` | Scan shift through every chain, each with a `_broken` target that must fail |
| `make flat_timing` | Both levels' final netlists and SPEF timed flat, setup and hold at SS and hold at FF in both modes |
| `make ir_split` | The two levels' worst static drops against the 3% total |
| `make eco_src`, `make eco_frozen_tests` | The patched copy of RTL, model and bench in `build/eco/src`, and the late change's new runs on the frozen RTL, which must fail |
| `make lane_eco lane_eco_views` | The late change on the lane's final database (spares in the fences, new cells, routing), its GDS, netlist, SPEF and views |
| `make top_eco`, `make flat_timing_eco` | The top's own layout with the changed lane's GDS merged, and flat timing with the changed lane in all eight places |
| `make top_handoff top_handoff_copy` | The top's hand-off views (LEF, Liberty at SS, TT and FF, stand-alone SDC per mode, netlists, SPEF, GDS) and the copy of the small ones into `handoff/sdm_top` |
| `make cell_breakdown` | Cell counts and area of a final database by class |

The test command is `make test`. CI calls it through `.ci/run`.

## Open items

Every open item stands in `signoff/pending` with its figure.

- Timing at both levels misses by small margins. The lane misses setup by
  3.3 ps on one metric endpoint and hold by 2.5 ps at FF on two scan links;
  a second repair round closed both (two SLVT swaps and 21 hold buffers)
  but its incremental route did not finish (runs/lane_route_5.rst,
  section 6). The top misses setup by 19.2 ps on a lane statistics output
  into the spine adder, and hold on the report inputs (-31.1 ps at FF),
  whose registers still clock late in the east column. Flat timing misses
  25.1 ps of setup on the same statistics outputs and 10.6 ps (func) and
  18.6 ps (shift) of hold at FF; the lanes' statistics outputs are the port
  group to rebudget.
- The repair rounds on the routed wires route only the nets they change,
  but on both levels the router then rips up nets that kept their wires and
  stops on their pins (`DRT-1231`) or stalls at a few hundred violations.
  The rounds of record were routed whole. A swap of threshold voltage
  without routing left its nets open in the GDS, so swapped cells' nets are
  routed again.
- Clock-pin slew at TT: 5 lane pins at 66.0 ps on one leaf whose registers
  lie 16 um apart, and 6 top pins at 78.1 ps on `u_sym_stage1` (limit 60).
  The tree builder bounds no leaf span on nets under 200 sinks, so the
  leaves are the flow's own to split.
- Signal slew at SS: 8 lane pins at up to 333.4 ps and 13 top pins at up to
  363.6 ps (limit 320), on the spine's LLR and symbol stages.
- The top's database carries the lane abstract read at its floorplan, from
  the lane of `6c327d4`: the obstruction rectangles on 11 layers differ from
  the final lane's LEF (`macros` check). Pins and outline are the same. The
  top must be built again from its floorplan on the final lane's views.
- `levels` at the top waits for a lane run that passes, and neither level
  is recorded in `runs/signoff.csv`.
- Design review R2: the netlist four-state run now covers the lanes' pilot
  count gates and the estimator's gate through two minimum-length frames,
  but not the report buffer's, and on the real netlists it misses
  `scan_out[3:0]` and, through Icarus pessimism, the LLRs after the table
  switch (runs/four_state_netlist_2.rst).
- The late change (ECO). Revision B of the interface specification, the
  model and bench patch and the `pilots` and `saturate` runs are in place
  and run in CI on both ECO levels (runs/eco_function_1.rst). The ECO stage
  (`make lane_eco`) maps the changed cones onto the fences' spares and new
  cells (runs/lane_eco_1.rst); on the fenced lane its incremental route
  stopped in the router, and it now routes the whole lane. Its run on the
  lane of record was not finished when these figures were taken, so no ECO
  sign-off, hand-off of the changed top or release exists.
