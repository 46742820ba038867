==========================================
Top clock tree 3: edge columns as branches
==========================================

Record Top routing 4 traced every timing and clock miss of the top's second
sign-off run to one place: the report buffer's plain registers in the east
column hung on column 3's plain tree, whose last stage sat at the spine and
reached them over about 50 um of wire. ``clock.tcl`` now gives the plain
registers of the west and east columns a branch of their own, with its root
buffer at their centroid, and ``cts_repair.tcl`` balances it like the gated
branches and keeps its root fixed.

The change was judged on the placed database of record Top routing 4, in a
build folder of its own, through the clock tree and global route with 4
threads. The route, the repair stage and sign-off were not run with it, so
the top's figures of record are still those of its second sign-off run.

The table below compares the two clock trees, each with the same placement
and lane views. Hold at FF on the report inputs was read in a session with
the fast corner alone and placement parasitics.

=====================================  ===================  ===================
Figure                                 Plain tree           Edge branches
=====================================  ===================  ===================
Port registers about their mean, SS    -42.3 to +14.9 ps    -13.7 to +8.9 ps
Hold buffers, clock tree stage         613                  145
Report input hold, FF, clock tree      -48.7 ps             -31.2 ps
Setup, global route, after repair      +0.7 ps              +1.4 ps
Hold, global route, after repair       -92.7 ps             -18.6 ps
Hold buffers, global route             654                  4
Global route overflow                  0                    0
=====================================  ===================  ===================

The hold left after the global route is still on the report inputs
(``input_report[19]``), and the repair stops there (``RSZ-0064``). The
scan links into ``u_llr_stage2`` that missed hold by up to 65 ps at the
clock tree stage are no longer the worst after the global-route repair in
either tree.

The long leaves of the spine's stage registers (sinks up to 119 um apart)
are unchanged, and the clock-pin slew that sign-off reads on them was not
measured here.
