# Okanagan-SDM

Okanagan-SDM is the shaped-constellation soft demapper of an 800G coherent
optical DSP. Each cycle it takes eight dual-polarization symbols (four signed
8-bit PAM-8 samples, a subcarrier and a pilot flag each) and returns 96
six-bit LLRs 18 cycles later. Eight mirrored lane partitions (`sdm_lane`,
`u_lane0` to `u_lane7`) do the demapping around a central spine, and a shared
estimator renews each lane's noise and prior tables from decision-directed
statistics and FEC decoder reports at every frame end. The core clock is
1.0 GHz, the register ring runs at 200 MHz, and the kit is ASAP7.

![Placed top level](doc/images/sdm_top_placed.png)

The picture shows the placed top level: four lanes north of the spine (R0),
their mirror images south (MX), the spine registers between them and the
estimator and report buffer in the east column. The routed lane is shown in
`doc/images/sdm_lane_routed.png`.

**Status: not signed off.** The lane is routed and streamed to GDS, and its
whole `signoff run` passes static drop, setup and hold at every corner,
routing, DRC, LVS, equivalence, crossings, the gate runs, coverage and
mutants, but misses
clock-pin slew, signal slew and port-register skew in one accumulator. The
top is placed, its clock tree is built on the lane's routed views and its
detailed route ends with 0 violations; its final database and GDS exist,
its scan flush passes on the final netlists, and it has no `signoff run`. Every miss stands in
`signoff/pending` with its figure.

**RTL freeze.** The RTL is frozen at commit `270711f` (the files under
`rtl/` as they stand there). Any later change to them needs a reason from a
report, a review or a failing test, named in its commit. The late change is
applied as an ECO to this frozen design.

## Targets and measured results

Timing is at SS (0.63 V, 100 C) in the functional mode unless stated, with
scan flops, clock gates, 5% derates (10% on the register files) and 30 ps
setup uncertainty. Lane figures come from the lane's third whole sign-off
run, on the lane built at commit `6c327d4` (record `runs/lane_signoff_2.rst`),
unless the last column names another run; its timing, drop and power equal
those of the second run. Bench figures come from the runs
at commit `270711f`. Figures that rest on the register files' typical-only
views are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, lane | 1.0 GHz | setup +25.3 ps (SS), +147.6 ps (TT), +215.5 ps (FF); hold +32.7 ps (SS), +20.0 ps (TT), +9.7 ps (FF) | lane sign-off 3 |
| Core clock, top | 1.0 GHz | clock tree on the routed lane views: setup -161.4 ps (a scan link), hold -11.6 ps (SS), -101.9 ps (FF); open | `make top_cts` (runs/top_cts_2.rst) |
| Accumulator loop reserve | 80 ps at SS | +101.8 ps on global routes | lane global-route check (runs/lane_route_4.rst) |
| Throughput | 96 LLRs per cycle | 96 | bench `workload` |
| Symbol-to-LLR latency | at most 18 cycles, equal in every lane | 18 in each of the eight lanes | bench `workload` |
| Lane size | about 22,000 cells | 34,214 synthesised (32,407 logic, 5,065 flip-flops) at `METRIC_WIDTH` 12; 39,505 placed after routing | `make lane_synth`, lane sign-off 3 |
| Top size | about 15,000 cells | 24,458 synthesised | `signoff run --only size` on the top |
| Lane starting utilization | 52% | 52.0% sized, 55.8% routed | `make lane_floorplan`, lane sign-off 3 |
| Channels between lanes | at most 12 um | 9.98 to 10.03 um | `make top_floorplan` |
| Die aspect ratio | about 3:1 | 646 x 218 um, 2.97:1 | `scripts/check_floorplan.tcl` on the top floorplan of commit `72e086f` |
| Mirrored pin alignment | within the channel limit | 0.000 um offset | `make top_floorplan` |
| SLVT share | at most 35% | lane 12.9% (global route), top 16.1% (clock tree) | lane and top stage checks |
| Static IR drop | 3% (0.5% lane, 2.5% top) | lane 0.414% (VSS), 0.407% (VDD); top not measured | lane sign-off 3 |
| Clock-pin slew at TT | 60 ps (sign-off, ASAP7) | lane 238.3 ps on 115 of 5,065 pins; open | lane sign-off 3 |
| Port-register skew | 50 ps about the mean | lane 54.0 ps at FF, one register; open | lane sign-off 3 |
| Lane DRC, LVS, routing | clean | 0 router violations, 0 DRC markers beyond the stock cells' own, LVS passed | lane sign-off 3 (runs/lane_signoff_2.rst) |
| Port budgets | 400 ps in, 650 ps FEC side, 45% of the ring period | in the SDC of both modes; flat timing of both final netlists: east outputs +169.1 ps setup (SS), +34.5 ps hold (FF); lane pins +11.5 ps setup in all eight copies | `make flat_timing` (runs/flat_timing_1.rst) |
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
| `make test` | What CI runs: lock, design, bench, mutants and coverage at both levels, the four-state check and its planted fault, the lane flow through placement, the early sign-off runs, the top floorplan and the floorplan check with its planted fault |
| `make signoff` | Rebuilds both levels to GDS, runs `signoff run` on each and the project's own scripts, and fails unless both levels end in `SIGNOFF PASS`; takes hours, outside CI |
| `make lane_place`, `make top_place` | Each level through global placement and repair |
| `make lane_final lane_views` | The lane's clock tree, routing, repair on the routed wires, final database, GDS, picture and routed views (LEF and three Liberty corners) |
| `make top_cts`, `make top_route`, `make top_final` | The same for the top, on the lane's views, with the lane's GDS merged |
| `make four_state`, `make four_state_netlist` | Four-state reset runs on the RTL and on the synthesised netlists, each with a `_fault` target that must fail |
| `make scan_flush_lane`, `make scan_flush_top` | Scan shift through every chain, each with a `_broken` target that must fail |
| `make flat_timing` | Both levels' final netlists and SPEF timed flat, setup and hold at SS and hold at FF in both modes |
| `make ir_split` | The two levels' worst static drops against the 3% total |

The test command is `make test`. CI calls it through `.ci/run`.

## Open items

Every open item stands in `signoff/pending` with its figure.

- The lane's clock-pin slew (238.3 ps against 60 ps at TT), 18 signal pins
  over the slew limit and one port register 1 to 4 ps over the skew bound,
  all in the slice 2 accumulator, whose logic the placer spreads away from
  its macro's pins.
- The top's `signoff run` and its flow checks after routing; on global routes its
  repair left setup -53.0 ps and hold -80.3 ps on the report buffer, which
  needs a repair stage on its routed wires like the lane's.
- Flat timing on both levels' final netlists misses setup at SS by 105.1 ps
  (66.6 ps without scan data, in the top's logic) and hold at FF by 39.5
  ps; paths through the lane pins meet setup in all eight copies (+11.5 ps)
  and miss hold at FF by 8.8 ps (runs/flat_timing_1.rst). The lane's port
  budgets are not changed yet.
- A missing forced-on term in a clock-gate enable is caught by the netlist
  four-state run only at the estimator's gate (design review R2).
- The top's SLVT share is reported by its stage checks but not held to 35%.
- The late change (ECO).
