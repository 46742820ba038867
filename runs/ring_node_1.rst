============================================================
Ring node 1: lone headers and a write held across both resets
============================================================

Two faults of the top's register ring logic were mended in the RTL at
commit 3889389, after the bench runs that show them were added at commit
bdae41f (design review L1 and L2). The top has not yet been laid out with
the mended RTL, so this record covers the bench, the four-state runs and
the netlist four-state run on floorplan-stage netlists only.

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

5. Not run
==========

The top and its late change have not been laid out with the mended RTL,
so there is no sign-off, flat timing, scan flush, IR split or hand-off
view of it yet, and the netlist four-state run has not been made on its
final netlists. The lane was built again from an empty folder at 14
threads (``make so_build_lane``, the lane sources unchanged since the lane
of record), and ``signoff run signoff/sdm_lane.toml -j 3`` on it ended in
SIGNOFF PASS sdm_lane, 29 passed, with setup +29.7 ps, hold +9.6 ps and
70.41 mW, the figures of the lane of record. The top's and the changed
lane's builds were started on it and are not finished.
