==================================================
Four-state netlist run 3: report totals at a port
==================================================

Finding R2 of the Okanagan-SDM design review is covered on the netlists by
the four-state reset run with fault copies that lack the forced-on term of
some clock-gate enables. After run 2 the report buffer's term was the one
not caught, because the report totals reach a port only through the inverse
variance ``W`` of the tables, and the real netlists left every ``W``
unknown. The bench now sends FEC reports in frame 0 and checks the LLRs of
frame 2 on one subcarrier against values derived from the Okanagan-SDM
interface specification. The check is made in a second pass of the same
simulation, in which one estimator flip-flop without reset is held at 0
around its first load. The report buffer's fault copy fails that check,
the real netlists pass it, and the RTL run passes.

1. Set-up
=========

The netlists are the final ones (``6_final.v``) of top build 7 and lane
build 5, the builds of record, copied into the build folder before the
runs. Run 2 used earlier builds. Cells are modelled as in run 1, and the
cell model check passed before every netlist run. ``scan_en`` and
``test_mode`` are held low.

The reset phase, the register read-backs and the frame timing are those of
run 2. Two things were added to frames 0 and 2, as listed below.

* In frame 0 every sample of subcarrier 5 lies within 4 of a PAM-8 point,
  with offsets whose squares sum to 68 over each run of eight symbols. Each
  dimension then counts ``N`` = 192 symbols of subcarrier 5 with
  ``E`` = 1,632, 48 at each level (sections 4.2 and 4.3 of the interface
  specification).
* A decoder model counts credits from the first cycle after ``rst_n``
  rises and presents a report only while it holds one (section 5.1). Six
  reports are presented from 16 cycles after the start of frame 0, four on
  subcarrier 5 and two on subcarrier 12.

The reports and the table words that follow from them (section 4.4) are
given in the table below. Frame 0's totals of subcarrier 5 give the middle
correction class (``Ec = E + (E >> 4)``), and each class gives its own
``W``, so a report that is lost, or added to the wrong subcarrier, changes
the LLRs.

=============================  ============================  ========================  =======  ======
Subcarrier 5 totals            Reports (corrected/checked)   ``Cc``, ``Ck``            ``Ec``   ``W``
=============================  ============================  ========================  =======  ======
As sent                        7/700, 6/650, 7/1000, 0/2000  20, 4,350                 1,734    3,628
If no report were counted      .                             0, 0                      1,632    3,855
If subcarrier 12's were added  60000/60000, 50000/50000      110,020, 114,350          2,040    3,084
=============================  ============================  ========================  =======  ======

Every ``PEN`` of subcarrier 5 is 0, because the four levels hold equal
counts. The check ``report_llr`` compares ``llr_data`` of the eight symbols
of frame 2 on subcarrier 5 with the LLRs of section 2.3 computed from these
words. The check ``reports`` requires six reports presented, ten credits
returned (four initial ones and one per report) and never more than four
held, and a report that finds no credit within 16 cycles is not sent. The
bench computes the expected values with its own functions, written from
sections 2.3 and 4.4, since Icarus cannot compile the reference model
package (unpacked array parameters).

The check was seen to fail on the RTL with bad reports, in scratch copies of
the bench. With every report sent on subcarrier 5 (class of E + E/4), 7 of
the 8 symbols differed, and with every report sent on subcarrier 12
(class of E), 3 of the 8.

2. Unknown inverse variance
===========================

The first attempt ran the new stimulus on the netlists as in run 2. The
real netlists left the LLRs of subcarrier 5 unknown, like every other LLR
after the table flip, so the report buffer's copy could not be told from
them. Probes on the top netlist showed the report totals known (``Cc`` 20,
``Ck`` 4,350), the group's class 1 and ``corrected_error`` known, but
bit 19 of ``group_count`` unknown and every divider's ``unit_overflow``
unknown. In that attempt subcarrier 5 had ``E`` = 336, so that ``W``
saturates at 16,383 (``2N >= Ec``). Even that comparison stays unknown,
because the divider's remainder holds bit 19 of ``group_count``. The report
totals reach a port only through ``W``, and every ``W`` rests on that bit,
so no stimulus lets them reach a port on these netlists while the bit is
unknown.

As run 2 found, the bit is loaded as ``(~Q | a) & (c | Q)`` with ``a`` and
``c`` at 0, which Icarus takes as unknown while ``Q`` is unknown, and it can
only become known through a group sum of 2^19 or more. A group sum is at
most 8 x 65,535, so the bit is 0 whenever it is loaded. The flip-flop has
no reset and is loaded before it is read.

``scripts/four_state_netlist.sh`` now runs the compiled image twice. The
plain pass is the run of run 2, with every register unknown at the start.
The held pass adds ``+hold_group_count``, with which
``tests/four_state/sdm_four_state_hold.sv`` forces ``QN`` of that
flip-flop to 1 from the first cycle of frame 1 for 32 cycles and then
releases it. The first group is loaded in that window, and the value held
is the one the logic loads, so the pass changes no value that a two-state
simulation would give. The script finds the flip-flop by its register name
and stops unless exactly one matches. The plain pass reports ``report_llr``
as a note and does not count it. The real netlists run both passes, the
report buffer's copy the held pass only, and the pilot-count and estimator
copies the plain pass only.

