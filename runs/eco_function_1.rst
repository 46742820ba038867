=====================================================
ECO function 1: late change bench on both RTL copies
=====================================================

The late change (interface specification, revision B) is carried by two
patches. ``eco/late_change.patch`` changes the accumulator loop, and
``eco/late_change_bench.patch`` changes the reference model, the testbench
and the run lists of both design files. ``make eco_src`` applies both to a
copy of the frozen sources in ``build/eco/src``, and ``make
eco_frozen_src`` applies the bench patch alone to a copy in
``build/eco/frozen``, whose design files list only the two new runs. The
sign-off configurations ``sdm_lane_eco`` and ``sdm_top_eco`` read the
patched copy, and ``-D eco_src=build/eco/frozen`` points them at the frozen
RTL. Every run below used ``signoff`` 1.6d with three threads.

1. Bench changes
================

The model leaves pilot symbols out of COUNT and SQERR and holds SQERR at
2^20 - 1. Its pilot counts are unchanged. Two new runs were written from
revision B:

* ``pilots``: frames of 384 with pilots at fixed positions in every lane,
  the flip symbol and the last symbol of the frame included. Subcarrier 2
  has updates on the level centres and pilots 16 off them, subcarrier 3 has
  only pilots, and subcarrier 4 alternates an update and a pilot on one
  entry in consecutive cycles. The frame 0 words must be W 16383, W 512 and
  W 8192 with offsets 44, 0, 44, 44, and PILOT0 to PILOT3 must read 1,575.
  Frames 2 and 3 sweep every sample value under those tables.
* ``saturate``: a frame of 16,400 symbols. Every lane fills subcarrier 0
  with errors of 16. Lanes 0 and 4 to 7 reach 2^20 - 1 with updates in
  consecutive cycles, and lanes 1 to 3 in every second cycle, every third
  cycle and in bursts, so the limit is met through the sum register, the
  write register and the macro. In lane 0, dimension 1 lands exactly on
  2^20 - 1, holds there and is then saturated by an error of 1, while its
  column partner (lane 4) adds 1. The spine sums are 8 x (2^20 - 1) in
  dimensions 0 and 2 and 2^20 in dimension 1 (design review R5). The second
  half of the frame carries pilots alone, so the pilot counts saturate at
  65,535 in the lane sum as before.

Three existing runs change through the patch:

* ``wrap`` is replaced by ``saturate``. Its frame 0 was all pilots, which
  revision B leaves out of the statistics, and its expectation was the
  wrap. ``saturate`` keeps its checks with saturation as the outcome.
* ``frames`` moves the two pilots that end frame 1 from lane 0 to lane 1.
  Lane 0 then still updates the entries that the first readout reads meet
  (R4), and the pilot count still meets pilots at the frame end. Its
  scenario word is unchanged.
* ``credits +seed=2`` moves to ``[[extra_bench]]`` in both configurations,
  because the bench may have at most twelve runs. It still runs in coverage
  and mutants, and passes there without a mutant.

2. Frozen and patched RTL
=========================

The table below gives the outcome of each new run on each RTL copy. The
two middle columns come from copies of the patched RTL with one half of the
change taken out again, which shows that each run fails on its own half.

===========  ==========  ===============  ===============  ==========
Run          Frozen RTL  Pilot gate only  Saturation only  Patched
===========  ==========  ===============  ===============  ==========
pilots       fail        pass             fail             pass
saturate     fail        fail             fail             pass
===========  ==========  ===============  ===============  ==========

On the frozen RTL both runs fail on an LLR mismatch in the first frame
that uses the changed tables (``make eco_frozen_tests``):

.. code-block:: text

   fail run/test=pilots,seed=1: BENCH FAIL: LLR mismatch in lane 0, dimension 1, bit 2:
     expected -31, got -1 (symbol of cycle 1715, sample 1, subcarrier 2, w 16383, offsets 0 0 0 0)
   fail run/test=saturate,seed=1: BENCH FAIL: LLR mismatch in lane 0, dimension 0, bit 0:
     expected 3, got -31 (symbol of cycle 18090, sample 59, subcarrier 0, w 228, offsets 87 87 87 0)

On the patched RTL both pass, with the scenario words reached:

.. code-block:: text

   frame 0, subcarrier 4, dimension 0: w 8192, offsets 44 0 44 44
   1556 LLR words checked, 0 reports taken, 1 ring writes done, 0 refused
   frame 0, subcarrier 0, dimension 1: w 1826, offsets 0 86 86 14
   17034 LLR words checked, 0 reports taken, 2 ring writes done, 0 refused

``make eco_frozen_tests`` was also pointed at the patched copy
(``ECO_FROZEN=build/eco/src``), where both runs pass, and it failed there
as it must.

3. Sign-off checks on the patched RTL
=====================================

Lock, design, bench, coverage and mutants pass at both levels, as the table
below shows. The bench passes its twelve runs at each level, and the
workload run gives 96 LLRs per cycle and 18 cycles of latency.

===================  ===================  ===================
Figure               ``sdm_lane_eco``     ``sdm_top_eco``
===================  ===================  ===================
Lines                100% (243 of 243)    100% (722 of 722)
Branches             98.9% (88 of 89)     99.7% (316 of 317)
Mutants, all         28 of 30             26 of 30
Mutants, control     15 of 20             15 of 20
Simulation time      5.7 s                5.9 s
Wall time, 3 jobs    5 min 32 s           12 min 49 s
===================  ===================  ===================

The branch left at both levels is the implicit else of the pilot count,
which its clock gate never opens for. The top's nine survivors are the
nine of the frozen top (record Bench mutants 1). None of the lane's seven
lies in the accumulator, and a mutant of the new pilot gate
(``loop_sqerr[8]`` stuck at 1) was drawn there and caught. The coverage and mutant bars also hold on the twelve runs
without the extra seed, which is what binds at a release.

4. CI
=====

``make test`` gains two steps. ``eco_function`` runs the five checks at
both levels side by side, each with ``CI_CORES`` jobs, and
``eco_frozen_tests`` runs the two new runs on the frozen RTL. With three
jobs the levels took 5 min 32 s and 12 min 49 s one after the other, and
the frozen-RTL step 36 s to 43 s, so on a machine with room for both levels
the addition is about 14 minutes. Run one after the other it would be about
19 minutes. The whole of ``make test`` was not run. The two steps were run
through its loop with one job each and with lock, design and bench only,
and both passed.

5. Not checked
==============

The ECO levels have no netlist or layout yet, so gate simulation,
equivalence and the layout checks were not run, and no row is added to
the pending list for them here.
