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

**Status: not signed off.** Both levels are routed, streamed to GDS and have
a whole `signoff run`. The lane's run (sign-off 3, on the lane of commit
`6c327d4`) passes static drop, setup and hold at every corner, routing,
DRC, LVS, equivalence, crossings, the gate runs, coverage and mutants, and
misses clock-pin slew, signal slew and port-register skew in one
accumulator. The lane flow now fences each accumulator beside its macro.
In the project's own reading of that lane's routed wires the accumulators
are clear, and the clock-pin slew falls to 113.1 ps on 27 pins of two
slices' metric registers, but that lane has not been through its repair
stage or sign-off yet. The
top's second run, on the top rebuilt at commit `5b8aef6` on the views of the
lane of `6c327d4`, passes static drop (1.78%), routing, DRC, LVS,
equivalence, crossings, the gate runs, coverage and mutants, and misses
timing, clock slew and port skew at the report buffer and 22 slew pins.
Every miss stands in `signoff/pending` with its figure.

**RTL freeze.** The RTL is frozen at commit `270711f` (the files under
`rtl/` as they stand there). Any later change to them needs a reason from a
report, a review or a failing test, named in its commit. The late change is
applied as an ECO to this frozen design.

## Targets and measured results

Timing is at SS (0.63 V, 100 C) in the functional mode unless stated, with
scan flops, clock gates, 5% derates (10% on the register files) and 30 ps
setup uncertainty. Lane figures come from the lane's third whole sign-off
run, on the lane built at commit `6c327d4` (record `runs/lane_signoff_2.rst`).
Top figures come from the top's second whole sign-off run, on the top built
with the flow of commit `5b8aef6` on that lane's views (record
`runs/top_route_4.rst`). Bench figures come from the runs at commit
`270711f`. Figures that rest on the register files' typical-only views are
estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, lane | 1.0 GHz | setup +25.3 ps (SS), +147.6 ps (TT), +215.5 ps (FF); hold +32.7 ps (SS), +20.0 ps (TT), +9.7 ps (FF) | lane sign-off 3 |
| Core clock, top | 1.0 GHz | setup -46.3 ps (SS, report buffer); hold -10.1 ps (SS), -50.9 ps (TT), -73.3 ps (FF) on the report inputs; open | top sign-off 2 |
| Flat timing, both levels | closes | setup -46.3 ps (SS), hold -53.8 ps (FF), all in the top's report buffer; through the lane pins +7.0 ps setup and +3.7 ps hold (FF) in all eight copies; east outputs +151.9 ps setup, +41.9 ps hold (FF) | `make flat_timing` (runs/flat_timing_1.rst, section 8) |
| Scan | full scan, chains within one clock domain | five top chains (four with two lanes each, 11,409 to 11,417 flops; 165 flops on `ring_clk`), every chain flushed with 0 wrong bits | `make scan_flush_top` on the rebuilt top's final netlist |
| Accumulator loop reserve | 80 ps at SS | +101.8 ps on global routes | lane global-route check (runs/lane_route_4.rst) |
| Throughput | 96 LLRs per cycle | 96 | bench `workload` |
| Symbol-to-LLR latency | at most 18 cycles, equal in every lane | 18 in each of the eight lanes | bench `workload` |
| Lane size | about 22,000 cells | 34,214 synthesised (32,407 logic, 5,065 flip-flops) at `METRIC_WIDTH` 12; 39,505 placed after routing | `make lane_synth`, lane sign-off 3 |
| Top size | about 15,000 cells | 24,458 synthesised; 35,886 after routing | top sign-off 2 (synthesis), the top's final stage check |
| Lane starting utilization | 52% | 52.0% sized, 55.8% routed | `make lane_floorplan`, lane sign-off 3 |
| Channels between lanes | at most 12 um | 9.98 to 10.03 um | `make top_floorplan` |
| Die aspect ratio | about 3:1 | 646 x 218 um, 2.97:1 | `scripts/check_floorplan.tcl` on the top floorplan of commit `72e086f` |
| Mirrored pin alignment | within the channel limit | 0.000 um offset | `make top_floorplan` |
| SLVT share | at most 35% | lane 12.9% (global route), top 15.3% (final) | lane and top stage checks |
| Static IR drop | 3% (0.5% lane, 2.5% top) | lane 0.414%; top 1.78% (VDD), 1.56% (VSS); 2.19% together | lane sign-off 3, top sign-off 2, `make ir_split` |
| Clock-pin slew at TT | 60 ps (sign-off, ASAP7) | lane 238.3 ps on 115 of 5,065 pins; top 126.2 ps on 5 of 5,293 pins; open | lane sign-off 3, top sign-off 2 |
| Port-register skew | 50 ps about the mean | lane 54.0 ps at FF, one register; top 72.3 ps at FF, 24 report buffer registers; open | lane sign-off 3, top sign-off 2 |
| DRC, LVS, routing | clean | both levels: 0 router violations, 0 DRC markers beyond the stock cells' own, LVS passed | lane sign-off 3, top sign-off 2 |
| Port budgets | 400 ps in, 650 ps FEC side, 45% of the ring period | in the SDC of both modes; at the top met on the symbol, LLR, credit and ring ports, and missed in hold on the report inputs (above); the lane's budgets were rebudgeted from flat timing (plan section 7.2) after these runs | top sign-off 2, `make flat_timing` |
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
| `make signoff` | Rebuilds both levels to GDS, runs `signoff run` on each and the project's own scripts, and fails unless both levels end in `SIGNOFF PASS`; takes hours, outside CI |
| `make lane_place`, `make top_place` | Each level through global placement and repair |
| `make lane_final lane_views` | The lane's clock tree, routing, repair on the routed wires, final database, GDS, picture and routed views (LEF and three Liberty corners) |
| `make top_cts`, `make top_route`, `make top_final` | The same for the top, on the lane's views, with the lane's GDS merged |
| `make top_power_sources` | Writes the bump feed points of the top's floorplan into `signoff/sdm_top.toml` |
| `make four_state`, `make four_state_netlist` | Four-state reset runs on the RTL and on the synthesised netlists, each with a `_fault` target that must fail |
| `make scan_flush_lane`, `make scan_flush_top` | Scan shift through every chain, each with a `_broken` target that must fail |
| `make flat_timing` | Both levels' final netlists and SPEF timed flat, setup and hold at SS and hold at FF in both modes |
| `make ir_split` | The two levels' worst static drops against the 3% total |