.. code-block:: text

   NOTE  hold            u_estimator/group_count[19] held at 0 in cycles 1379 to 1411, then QN 1

3. Results
==========

The table below gives every run of this record with the checks that
failed. Runs marked scratch were made by hand with probes, with the
stimulus of the first attempt (``E`` = 336). Each netlist run used one
thread beside one other run, and its time includes the fault copy and
compilation.

==========================================  =====  =======  ===============================================  ===========
Netlists or RTL                             Pass   Verdict  Failing checks                                   Time
==========================================  =====  =======  ===============================================  ===========
RTL (``make four_state``)                   .      pass     .                                                7 s
RTL, every report on subcarrier 5           .      fail     ``report_llr`` (7 of 8 symbols)                  7 s
RTL, every report on subcarrier 12          .      fail     ``report_llr`` (3 of 8 symbols)                  7 s
RTL, credit reset removed                   .      fail     ``rpt_credit``, ``reports``, ``report_llr``      7 s
Real, first attempt (scratch)               plain  fail     ``scan_out[3:0]``, ``traffic_llr``,              6 min 57 s
                                                            ``report_llr``
``report_gate``, first attempt (scratch)    plain  fail     as real                                          6 min 56 s
Real, ``E`` = 336 with the hold (scratch)   held   fail     ``scan_out[3:0]``                                7 min 7 s
``report_gate``, ``E`` = 336 (scratch)      held   fail     ``scan_out[3:0]``, ``traffic_llr``,              7 min 15 s
                                                            ``report_llr``
Real (``make four_state_netlist``)          plain  fail     ``scan_out[3:0]``, ``traffic_llr``               14 min 40 s
Real (same run)                             held   fail     ``scan_out[3:0]``                                (both)
``report_gate``                             held   fail     ``scan_out[3:0]``, ``traffic_llr``,              7 min 34 s
                                                            ``report_llr``
``pilot_gates``                             plain  fail     as real, and ``frame_registers``                 7 min 23 s
``estimator_gate``                          plain  fail     as real, and ``registers``, ``frame_registers``  5 min 40 s
==========================================  =====  =======  ===============================================  ===========

The last three were made by ``make four_state_netlist_fault``'s targets,
and each found its check. The netlist runs by make used the bench of commit
438cbeb. The wait of at most 16 cycles for a credit was added after them
(commit 9aa658c), because ``make four_state_fault`` hung on its RTL copy
waiting for one. It changes no stimulus while credits come back in time,
and ``make four_state_netlist`` and the report buffer's target were run
again on it with the same lines (14 min 17 s and 7 min 12 s). The RTL runs with bad reports were made on
scratch copies of the bench, and ``make four_state_fault`` on the RTL with
the credit reset removed, where only four credits come back.

The real netlists' held pass and the report buffer's copy end as below.

.. code-block:: text

   real, held pass
   FAIL  scan_out[3:0]   unknown in 397 cycles, first in cycle 4
   PASS  traffic_llr     llr_data never unknown with llr_valid high
   PASS  reports         6 presented from cycle 1012, 10 credits returned, at most 4 held
   PASS  report_llr      llr_data of 8 symbols on subcarrier 5 in frame 2 as expected (Cc 20, Ck 4350, W 3628 3628 3628 3628)

   report_gate, held pass
   FAIL  traffic_llr     llr_data unknown with llr_valid high in 16 cycles, first in cycle 2285
   FAIL  report_llr      llr_data of 8 of 8 symbols on subcarrier 5 in frame 2 wrong or unknown (Cc 20, Ck 4350, W 3628 3628 3628 3628), first in cycle 2285 lane 5: xxxxxxxxxxxxxxxxxx, expected 8617df85f8617df85f

With the report buffer's term removed, the totals miss their reset and are
unknown when they are handed to the estimator at the start of frame 1, so
every table word of frame 0 carries an unknown ``W`` and every LLR of
frame 2 is unknown. ``make four_state_netlist_fault`` now runs all three
copies, and the report buffer's copy must fail ``report_llr``. The RTL run
(``make four_state``) passes every check, ``report_llr`` included, in 7 s.

4. Not covered
==============

The real netlists still fail ``scan_out[3:0]`` in both passes and
``traffic_llr`` in the plain pass, for the causes given in run 2, and both
stay listed. The held pass shows that ``traffic_llr`` rests on bit 19 of
``group_count`` alone. It is not taken as a fix, since the hold works
around the simulator and is not part of the design.

``report_llr`` is checked on the netlists only with the hold, which relies
on the flip-flop's name in the netlist and on the first group load falling
within 32 cycles of the start of frame 1. It sees the report totals of one
subcarrier in one frame, and reports of frame 1 are not checked. The other
limits of runs 1 and 2 remain: the power-up state is unknown, not random,
LVT and SLVT cells use the RVT function, the 84 gates that clock registers
without a reset are not covered, and no timing is simulated.
