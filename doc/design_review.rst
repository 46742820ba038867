==========================
Okanagan-SDM design review
==========================

The design plan was reviewed before design work began. Each finding below
comes with a concrete failing case, and was fixed in the plan or in the
interface specification, or not taken with a reason. Later changes to the
architecture are reviewed the same way.

Bench runs are named by their ``+test`` argument (design.json lists them),
flow and sign-off runs by their make targets, and the project's own checks by
their script files. The bench results below come from the twelve runs at
commit 270711f, the four-state runs from the RTL and netlists of that RTL,
the floorplan and placement figures from the flow at commit 3bb99cb, and
the lane's sign-off figures from its third whole run. A result stays pending
until its covering run has been made and has passed.

1. Review of the plan
=====================

The findings of the review are listed in the table below. N1 was raised
twice and not taken.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 28 18 13

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - R1
     - A symbol in cycle 0 reaches ``llr_data`` in cycle 19, because the
       lane input register's own rank was left out.
     - high
     - The lane has 13 ranks pin to pin, and latency is counted from the
       top's input pins to its output pins.
     - ``workload`` measures each lane apart
     - passed, 18 cycles in all eight lanes
   * - R2
     - With ``rst_n`` and ``sym_valid`` low, gated registers miss their
       synchronous reset, and ``llr_valid`` and ``rpt_credit`` stay unknown.
     - high
     - Every clock-gate enable is forced on while its domain's reset is
       asserted, and the minimum reset length counts it.
     - ``scripts/four_state.sh`` (Icarus, inputs unknown through reset) on
       the RTL, ``scripts/four_state_netlist.sh`` on the final netlists
       through minimum-length frames with FEC reports, in a plain pass and
       a pass with one estimator bit held around its first load, with
       fault copies from ``scripts/four_state_fault.tcl``; every bench run
       starts this way
     - passed on RTL; the final netlists miss ``scan_out[3:0]`` and, in the
       plain pass, the LLRs after a table flip (simulator pessimism); a
       missing term is caught at ``ring_out_data`` for the pilot-count and
       estimator gates and at ``llr_data`` for the report buffer's, in the
       held pass (Four-state netlist run 3)
   * - R3
     - A core reset with the report buffer full returns no credit, so
       reports stop. A report in a reset cycle or a credit in flight leaks or
       doubles a credit.
     - high
     - ``rpt_credit`` is low in reset, the block then returns 4 single
       credits, and the decoder's count restarts with this block's core
       reset.
     - ``credits`` (seeds 1 and 2)
     - passed
   * - R4
     - The last two updates of a frame land on the edges of the first
       readout reads, and the clears erase them.
     - medium
     - Readout reads and clears pass the update pipeline and its
       full-address bypass, and the first slot starts after the last two
       writes.
     - ``frames``
     - passed
   * - R5
     - After the late change, a saturated lane field and a partner's 1 wrap
       a spine sum of the lane's width to 0.
     - medium
     - The spine adds each field separately with three more bits (19-bit
       count, 23-bit squared error).
     - model test of the sum with all eight lanes saturated; ``wrap``
       drives lanes near 2^20 - 1 through the spine; after the late
       change ``saturate`` sums eight saturated lanes, and one saturated
       lane with its partner's 1
     - passed before the late change; ``saturate`` passed on the patched
       RTL and failed on the frozen RTL (record ECO function 1)
   * - R6
     - With the pilot flag only at a lane pin, synthesis removes it, and the
       late change needs new registers per lane.
     - high
     - The flag travels in every update request and feeds a per-frame pilot
       count per dimension, read out and shown on the ring.
     - ``workload`` and ``wrap`` check PILOT0 to PILOT3; the lane's
       structure check in ``make signoff``
     - bench passed; the lane's structure check passed with no unread-input
       allowance (lane sign-off run at 6f5e528)
   * - R7
     - A radix-2 divider of 14 or more cycles meets one group every 4
       cycles, and about 46 groups wait after readout.
     - medium
     - Each group is reduced as it arrives and retired within 4 cycles by
       four radix-2 units in rotation.
     - ``frames`` (frames of 384 back to back, tables checked through the
       LLRs); estimator assertions
     - passed
   * - R8
     - In shift mode no port has a delay, so each chain's first and last
       registers are unconstrained.
     - medium
     - Every port has a budget in every mode, and func holds the scan
       controls by case analysis.
     - ``make test`` (early runs of both levels, flow checks in both modes);
       ``make signoff``
     - flow checks passed in both modes; the lane's sign-off sdc and
       constrained checks passed in both modes (third whole run); the top's
       pending
   * - R9
     - 12 + 4 x 120 + 3 x 10 + 25 = 547 um by 165 um gives 3.32:1 against
       about 3:1.
     - low
     - The die is derived from the lane and spine. With the lane as
       synthesised (144.3 x 95.0 um) it is about 646 x 218 um.
     - ``make top_floorplan`` checks, ``scripts/check_floorplan.tcl``
     - passed, 2.97:1 on the top floorplan of commit 72e086f
   * - N1
     - LLR outputs miss 650 ps once 250 to 400 ps of insertion delay to the
       east registers is added to clock-to-output.
     - not taken
     - Budgets count from the mean clock arrival at the port registers, so
       insertion delay does not enter. Port registers must stay within the
       port-skew bound.
     - ``make signoff`` (clocks, slack on ``llr_*`` and ``rpt_credit``),
       ``scripts/flat_timing.tcl``
     - flat timing of both levels' final netlists: east outputs +169.1 ps
       setup at SS, hold +58.6 ps (SS) and +34.5 ps (FF); the top's
       sign-off pending

