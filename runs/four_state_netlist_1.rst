=============================================
Four-state netlist run 1: forced gate enables
=============================================

The four-state reset check of ``tests/four_state`` was run on the
synthesised netlists of both levels (``scripts/four_state_netlist.sh``), as
the cover of finding R2 of the Okanagan-SDM design review. The real
netlists pass. A netlist synthesised from a copy of the RTL without the
forced-on term in all 19 clock-gate enables fails, but only on a register
read-back that was added to the bench in this run, and only through the
estimator's gate.

1. Set-up
=========

Both netlists are ORFS's ``1_2_yosys.v``, mapped at the slow corner with
LVT, RVT and SLVT cells. The lane netlist was synthesised from the current
RTL. The top netlist predates commits 84a4913 and 270711f, so the current
top RTL was also synthesised in a scratch folder and run beside it. The kit
has Verilog models of its RVT cells only, so the script gives the LVT and
SLVT names the RVT function in generated files in the build folder. The
register files use the models in ``rtl/macros``.

Before each netlist run, the script checks that the kit's models give an
unknown output on an unknown clock edge, because the run rests on it. The
ICG model passes an unknown enable through its latch to ``GCLK``, and the
flip-flop's primitive keeps its state on a 0 to X edge only when D equals
it. The model check printed the lines below.

.. code-block:: text

   PASS  open_gate       QN 1 after four edges with D low
   PASS  unknown_gate    GCLK x while CLK is high
   PASS  missed_reset    QN x after four edges with D low
   PASS  unknown_edge    QN 1 after a known edge, x after a 0-X-0 clock with D changed
   NOTE  rtl_register    RTL register behind the same gate holds 0
   CELL-MODEL PASS

2. First result
===============

With the bench's original stimulus and checks, the faulty netlists passed
every check, with the same lines as the real ones. A snapshot of every
flip-flop at 400 ns showed the fault in place. The table below gives the
unknown flip-flops of one instance of some units in that snapshot.

======================  ===============  ===============
Unit                    Real netlists    Faulty netlists
======================  ===============  ===============
Estimator               571 of 767       767 of 767
Table write stage       0 of 55          55 of 55
Statistics adder        0 of 44          42 of 44
Frame counter           0 of 57          5 of 57
Registers               0 of 188         128 of 188
Each lane               4377 of 5065     4595 of 5065
======================  ===============  ===============

The estimator's valid, index and divider registers stay unknown, and
through them the table write stages' ``out_valid``, each lane's
``write_valid``, the frame counter's table flip request and the PILOT
registers. None of them reaches a control output. The registers that drive
``llr_valid``, ``rpt_credit`` and ``ring_out_valid`` are on the ungated
clock with their own synchronous reset.

3. Bench extension
==================

Two phases were added to the bench after its original windows, in both the
RTL and the netlist runs. 32 symbols with known data are sent from core
cycle 410, and their LLRs must be known with ``llr_valid`` high in exactly
32 cycles. Every register is then read once over the ring from ring cycle
84, and each must return its reset value from the Okanagan-SDM interface
specification, section 6.2, with STATUS checked for known bits only.

The symbol phase does not see the fault. A table write with an unknown
enable leaves the register file model unchanged, so the tables keep the
words written during initialisation. The register read-back does see it,
because the estimator's unknown ``pilot_valid`` makes PILOT0 to PILOT3
unknown. The faulty run ended as shown below.

.. code-block:: text

   PASS  ring_reads      18 words returned for 9 reads, ring_out_valid unknown in 0 cycles
   FAIL  registers       5 of 9 as expected, wrong or unknown: PILOT0 xxxx PILOT1 xxxx PILOT2 xxxx PILOT3 xxxx
   FOUR-STATE FAIL

4. Results
==========

The table below gives every run with the extended bench. The runs marked
scratch were made by hand in a scratch folder, and the ones given as about
1 min were not timed. Each run uses one thread.

=========================================================  ========  ==============  ===========
Netlists or RTL                                            Verdict   Failing check   Time
=========================================================  ========  ==============  ===========
RTL (``make four_state``)                                  pass      .               1.6 s
RTL, all 19 terms removed (scratch)                        pass      .               2 s
Real netlists (``make four_state_netlist``)                pass      .               56 s
Current top RTL, real lane (scratch)                       pass      .               55 s
All 19 terms removed (``make four_state_netlist_fault``)   fail      ``registers``   3 min 18 s
13 lane terms only (scratch)                               pass      .               about 1 min
6 top terms only (scratch)                                 fail      ``registers``   about 1 min
Estimator term only (scratch)                              fail      ``registers``   about 1 min
5 top terms other than the estimator's (scratch)           pass      .               about 1 min
=========================================================  ========  ==============  ===========

The time of ``four_state_netlist_fault`` includes synthesis of both levels
(82 s for the lane and 42 s for the top). ``make four_state_fault`` still
fails on ``rpt_credit`` as before.

5. Not covered
==============

Only 3 of the 19 gates clock registers that carry a synchronous reset: the
estimator's, the report buffer's (the report totals) and the pilot gate of
each lane accumulator (the per-frame pilot counts). The other 16 clock data
registers without reset, so their forced-on term has no reset to deliver
and no reset check can see it removed.

The run covers the estimator's term alone. The lane's pilot counts miss
their reset without the term, but they reach a port only through the
statistics readout after the first frame ends, and the run sends 32 of the
1024 symbols of a frame. The report totals are not covered either. The
symbol phase would also see the estimator's term if the register file model
corrupted its contents on an unknown write enable, but the models in
``rtl/macros`` were kept as they are.

The power-up state is unknown, not random. The netlists are taken before
scan insertion, so the scan flip-flops of the final netlists were not run.
LVT and SLVT cells use the RVT function, and no timing is simulated.
Removing the 19 terms also changed the lane's combinational logic by 1,755
cells through ABC, with the same 5,065 flip-flops and 72 clock gates.
