=============================================================
Ring node 2: a header whose data word the ring reset drops
=============================================================

A third fault of the top's register ring logic (design review L3) was
mended in the RTL at commit 2fa0c24, with the bench check that shows it,
before the top was laid out again for all three ring node mends. This
record covers the fault, the bench, and the top's layout with the three
mends.

1. Fault and fix
================

A header whose data word arrives in the third ring cycle after
``ring_rst_n`` falls left the node served: ``DONE`` set for this node, or
``HOP`` lowered for a later one. In that cycle the node's reset has acted,
and the edge that ends it drops the data word, so the master saw ``DONE``
for a write that was never applied, and a read's ``DONE`` without its value.
The output select ``(header_held && ring_in_valid) ? header_served :
word_held`` chose the served form on ``ring_in_valid`` alone.

The select now also requires ``ring_node_rst_n``, the output of the ring
reset's synchroniser, a register. The path from ``ring_in_valid`` to
``ring_out_data`` keeps its one multiplexer and its budget.

The interface specification, section 6.1, now gives the rule ("A header
followed by an idle cycle, or by a word that the node drops in reset, is
dropped from service and forwarded as it is") in place of the sentence that
described the fault as behaviour. Section 7.3 lost the clause that a write
that the node holds when a ring reset acts is lost: the node holds a write's
request until the core's acknowledgement has crossed back, two to three ring
cycles after the core applied it, so such a write can already be applied.

2. Bench
========

The ring checker, which runs in every bench run, now fails when a header
without ``DONE`` or ``REFUSED`` leaves changed while its data word is
dropped, and when such a header leaves unchanged although its data word
followed (before, the second held for headers for this node only).
``reset_ring`` ends with four packets whose header goes in the second ring
cycle after ``ring_rst_n`` falls, during a ring reset of 6 ring cycles: a
write and a read of FRAME_LEN for this node (0x8002 with data 501, 0x0002)
and a write and a read for later nodes (0x8302, 0x18A2). Each header must
leave as it arrived, its data word must be dropped, and FRAME_LEN must read
back unchanged once the node serves again.

Runs by hand with the sign-off's Verilator bench command (1 ns clock):

=====================  =================================  ==========================================
RTL                    Run                                Result
=====================  =================================  ==========================================
before 2fa0c24         ``reset_ring``, seeds 1 and 2      fail: header 0x8002 left as 0xc002, but
                                                          its data word 0x01f5 was dropped
before 2fa0c24         ``ring`` seed 1                    pass
2fa0c24                all 12 runs of the sign-off list   pass
=====================  =================================  ==========================================

The bench stops at its first miss, so on the RTL before the mend only the
first of the four packets was seen to fail; the other three leave as 0x4002,
0x8202 and 0x17A2 by the same select.

``signoff run signoff/sdm_top.toml --only lock,design,bench,mutants,coverage
-j 3`` at 5fc0336 (own output folder): SIGNOFF PARTIAL with lock 2/2,
design 14/14, bench 16/16, coverage 3/3 and mutants 2/2 passed; mutants
caught 26 of 30, and 15 of 20 in control logic, as before the change.

``.ci/run`` on a clean clone of fcf71aa with an empty HOME: make test 11
passed, 0 failed, in 3066 s.

3. Top laid out with the three mends
====================================

``make so_build_top SIGNOFF_CORES=12`` at 53505da (RTL at 2fa0c24, on the
lane rebuilt at 14 threads) ran the committed top chain from synthesis to
the GDS in the build folder. Its views were not copied into
``handoff/sdm_top`` and it has not been signed off. Extraction of each
routed stage (setup at SS, hold at the worse corner of the stage's own
session):

==============================  ===========  ==========
Routed stage                    Setup (ps)   Hold (ps)
==============================  ===========  ==========
first route                     -40.5        -31.2
repair round 1                  -34.5        -23.6
repair round 2                  -13.6        -16.2
repair round 3                  +1.3         -17.2
report inputs' round            -16.3        -17.0
adjusting round                 -23.4        -4.0
last step, before swaps         -20.9        -4.5
last step, after 22 swaps       +9.2         -4.2
==============================  ===========  ==========

After the adjusting round the worst setup paths ran from
``u_report_buffer/drain_report[32]`` to ``total_corrected[*][17]`` inside
the report buffer, through nets of fanout 43 and 16, not on the report
legs. The last step bypassed 15 hold buffers on the report legs and put 5
repeaters on nets over the slew limit; the swap step (target 12 ps) made
22 threshold-voltage swaps. The final stage's checks read setup +13.1 ps
and hold +7.1 ps at SS, and hold -29.7 ps at FF in the functional mode: a
hold miss at FF that has not been read or fixed. The top with the three
mends is therefore not signed off.