2. Second review
================

A second review found the three cases listed in the table below. Section
numbers refer to the Okanagan-SDM interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 28 18 13

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - S1
     - An amplitude level missed in one frame gets a large prior offset, is
       never decided again, and its LLRs stay wrong.
     - high
     - Statistics take level and error from the sample alone at fixed
       midpoints (section 4.2), and the log uses count + 1 (section 4.4).
     - ``frames``, level 3 absent for a frame and then present
     - passed
   * - S2
     - The decoder leaves reset later than this block and misses the
       initial report credits.
     - high
     - The first credit comes no earlier than cycle 200 after ``rst_n``
       rises, and the decoder must count from cycle 200 (section 5.1).
     - ``credits``, decoder counting from cycle 200 and from 150
     - passed, credits in cycles 221 to 224
   * - S3
     - Reports had no frame boundary, so the four dimensions of one
       subcarrier could get different corrections.
     - medium
     - Reports add to per-subcarrier totals on arrival, which are handed
       over and cleared at each frame start (section 5.2).
     - ``frames``, report during readout
     - passed

3. Ring node findings
=====================

Three faults of the register ring were found in the top's RTL after freeze,
each with the failing case below. L1 and L2 are mended in the RTL at commit
3889389 and L3 at commit 2fa0c24, and the bench runs that cover each failed
on the RTL before its mend.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 28 18 13

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - L1
     - A write header followed by an idle cycle (0x8002) leaves as 0xC002,
       so the master sees ``DONE`` for a write that was never applied.
       Every lone header for this node gets ``DONE``, and one for a later
       node has its ``HOP`` lowered.
     - low
     - Both forms of the header are registered, and ``ring_in_valid`` of
       the cycle in which it leaves picks one (section 6.1).
     - ``ring``, 15 lone headers of every kind
     - passed
   * - L2
     - At power-up the ring node's write request holds 1 with CTRL's
       address and data 0. A core reset of minimum length ends before a
       ring reset falling in the same ring cycle has acted, and the core
       applies the write, so CTRL reads 0x0000 and no table is ever
       estimated.
     - high
     - The core takes ring writes only from the 31st cycle after its reset
       ends, and ``ring_rst_n`` must fall no later than ``rst_n`` rises at
       power-up (sections 7.1 and 7.3).
     - ``reset_both``, 30 trials per seed around a held write
     - passed
   * - L3
     - A write header (0x8002) that arrives in the second ring cycle after
       ``ring_rst_n`` falls leaves as 0xC002 while the node drops its data
       word, which arrives in the third, so the master sees ``DONE`` for a
       write that was never applied. Reads for this node get ``DONE``
       without the value, and headers for later nodes have ``HOP`` lowered.
     - low
     - The header leaves served only when the node takes its data word:
       the output select also requires the node's reset, a register
       (section 6.1).
     - ``reset_ring``, four such packets, and the ring checker in every
       run: a header without ``DONE`` or ``REFUSED`` leaves as it arrived
       exactly when its data word is dropped
     - passed

4. Open points
==============

The four-state run of ``scripts/four_state.sh`` passes on the RTL, but a
copy with the forced-on term removed from all 19 clock-gate enables passes
too. Icarus treats a gated clock going from 0 to unknown as a rising edge,
and no gated register reaches a control output while inputs are idle.

The same bench therefore runs on the final netlists of both levels
(``make four_state_netlist``), where the kit's flip-flop and clock-gate
models give an unknown output on such an edge. It runs through
minimum-length frames with FEC reports and reads every register back over
the ring (records Four-state netlist run 1 to 3). Copies of the netlists
without the forced-on terms of the lanes' pilot-count gates, of the
estimator's gate and of the report buffer's gate each fail
(``make four_state_netlist_fault``), the last only in a second pass that
holds the estimator's cleared group bits without reset at 0 around their
first load.
The real netlists still miss two checks, so the run stands in the pending
list. ``scan_out[3:0]`` is unknown after reset, because the core chains
end on symbol registers without reset. In the plain pass the LLRs after
the table switch are unknown, because Icarus reads such a flip-flop's hold
term ``(~Q | a) & (c | Q)``, with ``a`` and ``c`` at 0, as unknown while
``Q`` is unknown, though it is 0 for either value of ``Q``. Which of the
four group bits that the first word of a group clears shows this depends on
the synthesis run (``group_error[23]`` on floorplan-stage netlists of the RTL at commit
3889389, record Ring node 1, section 3), so the second pass now holds all
four. Both misses were seen again on the clean
run's netlists (record Clean make signoff 2, section 8).