The test command is `make test`. CI calls it through `.ci/run`.

## Open items

Every open item stands in `signoff/pending` with its figure.

- The top's report buffer. Column 3's plain clock branch reaches the report
  buffer's registers in the east column over a last tree stage whose wire,
  about 50 um to a star of leaves, takes about 100 ps. Those registers clock
  late against the rest, which sets the top's setup miss (-46.3 ps), the
  hold misses on the 37 report inputs (-73.3 ps at FF), the port-register
  skew (72.3 ps at FF) and the clock-pin slew (126.2 ps at TT). The flow
  now gives the edge columns' plain registers a clock branch of their own
  (runs/top_cts_3.rst). Judged through global route on the same placement,
  the report inputs' hold after repair went from -92.7 ps to -18.6 ps; the
  top has not been routed or signed off with it.
- The top's 22 signal pins over the slew limit at SS (worst 388.8 ps), on
  the spine's table-write and symbol stages. At both levels the repair stage
  on the routed wires is followed by a full reroute, which changes the
  wires it judged: setup fell back to -46.3 ps at the top and -12.0 ps on
  the fenced lane after it (runs/top_route_4.rst, runs/lane_place_6.rst).
- The lane built by the current flow (accumulator fences, spare gates, new
  port budgets) is routed but has not been through its repair stage, GDS or
  sign-off. Its own reading on routed wires leaves 27 clock pins at up to
  113.1 ps at TT, on the metric registers of slices 0 and 1
  (runs/lane_place_6.rst). The top must then be built again on its views.
- `levels` at the top waits for a lane run that passes, and neither level
  is recorded in `runs/signoff.csv`.
- A missing forced-on term in a clock-gate enable is caught by the netlist
  four-state run only at the estimator's gate (design review R2).
- The late change (ECO). Its function side is in place: revision B of the
  interface specification, the model and bench patch, and the `pilots` and
  `saturate` runs, which fail on the frozen RTL and pass on the patched RTL
  with lock, design, bench, coverage and mutants passing at both ECO levels
  (runs/eco_function_1.rst). The ECO script and its sign-off are open.
