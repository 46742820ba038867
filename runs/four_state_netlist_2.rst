=====================================================
Four-state netlist run 2: one frame on final netlists
=====================================================

Finding R2 of the Okanagan-SDM design review is covered by the four-state
reset run on the netlists, with a copy of the netlist that lacks the
forced-on term of some clock-gate enables. In the first run only the
estimator's gate was caught, because the bench ended before the lanes'
pilot counts and the report totals reached a port. The bench now runs
two minimum-length frames and the start of a third on the final netlists, and the fault copies are made from the final netlists by a script.
The lanes' pilot-count gates and the estimator's gate are caught at
``ring_out_data``. The report buffer's gate is not caught, and the real
netlists fail two checks, for the reasons in section 4.

1. Set-up
=========

The netlists are the final ones (``6_final.v``) of the lane of commit
6c327d4 and of the top of commit 5b8aef6, copied into the build folder
before the runs, since both levels are to be rebuilt. Cells are modelled
as in run 1 (kit RVT models, LVT and SLVT names given the RVT function),
and ``scan_en`` and ``test_mode`` are held low. The cell model check
passed before every netlist run.

The bench keeps its idle window and its read-back of every register at its
reset value. It then writes FRAME_LEN to 384, the minimum of the
Okanagan-SDM interface specification, section 6.2, and sends the stimulus
in the table below once the write is in effect (400 ns, section 6.2).

==============================  ====================  =====================================================
Step                            Core cycles           Check
==============================  ====================  =====================================================
Frames 0 and 1, 768 symbols     995 to 1762           ``llr_valid`` high once per symbol, ``llr_data`` known
Read-back of registers 3 to 8   from ring cycle 433   FRAME_COUNT 1, PILOT0 to PILOT3 each 1,024, STATUS known
Frame 2, 16 symbols             2268 to 2283          the first carries the table flip to frame 0's tables
==============================  ====================  =====================================================

The read-back waits until 320 cycles after the start of frame 1, when the
estimator has finished (section 4.4), plus the 400 ns age of a register
copy, and frame 2 starts only after it, because its first symbol brings
frame 1's pilot counts. One symbol in three carries the pilot flag, so
frame 0 holds 1,024 pilot symbols over the eight lanes. A missed reset of
a lane's pilot count reaches PILOT0 to PILOT3 after frame 0, and a missed
reset of the report totals reaches the tables that frame 2 uses. The RTL
run (``make four_state``) passes every check in 5.3 s.

2. Fault copies
===============

``scripts/four_state_fault.tcl`` (OpenSTA) reads one netlist with the
kit's Liberty files, finds the clock gates whose instance names match a
pattern, and traces each enable back through logic to registers, ports and
reset nets. A reset net comes from an ``rst_n`` port through buffers,
inverters and register stages only, and the script follows the level it
has in reset through each inverter and ``QN`` output. The cone is copied,
its reset inputs are tied to their level out of reset, and the gate's
enable is moved to the copy, so the rest of the netlist is unchanged. The
script fails when the number of gates differs from the one expected or a
cone has no reset input. ``scripts/four_state_netlist.sh`` takes the fault
name as a fourth argument. The faults are listed in the table below.

==================  =======  =========================  =====  ====================================
Fault               Netlist  Gates                      Count  Reset pins tied
==================  =======  =========================  =====  ====================================
``pilot_gates``     lane     ``*u_pilot_gate*``         4      ``_50792_/B`` in each copy, to 1
``report_gate``     top      ``*u_report_buffer*``      1      ``u_report_buffer/_13506_/B``, to 1
``estimator_gate``  top      ``*u_estimator*``          1      ``u_estimator/_6042_/B``, to 1
==================  =======  =========================  =====  ====================================

As a check of the trace, every gate of both netlists was matched once (72
in the lane and 18 in the top), and each cone had a reset input. Run on
its own lane copy, and with a pattern that matches nothing in the top, the
script stops as below.

.. code-block:: text

   four_state_fault: g_slice[0].u_slice.u_accumulator.u_pilot_gate.u_icg: no reset net in the enable cone of 4 cells
   four_state_fault: 0 clock gates match *u_pilot_gate*, expected 1

The top's column resets pass seven register stages from the pin, and a
first depth limit of 16 steps missed the stat adder of column 3 until it
was raised.

3. Results
==========

The table below gives each run, with the checks that failed. The first
three were made by ``make four_state_netlist`` and ``make
four_state_netlist_fault`` on the copied netlists, the last by the script
with the fault name. Each run used one thread beside one other run, and
its time includes the fault copy (about 6 s) and compilation.

