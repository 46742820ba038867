=================
Okanagan-SDM runs
=================

The table below lists the flow runs of both levels, in order. Timing is at
SS in the functional mode unless the stage says FF, in ps, with the scan
flops, clock gates, 5% derates (10% on the register files) and 30 ps setup
uncertainty. Before the clock tree, clocks are ideal and hold is not judged.
Area is standard-cell area in um2. A dash means the figure does not exist at
that stage. The records named in the last column give the cause and fix of
each run that decided something.

.. list-table::
   :header-rows: 1
   :widths: 9 14 8 8 8 8 7 8 30

   * - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record, note
   * - lane
     - synthesis
     - +174.4
     - 0
     - .
     - .
     - .
     - 4,744.7
     - lane_synth_1, METRIC_WIDTH 14, 35,621 cells
   * - lane
     - placement
     - failed
     - .
     - .
     - .
     - .
     - .
     - lane_place_1, end caps outside rows (DPL-0033)
   * - lane
     - placement
     - failed
     - .
     - .
     - .
     - .
     - .
     - lane_place_2, 2,108 unconnected supply pins
   * - lane
     - placement
     - +102.0
     - 0
     - .
     - .
     - .
     - 5,332.7
     - lane_place_3, first clean placed lane
   * - lane
     - synthesis
     - +197.1
     - 0
     - .
     - .
     - .
     - 4,556.2
     - METRIC_WIDTH 12, 34,214 cells
   * - lane
     - placement
     - +125.9
     - 0
     - .
     - .
     - .
     - 5,126.9
     - lane_place_4 and 5, 52.1% utilisation
   * - lane
     - clock tree
     - -16.2
     - -16.2
     - -73.5
     - .
     - .
     - 5,613.8
     - lane_cts_1, SRAM clock pins on a late branch, loop -16.2
   * - lane
     - placement
     - +123.9
     - 0
     - .
     - .
     - .
     - 4,905.5
     - lane_scan_1, chains stitched, 5,067 tie cells removed
   * - lane
     - clock tree
     - +81.7
     - 0
     - +34.3
     - .
     - .
     - 5,445.5
     - lane_cts_2 and 3, SRAM clocks by their own buffers, loop +158.9
   * - lane
     - clock tree, FF
     - +237.4
     - 0
     - +14.7
     - .
     - .
     - 5,445.5
     - 
   * - lane
     - global route
     - +33.5
     - 0
     - +19.1
     - 0
     - .
     - 5,524.6
     - lane_route_1 and 2, loop +124.6
   * - lane
     - global route, FF
     - +234.2
     - 0
     - -30.7
     - 0
     - .
     - 5,524.6
     - 
   * - lane
     - final, extracted
     - +125.6
     - 0
     - -31.2
     - 0
     - 0
     - 5,524.6
     - lane_route_3, loop +194.5, hold open
   * - lane
     - final, extracted, FF
     - +270.0
     - 0
     - -28.8
     - 0
     - 0
     - 5,524.6
     - 
   * - top
     - synthesis
     - +168.1
     - 0
     - -7.9
     - .
     - .
     - 3,607.0
     - 22,977 logic cells
   * - top
     - placement
     - +12.3
     - 0
     - +12.0
     - .
     - .
     - 4,623
     - top_place_1, pin registers moved to their edges
   * - top
     - placement
     - -9.8
     - -18.8
     - +11.9
     - .
     - .
     - 4,441.1
     - chains stitched, 5,314 tie cells removed
   * - top
     - clock tree
     - -21.5
     - -40.3
     - -78.5
     - .
     - .
     - 5,256
     - top_cts_trial and top_cts_1, on the placed lane views
   * - top
     - clock tree, FF
     - +142.3
     - 0
     - -124.5
     - .
     - .
     - 5,256
     - 
   * - top
     - global route
     - +0.7
     - 0
     - -39.3
     - 0
     - .
     - .
     - both corners in one session
   * - top
     - detailed route
     - .
     - .
     - .
     - 0
     - 2,883
     - .
     - top_route_1, stopped in the fourth pass
   * - lane
     - clock tree
     - +76.3
     - 0
     - +32.1
     - .
     - .
     - .
     - lane_route_4, grid at 1.296 um, 12 um leaves
   * - lane
     - clock tree, FF
     - +241.8
     - 0
     - +12.9
     - .
     - .
     - .
     - 
   * - lane
     - global route
     - -12.5
     - -12.5
     - +26.4
     - 0
     - .
     - .
     - lane_route_4, 227 ps skew in slice 2, check failed
   * - lane
     - route, repaired
     - +30.8
     - 0
     - +8.5
     - 0
     - 0
     - .
     - lane_route_4, patches lost before writing
   * - lane
     - sign-off 2
     - +25.3
     - 0
     - +9.7
     - 0
     - 21,953
     - 5,601.4
     - lane_signoff_2, drop 0.414%
   * - lane
     - sign-off 3
     - +25.3
     - 0
     - +9.7
     - 0
     - 0
     - 5,601.4
     - lane_signoff_2, clock slew and 18 slew pins open
   * - top
     - clock tree
     - -161.4
     - -434.4
     - -11.6
     - .
     - .
     - 5,003.7
     - top_cts_2, routed lane views
   * - top
     - clock tree, FF
     - +6.7
     - 0
     - -101.9
     - .
     - .
     - 5,003.7
     - 
   * - top
     - global route
     - -53.0
     - .
     - -80.3
     - 0
     - .
     - .
     - top_cts_2, M4 at 0.20, scratch copy
   * - top
     - detailed route
     - .
     - .
     - .
     - 0
     - 0
     - .
     - top_route_3, 0 violations in 50 min, fill failed

   * - lane
     - placement
     - +35.1
     - 0
     - .
     - .
     - .
     - 4,925.4
     - lane_place_6, accumulator fences, 136 spare gates, st_* at 750 ps
   * - lane
     - clock tree
     - +27.8
     - 0
     - +31.2
     - .
     - .
     - 5,477.9
     - lane_place_6, loop +169.4, clock-pin slew 48.8 ps at TT estimated
   * - lane
     - clock tree, FF
     - +109.8
     - 0
     - +14.4
     - .
     - .
     - 5,477.9
     - 
   * - lane
     - global route
     - +6.5
     - 0
     - +33.6
     - 0
     - .
     - 5,529.8
     - lane_place_6, loop +154.3, 22 hold buffers
   * - lane
     - global route, FF
     - +126.4
     - 0
     - -6.2
     - 0
     - .
     - 5,529.8
     - 
   * - lane
     - detailed route
     - +78.4
     - 0
     - +7.3
     - 0
     - 0
     - 5,529.8
     - lane_place_6, 81 min, before the repair stage, which was stopped
   * - lane
     - detailed route, FF
     - +140.3
     - 0
     - -26.1
     - 0
     - 0
     - 5,529.8
     - 
   * - top
     - sign-off 1
     - -59.2
     - .
     - -60.1
     - 0
     - 0
     - 5,074.4
     - top_signoff_1, drop 2.95%, scan_in[3] link
   * - top
     - clock tree
     - -16.1
     - -141.2
     - -62.7
     - .
     - .
     - 5,010.5
     - top_route_4, trunk fixed, chains from the west column
   * - top
     - clock tree, FF
     - +105.9
     - 0
     - -98.8
     - .
     - .
     - 5,010.5
     - 
   * - top
     - global route
     - +0.7
     - 0
     - -92.7
     - 0
     - .
     - .
     - top_route_4, report inputs left by the repair
   * - top
     - detailed route
     - .
     - .
     - .
     - 0
     - 0
     - .
     - top_route_4, 0 violations in 41 min
   * - top
     - final, repaired
     - -46.3
     - -280.9
     - -17.6
     - 0
     - 0
     - 5,114.9
     - top_route_4, repair on routed wires and full reroute
   * - top
     - final, repaired, FF
     - +154.1
     - 0
     - -59.9
     - 0
     - 0
     - 5,114.9
     - 
   * - top
     - sign-off 2
     - -46.3
     - .
     - -73.3
     - 0
     - 0
     - 5,114.9
     - top_route_4, drop 1.78%, report buffer clock open
   * - top
     - clock tree
     - -18.0
     - -181.6
     - -63.0
     - .
     - .
     - .
     - top_cts_3, edge columns as branches, port registers -13.7 to +8.9
   * - top
     - clock tree, FF
     - +157.4
     - 0
     - -98.9
     - .
     - .
     - .
     - 
   * - top
     - global route
     - +1.4
     - 0
     - -18.6
     - 0
     - .
     - .
     - top_cts_3, 4 hold buffers, report inputs left
   * - lane
     - clock tree, build 4
     - +31.0
     - 0
     - +31.0
     - .
     - .
     - 5,473.5
     - lane_route_5, leaf buffers moved at the tree (not kept)
   * - lane
     - global route, build 4
     - -170.1
     - -1,517.6
     - +28.2
     - 0
     - .
     - 5,518.2
     - lane_route_5, one net sent 42 um out of its way; detailed route killed for memory
   * - lane
     - repair round 1, build 5
     - +6.2
     - .
     - -8.4
     - 0
     - 0
     - 5,529.8
     - lane_route_5, before; both corners loaded; 39 leaves moved
   * - lane
     - repair round 1 routed
     - -11.9
     - .
     - -2.5
     - 0
     - 0
     - .
     - lane_route_5, whole reroute after the incremental one stalled
   * - lane
     - sign-off 4
     - -3.3
     - .
     - -2.5
     - 0
     - 0
     - 5,533.5
     - lane_route_5, lane of record
   * - top
     - clock tree, build 5
     - -83.3
     - -2,626.4
     - -83.7
     - .
     - .
     - .
     - top_route_5, on the fenced lane's views
   * - top
     - clock tree, build 5, FF
     - +89.4
     - 0
     - -110.0
     - .
     - .
     - .
     - 
   * - top
     - global route, build 5
     - +0.7
     - 0
     - -12.5
     - 0
     - .
     - .
     - top_route_5, report inputs left
   * - top
     - repair round 1
     - -52.2
     - .
     - -9.0
     - 0
     - 0
     - .
     - top_route_5, before; routed whole after
   * - top
     - sign-off 3
     - -19.2
     - .
     - -31.1
     - 0
     - 0
     - .
     - top_route_5, lane build 5's views
   * - lane
     - repair round 1 routed, build 6
     - -4.5
     - .
     - +1.4
     - 0
     - 0
     - .
     - lane_route_6, split leaves and margins; 28 slew pins; trial, not finished
   * - top
     - repair round 2, build 6
     - -19.2
     - .
     - -25.5
     - 0
     - 0
     - .
     - top_route_6, before, with the wires read before the constraints
   * - top
     - repair round 2 routed
     - +8.3
     - .
     - -13.5
     - 0
     - 0
     - .
     - top_route_6, whole reroute
   * - top
     - sign-off 4
     - +1.5
     - .
     - -18.6
     - 0
     - 199
     - 5,238.3
     - top_route_6, relinked on lane build 5's LEF; the 199 are routing markers against its obstructions, DRC 0
   * - top
     - repair round 3, build 7
     - +8.3
     - .
     - -13.5
     - 0
     - 0
     - .
     - top_route_7, on the relinked database; 25 split buffers
   * - top
     - repair round 3 routed
     - +6.3
     - .
     - -14.5
     - 0
     - 0
     - .
     - top_route_7, whole reroute; 1 slew pin
   * - top
     - sign-off 5
     - +0.8
     - .
     - -20.0
     - 0
     - 0
     - 5,256.5
     - top_route_7, top of record; open, no failed check
   * - lane
     - build 6 round 2 routed
     - -14.9
     - .
     - +11.7
     - 0
     - 0
     - .
     - lane_route_6, s.4; 3 slew pins; slice 1 rank 8 gate 93 ps early
   * - top
     - build 8 round 4 routed
     - -32.4
     - .
     - -12.3
     - 0
     - 0
     - .
     - top_route_8, not used; mend buffers on report-input endpoints
   * - lane
     - build 6 round 3 routed
     - +24.7
     - .
     - +13.1
     - 0
     - 0
     - .
     - lane_route_6, s.5; rank 8 gate delay; 0 slew pins
   * - lane
     - sign-off 5 (build 6)
     - +24.3
     - 0
     - +13.1
     - 0
     - 0
     - 5,580.4
     - lane_route_6, s.6; SIGNOFF PASS, recorded
   * - top
     - build 9 round 4 routed
     - -17.8
     - .
     - -2.7
     - 0
     - 0
     - .
     - top_route_9, on lane build 6's LEF; report inputs
   * - top
     - sign-off 6 (build 9)
     - -26.3
     - -347.4
     - -8.2
     - 0
     - 0
     - .
     - top_route_9; open on report inputs only
   * - lane
     - ECO on build 6, detailed route
     - -142.0 ps
     - .
     - -29.5 ps
     - 0
     - 0
     - .
     - lane_eco_3; marker cleared at iteration 43 (1 h 46 min); flow reading on its extraction; clock nets rerouted with detours; not signed off
   * - lane
     - ECO 4 (repair 50 ps, clock nets on frozen guides), routed
     - -33.6 ps
     - .
     - +2.0 ps
     - 0
     - 0
     - .
     - lane_eco_4; flow reading; loops 138.9 ps worst, cone -33.6 ps
   * - lane
     - ECO 4 sign-off
     - -33.6 ps
     - .
     - .
     - .
     - pass
     - .
     - lane_eco_4; frozen, LVS, equiv, routing, IR, power pass; 123 slew pins at SS (371.7 ps), 1 clock pin 73.2 ps at TT; not the ECO of record
   * - top
     - round 5 on build 9 (capture leaf, 4 RVT), routed
     - +18.1 ps
     - .
     - -38.5 ps
     - 0
     - 0
     - .
     - top_route_10; flow reading; capture clock late (long wire after the last delay cell); not signed off
   * - top
     - round 6 on build 10 (3 RVT feed, leg buffers), routed
     - +17.5 ps
     - .
     - +7.0 ps
     - 0
     - 0
     - .
     - top_route_10, section 6; flow reading on its extraction; top build 11
   * - top
     - sign-off 7 (build 11)
     - +9.9 ps
     - .
     - +6.6 ps
     - .
     - pass
     - .
     - top_route_10, section 7; failed only on two stale pending rows
   * - top
     - sign-off 8 (build 11), --record
     - +9.9 ps
     - .
     - +6.6 ps
     - .
     - pass
     - .
     - top_route_10, section 7; SIGNOFF PASS, 580.0 mW, drop 1.784%
   * - flat
     - make flat_timing, top 11 + lane 6
     - -32.4 ps
     - -603.1 ps
     - +1.9 ps
     - .
     - .
     - .
     - flat_timing_1, section 13; report inputs against the flat mean
   * - lane
     - ECO 6 (every unchanged net on frozen guides), route stopped
     - .
     - .
     - .
     - 0
     - 902 markers (iteration 10)
     - .
     - lane_eco_5, section 2; markers in and beside accumulator 1's fence; stopped
   * - lane
     - ECO 8 (repair held to the change's cone)
     - .
     - .
     - .
     - .
     - .
     - .
     - lane_eco_5, section 4; stopped in hold repair (RSZ-3009)
   * - lane
     - ECO 9 (cone repair, guides kept clear of the fences, keep-out), routed
     - -1.9 ps (cone, flow)
     - .
     - .
     - 0
     - 0
     - .
     - lane_eco_5, section 4; loops 163.9 ps worst; 0 nets in the top's strips
   * - lane
     - ECO 9 sign-off
     - -39.8 ps
     - -206.6 ps
     - +12.9 ps
     - .
     - pass
     - 13,713 um2
     - lane_eco_5, section 4; 27 passed incl. clocks, frozen, LVS, equiv, DRC; 51 slew pins at SS (461.4 ps); rows not kept
   * - lane
     - ECO 10 (repair on the routed extraction, incremental route), stopped
     - +15.4 ps (estimate)
     - .
     - +12.9 ps
     - .
     - 779 markers (iteration 2)
     - .
     - lane_eco_5, section 5; DRT-1231 retries; stopped
   * - lane
     - release run of lane build 6 (signoff run --release)
     - +24.3 ps
     - .
     - +13.1 ps
     - .
     - pass
     - 13,713 um2
     - SIGNOFF PASS sdm_lane, 29 passed (own output folder)
   * - lane
     - ECO 11 (ECO 9 + repair on its extraction, every net routed again on its guides), routed
     - +22.9 ps (cone, flow)
     - .
     - .
     - 0
     - 0
     - .
     - lane_eco_5, section 5; loops 173.6 ps worst; 0 nets in the top's strips
   * - lane
     - ECO 11 sign-off
     - -17.5 ps
     - -56.9 ps
     - +13.1 ps
     - .
     - pass
     - 13,713 um2
     - lane_eco_5, section 5; 28 passed (electrical, clocks, frozen, LVS, equiv, DRC, routing, IR pass); 6 frozen metric endpoints; rows not kept
   * - top
     - top on lane ECO 11 (sdm_top_eco)
     - pass
     - .
     - pass
     - .
     - pass (routing)
     - .
     - lane_eco_5, section 6; slack, frozen, routing, rebuilt pass; power and ir not run (lane run in progress); levels open
   * - flat
     - top build 11 + lane ECO 11
     - -32.1 ps
     - -1048.6 ps
     - +0.9 ps (FF)
     - .
     - .
     - .
     - flat_timing_1, section 14; lane-pin paths +61.0 ps setup
   * - lane
     - ECO 12 (swap round on ECO 11, incremental route), stopped
     - +10.1 ps (estimate)
     - .
     - +13.1 ps
     - .
     - 1,610 markers (attempt 3)
     - .
     - lane_eco_5, section 7; DRT-1231 on scan enable pins; stopped for CI
   * - lane
     - ECO 13 (swap round on ECO 11's routed extraction, wires kept)
     - +22.9 ps (flow)
     - .
     - +13.1 ps
     - 0
     - 0
     - .
     - lane_eco_6, section 3; 5 VT swaps, 39,055 wired nets before and after; loops 173.6 ps worst
   * - lane
     - ECO 13 sign-off
     - +22.9 ps
     - .
     - +13.1 ps
     - .
     - pass
     - 13,713 um2
     - lane_eco_6, section 4; SIGNOFF PASS sdm_lane_eco, 29 passed; recorded
   * - flat
     - top build 11 + lane ECO 13
     - -32.1 ps
     - -593.3 ps
     - +0.9 ps (FF)
     - .
     - .
     - .
     - flat_timing_1, section 15; 33 failing, the ten listed all report inputs; lane-pin paths +61.0 ps setup
   * - top
     - top on lane ECO 13 (sdm_top_eco) sign-off
     - +9.9 ps
     - .
     - +6.6 ps
     - .
     - pass
     - 140,650 um2
     - lane_eco_6, section 7; SIGNOFF PASS sdm_top_eco, 31 passed; recorded
   * - lane
     - release run of lane ECO 13 (signoff run --release)
     - +22.9 ps
     - .
     - +13.1 ps
     - .
     - pass
     - 13,713 um2
     - SIGNOFF PASS sdm_lane_eco, 30 passed (own output folder, commit 10e50a8)
   * - top
     - release run of top build 11 (sdm_top, signoff run --release)
     - +9.9 ps
     - .
     - +6.6 ps
     - .
     - pass
     - 140,650 um2
     - SIGNOFF PASS sdm_top, 31 passed (own output folder, commit 45a34e6)
   * - top
     - release run of the top on lane ECO 13 (sdm_top_eco, signoff run --release)
     - +9.9 ps
     - .
     - +6.6 ps
     - .
     - pass
     - 140,650 um2
     - SIGNOFF PASS sdm_top_eco, 32 passed (own output folder, commit 5e5b234)
   * - lane
     - release run of lane ECO 13 at the release commit
     - +22.9 ps
     - .
     - +13.1 ps
     - .
     - pass
     - 13,713 um2
     - SIGNOFF PASS sdm_lane_eco, 30 passed (commit 2558286)
   * - top
     - release run of the top on lane ECO 13 at the release commit
     - +9.9 ps
     - .
     - +6.6 ps
     - .
     - pass
     - 140,650 um2
     - SIGNOFF PASS sdm_top_eco, 32 passed (commit 2558286)
   * - lane
     - clean make signoff probe (build_lane from synthesis), stopped
     - +6.2 ps (first route, flow)
     - .
     - -2.3 ps (flow)
     - .
     - 0 after first route; 77 in round 1 when stopped
     - .
     - clean_signoff_1; stopped at 05:00 for the landing
   * - top
     - clock tree trial of the new latency target (268.1 ps) on the top of record's placement, scratch
     - -6.3 ps (flow, after the step's repair)
     - .
     - -48.0 ps (flow)
     - .
     - .
     - .
     - flat_timing_1 s.16; the old target (215.1 ps) read -3.3 / -31.6 ps
   * - top
     - the same, global route and first route, round 1 repair; stopped in round 1's route
     - +0.5 ps (round 1 extraction)
     - .
     - -24.4 ps
     - .
     - .
     - .
     - clean_signoff_2 s.4; 892 hold buffers in round 1
   * - lane
     - clean make signoff 2 (build_lane from synthesis, 14 threads), first route, rounds 1 and 2, final
     - +29.6 ps (round 3 extraction, flow)
     - .
     - +9.6 ps (flow)
     - .
     - 0 after each route
     - .
     - clean_signoff_2; build step passed in 4 h 59 min; the late change's stage stopped (RSZ-3009)
   * - lane
     - sign-off of clean make signoff 2's lane (signoff run from make signoff, 3 threads)
     - +29.7 ps
     - .
     - +9.6 ps (FF)
     - .
     - 0
     - .
     - clean_signoff_2 s.5; SIGNOFF PASS sdm_lane, 28 passed, not recorded
   * - lane
     - sign-off, clean make signoff 2 third start (3 threads)
     - +29.7 ps
     - .
     - +9.6 ps (FF)
     - .
     - 0
     - .
     - clean_signoff_2 s.6; SIGNOFF PASS sdm_lane, 29 passed with lock, not recorded
   * - lane ECO
     - clean run's change: repair on the routed change (FLW-0528), route of every net, 2 swaps
     - +20.2 ps (estimate)
     - .
     - +9.3 ps
     - .
     - 2 markers
     - .
     - clean_signoff_2 s.6.1; route ended at its last iteration with 2 markers (net39, _05081_, _15964_)
   * - top
     - clean run's chain: 3 repair rounds, report round, adjusting round, routed
     - -18.8 ps
     - .
     - +0.1 ps
     - 0
     - 0
     - 5294.9 um2
     - clean_signoff_2 s.6.2; round 6's extraction; 22 rpt_valid legs miss setup, each keeps at least 10.4 ps of hold at FF; flow check -37.2 ps
   * - flat
     - make flat_timing_func, clean run's top and lane
     - -22.5 ps
     - -252.3 ps
     - +0.8 ps (FF)
     - .
     - .
     - .
     - clean_signoff_2 s.6.3; mean arrival of all registers 2.2 ps after the top's own (46.6 before); lane pins +29.2 ps setup
   * - top
     - sign-off by hand of the clean run's top (7 threads)
     - -23.6 ps
     - -284.2 ps
     - +0.1 ps (SS), +5.8 ps (FF)
     - .
     - pass
     - .
     - clean_signoff_2 s.6.3; SIGNOFF FAIL: slack (report inputs), electrical (1 slew pin, wire14924/A 338.6 ps), rebuilt, record; 581.25 mW
   * - lane ECO
     - sign-off by hand of the clean run's changed lane (4 threads)
     - +19.3 ps
     - .
     - +9.3 ps (FF)
     - .
     - 2 markers
     - .
     - clean_signoff_2 s.6.1; SIGNOFF FAIL: routing, drc, lvs (the route's two markers); frozen, slack, electrical pass; 70.50 mW
   * - top
     - last step on the routed top, changed nets routed in the step's own session
     - .
     - .
     - .
     - .
     - 1,174,517 markers
     - .
     - clean_signoff_2 s.7.1; router's first iteration, then a segmentation fault on sym_data[125]; the route now runs in a session of its own
   * - lane ECO
     - marker nets of the repair's route routed again alone (4 threads)
     - .
     - .
     - .
     - .
     - 362 markers
     - .
     - clean_signoff_2 s.7.2; 435, 365, 364, 362 markers in four iterations, with and without fillers; step taken out
   * - top
     - last step: 28 hold buffers bypassed, 1 repeater, every net routed again on its guides
     - -5.4 ps
     - .
     - -0.7 ps
     - 0
     - 0
     - .
     - clean_signoff_2 s.7.1; 32 of 37 report legs pass; the slew pin is gone; hold at SS on a scan path between spine stages
   * - top
     - last step's threshold-voltage swaps (12), every wire kept
     - +1.0 ps
     - .
     - +6.1 ps
     - 0
     - 0
     - 5293.2 um2
     - clean_signoff_2 s.7.1; the step's own extraction; sign-off probe +0.8 ps setup, +6.1 ps hold, electrical pass
   * - flat
     - make flat_timing, both modes, clean run's top after its last step and clean lane
     - +2.4 ps
     - 0.0 ps
     - +5.5 ps (FF)
     - .
     - .
     - .
     - flat_timing_1 s.17; closes in both modes; lane pins +27.9 ps setup, +14.0 ps FF hold; shift setup +223.6 ps
   * - top
     - sign-off of the clean run's top after its last step (6 threads), recorded
     - +0.8 ps
     - 0.0 ps
     - +6.1 ps (FF)
     - .
     - pass
     - 5293.2 um2
     - clean_signoff_2 s.7.3; SIGNOFF PASS sdm_top, 30 passed, --record at 0406354; 581.25 mW
   * - lane
     - sign-off of the clean run's lane (4 threads), recorded
     - +29.7 ps
     - 0.0 ps
     - +9.6 ps (FF)
     - .
     - pass
     - 5598.5 um2
     - clean_signoff_2 s.7.3; SIGNOFF PASS sdm_lane, 28 passed, --record at ab7f0a8; 70.42 mW; IR split 0.414 + 1.788 = 2.202%
   * - lane ECO
     - repair's route of every net to the router's own last iteration (4 threads)
     - +12.0 ps
     - .
     - +9.3 ps
     - .
     - 0
     - .
     - clean_signoff_2 s.7.2; 0 markers at iteration 45 (3 h 16 min); swaps: +20.2 ps counted; loops 178.7 ps worst
   * - lane ECO
     - sign-off of the clean run's changed lane (8 threads)
     - +20.0 ps
     - 0.0 ps
     - +9.3 ps (FF)
     - .
     - pass
     - 5609.2 um2
     - clean_signoff_2 s.7.6; SIGNOFF PASS sdm_lane_eco, 30 passed, at 764f0ba, not recorded; 70.50 mW; frozen 0 changes
   * - top ECO
     - sign-off of the clean top on the clean changed lane (10 threads)
     - +0.8 ps
     - 0.0 ps
     - +6.1 ps (FF)
     - .
     - pass
     - 5293.2 um2
     - clean_signoff_2 s.7.6; SIGNOFF PASS sdm_top_eco, 32 passed, at 60860a5, not recorded; frozen 25/25, levels, rebuilt; 581.81 mW
   * - flat
     - make flat_timing_eco, both modes, clean run's ECO top and changed lane
     - +2.5 ps
     - 0.0 ps
     - +4.9 ps (FF)
     - .
     - .
     - .
     - flat_timing_1 s.17; closes in both modes; lane pins +25.7 ps setup, +14.6 ps FF hold
   * - lane
     - sign-off in make signoff at d4f5f22 (3 threads), recorded
     - +29.7 ps
     - 0.0 ps
     - +9.6 ps (FF)
     - .
     - pass
     - 5598.5 um2
     - clean_signoff_2 s.8; SIGNOFF PASS sdm_lane, 28 passed; record unchanged; 70.42 mW
   * - lane ECO
     - sign-off in make signoff at d4f5f22 (4 threads), recorded
     - +20.0 ps
     - 0.0 ps
     - +9.3 ps (FF)
     - .
     - pass
     - 5609.2 um2
     - clean_signoff_2 s.8; SIGNOFF PASS sdm_lane_eco, 29 passed; frozen 0 changes; now the changed lane of record; 70.50 mW
   * - top
     - sign-off in make signoff at d4f5f22 (6 threads), recorded
     - +0.8 ps
     - 0.0 ps
     - +6.1 ps (FF)
     - .
     - pass
     - 5293.2 um2
     - clean_signoff_2 s.8; SIGNOFF PASS sdm_top, 30 passed; record unchanged; 581.25 mW
   * - top ECO
     - sign-off in make signoff at d4f5f22 (8 threads), recorded
     - +0.8 ps
     - 0.0 ps
     - +6.1 ps (FF)
     - .
     - pass
     - 5293.2 um2
     - clean_signoff_2 s.8; SIGNOFF PASS sdm_top_eco, 31 passed; frozen 25/25, levels, rebuilt 9/9; now the ECO top of record; 581.81 mW; IR split 0.414 + 1.790 = 2.203%
   * - lane
     - make so_build_lane (14 threads) from an empty build folder at 2ff3287's lane sources, then signoff run -j 3
     - +29.7 ps
     - 0.0 ps
     - +9.6 ps (FF)
     - .
     - pass
     - 5598.5 um2
     - ring_node_1 s.5; SIGNOFF PASS sdm_lane, 29 passed (lock judged, not recorded); the same figures as the lane of record, 70.41 mW; the base for the top with the ring node mends
   * - top
     - make so_build_top (7 threads) on that lane, RTL at 3889389: rounds 1 to 5 and the last step
     - +5.7 ps
     - 0.0 ps
     - +6.3 ps (SS)
     - .
     - 0
     - 5378.8 um2
     - ring_node_1 s.6; extraction setup/hold after the first route -3.6/-49.8, after rounds 1 to 3 -7.2/-20.7, -2.2/-16.2, -1.9/-16.3, after the report round +21.2/-13.3, after the adjusting round -8.0/+5.5 ps; last step bypassed 5 hold buffers and put one repeater, no swap
   * - top
     - signoff run signoff/sdm_top.toml -j 10 at 9d90132
     - -1.3 ps
     - -3.9 ps
     - +2.2 ps (FF)
     - .
     - pass
     - 5378.8 um2
     - ring_node_1 s.6; SIGNOFF FAIL sdm_top, 29 passed; failed slack (4 report-input endpoints at SS) and record; ring_in_valid to ring_out_data +157.3 ps; IR 1.788%; 581.5 mW
   * - top
     - make so_build_top (12 threads) at 53505da, RTL at 2fa0c24: rounds, last step, 22 swaps
     - +9.2 ps
     - .
     - -4.2 ps
     - .
     - 0
     - .
     - ring_node_2 s.3; the step's own reading, with its reference pin picked over both corners; stage check FF hold -29.7 ps (pin picked before the wires)
   * - top
     - signoff run --only timing on that build
     - +5.1 ps
     - 0
     - -5.7 ps (FF)
     - .
     - .
     - .
     - ring_node_3 s.1; 3 report-input endpoints miss hold at FF, 9.4 ps in all
   * - top
     - hold round 1 (flow/top/hold.tcl, 7 threads): 9 swaps, one buffer, full route, 17 swaps
     - +6.2 ps
     - 0
     - +1.3 ps (FF)
     - .
     - 0
     - .
     - ring_node_3 s.3; read as sign-off reads it; two pins 5 ps over the slew limit
   * - top
     - hold round 2: one repeater, 2 swaps, full route, no change after; make so_build_top SIGNOFF_CORES=7 at 9372980
     - +5.3 ps
     - 0
     - +2.3 ps (FF)
     - .
     - 0
     - 5232.4 um2
     - ring_node_3 s.3; slew and capacitance clean
   * - top
     - signoff run signoff/sdm_top.toml -j 8 --record at 7b57593
     - +5.3 ps
     - 0
     - +2.3 ps (FF)
     - .
     - pass
     - 5232.4 um2
     - ring_node_3 s.5; SIGNOFF FAIL sdm_top, 29 passed; failed levels (the lane's run predates 2fa0c24); 581.02 mW; not recorded (runs/signoff.csv put back)
   * - top
     - make flat_timing on that top and the lane
     - +10.6 ps
     - 0
     - -4.4 ps (FF)
     - .
     - .
     - .
     - ring_node_3 s.5; 27 endpoints on the report inputs miss hold at FF (func), 5 by up to 1.0 ps (shift)
   * - lane
     - make so_build_lane (14 threads) from an empty build folder at 15439a2, then signoff run signoff/sdm_lane.toml -j 4 --record
     - +29.7 ps
     - 0.0 ps
     - +9.6 ps (FF)
     - .
     - pass
     - 5598.5 um2
     - ring_node_3 s.6; build 4 h 20 min, every repair round as the lane of record; SIGNOFF PASS sdm_lane, 28 passed, recorded (power 70.41 mW); the first lane sign-off of the RTL with the three mends
   * - lane
     - make so_build_lane (14 threads) from an empty build folder at e752342, then make lane_release
     - .
     - .
     - .
     - .
     - .
     - .
     - ring_node_3 s.7; build 4 h 2 min, every repair round as the lane of record (before round 3 +29.6 / +9.6 ps); packed into handoff/sdm_lane (21 files, 27 MB), restored by LANE_RELEASE=1
   * - lane
     - make so_signoff_lane SIGNOFF_CORES=3 LANE_RELEASE=1 on the lane's release at dee6267
     - +29.7 ps
     - 0.0 ps
     - +9.6 ps (FF)
     - .
     - pass
     - 5598.5 um2
     - ring_node_3 s.8; SIGNOFF PASS sdm_lane, 29 passed, not recorded (70.408 mW, record 16 of 16); the run that the top's levels check reads
   * - lane_eco
     - make so_build_lane_eco SIGNOFF_CORES=4 LANE_RELEASE=1 at dee6267, stopped in the repair route, then make lane_eco_resume_pack
     - +16.7 ps (estimate on the stage's extraction after the repair)
     - .
     - +9.9 ps (same)
     - .
     - .
     - .
     - ring_node_3 s.8; stage 4 h 26 min at 4 threads, 0 markers; packed in handoff/sdm_lane_eco/resume (22 files, 16 MB), make lane_eco_resume goes on
   * - top
     - make so_build_top SIGNOFF_CORES=11 LANE_RELEASE=1 at dee6267, to the end of repair round 2's route, then make top_resume_pack
     - -13.6 ps (before round 3)
     - .
     - -16.2 ps (same)
     - 0
     - .
     - .
     - ring_node_3 s.8; first route 69 min, 0 markers; rounds before repair -40.5/-31.2, -34.5/-23.6, -13.6/-16.2 ps; packed in handoff/sdm_top/resume (94 files, 23 MB), make top_resume takes both rounds again

The top's runs before top_cts_2 used the lane's placed database, so their
figures from the clock tree on are estimates. From top_cts_2 on they use the
lane's routed views. Sign-off rows give the lane's hold at FF, its worst
corner. Hold after the clock tree counts one corner per session, as the
sign-off does.