==================  =======  ===============================================  ==========
Netlists            Verdict  Failing checks                                   Time
==================  =======  ===============================================  ==========
Real                fail     ``scan_out[3:0]``, ``traffic_llr``               6 min 18 s
``pilot_gates``     fail     as real, and ``frame_registers``                 6 min 32 s
``estimator_gate``  fail     as real, and ``registers``, ``frame_registers``  5 min 36 s
``report_gate``     fail     as real only                                     6 min 37 s
==================  =======  ===============================================  ==========

With the pilot-count gates' term removed, frame 0's counts read back
unknown on ``ring_out_data``:

.. code-block:: text

   PASS  registers       9 read at their reset values, STATUS known
   FAIL  frame_registers 2 of 6 as expected (FRAME_COUNT 1, PILOT 1024), ring_out_data wrong or unknown: PILOT0 xxxx PILOT1 xxxx PILOT2 xxxx PILOT3 xxxx

With the estimator's term removed, the PILOT registers read back unknown
before any frame, as in run 1, STATUS reads ``000X`` after frame 0, and
``llr_data`` is unknown from cycle 1396, because the flip request of
frame 1 is unknown:

.. code-block:: text

   FAIL  traffic_llr     llr_data unknown with llr_valid high in 400 cycles, first in cycle 1396
   FAIL  registers       5 of 9 as expected, ring_out_data wrong or unknown: PILOT0 xxxx PILOT1 xxxx PILOT2 xxxx PILOT3 xxxx
   FAIL  frame_registers 1 of 6 as expected (FRAME_COUNT 1, PILOT 1024), ring_out_data wrong or unknown: STATUS 000X PILOT0 xxxx PILOT1 xxxx PILOT2 xxxx PILOT3 xxxx

The report buffer's copy gives the same lines as the real netlists. ``make
four_state_netlist_fault`` runs the pilot and estimator copies and needs
``frame_registers`` and ``registers`` to fail. It leaves the report
buffer's copy out, since that copy fails no check that the real netlists
pass.

4. Misses of the real netlists
==============================

The real netlists end as below.

.. code-block:: text

   FAIL  scan_out[3:0]   unknown in 397 cycles, first in cycle 4
   PASS  traffic_valid   784 symbols sent from cycles 995 (frame 0), 1379 (frame 1) and 2268 (frame 2), llr_valid high in 784 cycles, unknown in 0
   FAIL  traffic_llr     llr_data unknown with llr_valid high in 16 cycles, first in cycle 2285
   PASS  frame_registers read from ring cycle 433: FRAME_COUNT 1, PILOT0 to PILOT3 1024, STATUS known

``scan_out[3:0]`` is unknown from the end of reset. Each of the four core
chains ends in a symbol register of ``u_sym_stage0``, which has no reset
and takes ``sym_data`` while its gate is forced open in reset, and the
bench holds ``sym_data`` unknown. The bench of run 1 gives the same line on
these netlists. The synthesised netlists tie ``scan_out`` low, so the check
passed there. In the functional mode ``scan_out`` carries the last register
of each chain, and the interface specification does not say whether it
must be known after reset.

``llr_data`` is unknown from the first symbol that uses frame 0's tables,
in every lane. Probes on the top netlist showed every inverse variance
``W`` unknown in the table writes, from the first write in cycle 1417, and
traced it to bit 19 of the estimator's count sum ``group_count``, which
never becomes known. Its next value is built as ``(~Q | a) & (c | Q)``
(``u_estimator/_4354_`` and ``_4353_``). When a group's first word loads
the register, ``a`` and ``c`` are 0 and the value is 0, but Icarus takes
``~X & X`` as unknown. The bit can become known only through a group sum of
2^19 or more, and a frame holds at most 65,535 x 8 = 524,280 symbols. The
divider then gives an unknown quotient for every group. The design is not
at fault: the RTL run passes, and the register is loaded before it is read.
As long as this holds, no check of ``llr_data`` after a table flip can
tell a missing term from the real netlists. ``make four_state_netlist``
fails on these two checks until they are resolved.

5. Not covered
==============

The report buffer's forced-on term is not covered by any run. Its missed
reset leaves the report totals unknown, which reach only the inverse
variances of frame 0's tables, already unknown in the real netlists. In
one OpenSTA session by hand, with the core reset register's output at its
level in reset, constant propagation gave the report buffer's enable 1 on
the real top netlist and unknown on its fault copy, so a check of that
kind could cover the term. It is not part of the project. The 84
gates that clock data registers without a reset have no reset to deliver,
as in run 1. The power-up state is unknown, not random, LVT and SLVT cells
use the RVT function, and no timing is simulated. The runs were made on
copies of the final netlists named above, not on the rebuilt ones.
