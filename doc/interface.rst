====================================
Okanagan-SDM interface specification
====================================

Okanagan-SDM takes eight dual-polarization symbols per core cycle and returns
their 96 six-bit log-likelihood ratios (LLRs) 18 cycles later. Symbol k is
demapped by lane partition ``u_lane<k>``. This document gives everything that
is visible at the ports of ``sdm_top`` and of the lane partition ``sdm_lane``,
and at the register ring, to the bit. Sections 1 to 8 describe revision A,
the design at RTL freeze, and section 9 gives revision B, the late change.

1. Ports
========

1.1 Top level
-------------

The ports of ``sdm_top`` are listed in the table below. Every input except the
clocks, the resets and the two static test inputs is sampled on the rising
edge of its clock.

=========================  ====  =========  ============================================
Port                       Dir   Clock      Function
=========================  ====  =========  ============================================
``clk``                    in    .          core clock, 1.0 GHz
``rst_n``                  in    async      core reset, active low
``ring_clk``               in    .          register ring clock, 200 MHz
``ring_rst_n``             in    async      ring reset, active low
``sym_valid``              in    clk        eight symbols present
``sym_data[295:0]``        in    clk        symbol k at bits 37k+36 to 37k
``llr_valid``              out   clk        96 LLRs present
``llr_data[575:0]``        out   clk        LLRs of symbol k at bits 72k+71 to 72k
``rpt_valid``              in    clk        FEC report present
``rpt_sc[3:0]``            in    clk        subcarrier of the report
``rpt_corrected[15:0]``    in    clk        bits corrected by the decoder
``rpt_checked[15:0]``      in    clk        bits decoded
``rpt_credit``             out   clk        one report credit per cycle high
``ring_in_valid``          in    ring_clk   ring word present
``ring_in_data[15:0]``     in    ring_clk   ring word
``ring_out_valid``         out   ring_clk   ring word present
``ring_out_data[15:0]``    out   ring_clk   ring word
``scan_en``                in    .          scan shift enable
``test_mode``              in    .          test mode, 0 in functional mode
``scan_in[4:0]``           in    clk/ring   scan chain inputs (chain 4 on ``ring_clk``)
``scan_out[4:0]``          out   clk/ring   scan chain outputs
=========================  ====  =========  ============================================

1.2 Lane partition
------------------

The ports of ``sdm_lane`` are listed in the table below. All of them lie on
the spine edge and all are on ``clk``.

=====================  ====  ============================================
Port                   Dir   Function
=====================  ====  ============================================
``clk``                in    core clock
``rst_n``              in    synchronous reset, active low
``in_valid``           in    symbol present
``in_sym[36:0]``       in    symbol, as one 37-bit field of ``sym_data``
``in_acc_flip``        in    accumulator page flip marker (with ``in_valid``)
``in_tab_flip``        in    table page flip marker (with ``in_valid``)
``out_valid``          out   LLRs present
``out_llr[71:0]``      out   LLRs, as one 72-bit field of ``llr_data``
``tw_valid``           in    table write
``tw_page``            in    table page written
``tw_dim[1:0]``        in    dimension written
``tw_sc[3:0]``         in    subcarrier written
``tw_data[45:0]``      in    table word
``st_valid``           out   statistics word present
``st_pilot``           out   the word is a pilot count
``st_count[15:0]``     out   count field, or the pilot count
``st_sqerr[19:0]``     out   squared-error field, 0 with ``st_pilot``
``scan_en``            in    scan shift enable
``test_mode``          in    test mode
``scan_in[1:0]``       in    scan chain inputs
``scan_out[1:0]``      out   scan chain outputs
=====================  ====  ============================================

2. Symbols and LLRs
===================

2.1 Symbol format
-----------------

Each 37-bit symbol field holds the fields below. The four samples are signed
two's complement, one for each dimension.

=======  ==========  =====================================
Bits     Name        Meaning
=======  ==========  =====================================
7:0      XI          dimension 0 sample
15:8     XQ          dimension 1 sample
23:16    YI          dimension 2 sample
31:24    YQ          dimension 3 sample
35:32    SC          subcarrier, 0 to 15
36       PILOT       pilot symbol
=======  ==========  =====================================

The PAM-8 points of a dimension lie at ``a = 16 a_n`` with
``a_n = 2m - 7`` for point index ``m = 0..7``. The Gray label of point ``m``
is ``g(m) = m XOR (m >> 1)``, so bit 2 of the label is the sign. Amplitude
level ``k = (|a_n| - 1) / 2`` (0 to 3) names the magnitude of a point.

2.2 LLR format
--------------

Each 72-bit LLR field holds 12 LLRs. The LLR of label bit ``j`` (0 to 2) of
dimension ``d`` (0 to 3) lies at bits ``18d + 6j + 5`` to ``18d + 6j``. An LLR
is signed, in units of 0.5 nat, in the range -31 to +31, and positive when the
bit is more likely 0.

2.3 Demapping
-------------

The demapper uses the table word of the symbol's subcarrier in the dimension's
active table page (section 3). All arithmetic below is exact integer
arithmetic, ``>>>`` is an arithmetic shift right (floor division by a power
of two), and ``MW`` is the metric width ``METRIC_WIDTH`` (12 to 16, 12 as
delivered).

1. ``p = y * w``, with ``y`` the signed sample and ``w`` the table's unsigned
   14-bit inverse variance.
2. For each point ``m``: ``R_m = a_n * p - 8 * a_n * a_n * w`` and
   ``M_m = (R_m >>> 8) - pen_k``, where ``pen_k`` is the table's prior offset
   of the point's level ``k``.
3. ``M_max`` is the largest ``M_m``, and ``N_m = max(M_m - M_max, -2^(MW-1))``.
4. For label bit ``j`` and value ``v``, the four points with bit ``j`` of
   ``g(m)`` equal to ``v`` are taken in increasing ``m`` as ``m0 < m1 < m2 < m3``.
   ``A = max(N_m0, N_m1)``, ``B = max(N_m2, N_m3)`` and
   ``J_jv = max(A, B) + f(|A - B|)``.
5. ``D = J_j0 - J_j1`` and ``LLR_j = min(31, max(-31, (D + 2) >>> 2))``.

Metrics are in units of 1/8 nat, so ``w`` is the inverse of twice the noise
variance in units of 2^-16 per squared sample step. The correction ``f(d)`` is
``round(8 ln(1 + exp(-d/8)))`` for ``d`` below 32 and 0 above. The table
below gives it for ``d`` = 0 to 31.

=========  ===========================================================
d          f(d)
=========  ===========================================================
0 to 7     6, 5, 5, 4, 4, 3, 3, 3
8 to 15    3, 2, 2, 2, 2, 1, 1, 1
16 to 23   1, 1, 1, 1, 1, 1, 0, 0
24 to 31   0, 0, 0, 0, 0, 0, 0, 0
=========  ===========================================================

2.4 Latency and throughput
--------------------------

The LLRs of the symbols presented with ``sym_valid`` in cycle ``t`` appear on
``llr_data`` with ``llr_valid`` in cycle ``t + 18``, for every lane alike.
Every cycle can carry symbols, so the block sustains 96 LLRs per cycle.
``llr_valid`` is low in every other cycle, and ``llr_data`` then holds the
LLRs of the last cycle in which it was high. ``llr_data`` is undefined after
reset until the first ``llr_valid``.

3. Tables
=========

3.1 Table word
--------------

Each lane holds, for each dimension, a 32-entry table at address
``{page, SC}``. Its 46-bit word holds the fields below.

=======  ==========  ============================================
Bits     Name        Meaning
=======  ==========  ============================================
13:0     W           inverse variance ``w``, unsigned
21:14    PEN0        prior offset of level 0, unsigned, 1/8 nat
29:22    PEN1        prior offset of level 1
37:30    PEN2        prior offset of level 2
45:38    PEN3        prior offset of level 3
=======  ==========  ============================================

After a core reset both pages of every table hold ``W = 512`` and all offsets
0, and page 0 is active.

3.2 Pages and flips
-------------------

Symbols are demapped with the active page. The estimator writes new words
into the idle page only. The table page flips for the symbol that carries the
table flip marker, so that symbol and every later one use the new page. The
top raises the marker only on the first symbol of a frame (section 4.1). A
table read and a table write therefore never meet on one address while
symbols flow. The initial writes of section 7.2 happen before any symbol is
accepted.

4. Frames and statistics
========================

4.1 Frames
----------

A frame is ``FRAME_LEN`` accepted symbol cycles, counted at the west edge. The
first accepted symbol after a core reset starts frame 0. The first symbol of
every later frame carries the accumulator flip marker, and also the table
flip marker when the estimator has finished new tables for it. A register
write to ``FRAME_LEN`` takes effect at the next frame start.

4.2 Statistics
--------------

Each lane accumulates, for each dimension, subcarrier and amplitude level,
the number of symbols and the sum of their squared errors. The level and
error of a sample come from the sample alone, by fixed midpoints
``|y| = 32, 64, 96``: level ``k`` is 0 for ``|y|`` below 32, 1 below 64, 2
below 96 and 3 otherwise, and the error is ``e = |y| - 16(2k + 1)``. The
priors and variance therefore never steer which level a sample is counted
in. Frame ``n`` is accumulated in page ``n mod 2``. The accumulator word
holds the fields below.

=======  ==========  ==================================================
Bits     Name        Meaning
=======  ==========  ==================================================
15:0     COUNT       symbols counted, which cannot wrap within a frame
35:16    SQERR       sum of ``e^2``, modulo 2^20
63:36    .           written 0, never read
=======  ==========  ==================================================

Every accepted symbol is counted in all four dimensions, except during
readout. When frame ``n+1`` starts in cycle ``T0`` (its first symbol at the
pins), the finished page is read and cleared one dimension at a time.
Symbols presented in cycles ``T0 + 4 + 64d`` to ``T0 + 67 + 64d`` are not
counted in dimension ``d``. Each dimension also counts, per frame, the
pilot-flagged symbols that it counted.

4.3 Lane sums and estimator input
---------------------------------

The readout stream of each lane gives, for ``d = 0..3``, ``SC = 0..15`` and
``k = 0..3`` in that order, the 256 words of the finished page, then the four
pilot counts of dimensions 0 to 3. The spine adds the eight lanes field by
field, with a 19-bit count and a 23-bit squared-error sum, so no sum wraps.

4.4 Estimator
-------------

For each dimension ``d`` and subcarrier ``s`` the estimator takes the
lane-summed words of levels 0 to 3, with counts ``C_k`` and squared-error
sums ``E_k``, and computes one table word.

1. ``N = sum C_k`` and ``E = sum E_k``.
2. FEC correction, from the report totals ``Cc`` (corrected) and ``Ck``
   (checked) of subcarrier ``s`` for the frame (section 5.2):
   ``Ec = E + (E >> 2)`` if ``32 Cc > Ck``, else ``Ec = E + (E >> 4)`` if
   ``256 Cc > Ck``, else ``Ec = E``.
3. ``W = 512`` if ``N = 0``; ``W = 16383`` if ``N > 0`` and ``Ec = 0``;
   otherwise ``W = min(16383, floor(N * 2^15 / Ec))``.
4. ``lg(x)`` for ``x >= 1`` is ``16 e + T[u]``, where ``e`` is the position
   of the leading one of ``x`` and ``u`` the four bits below it (zeros
   shifted in where ``e < 4``). ``T`` is
   0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15
   (``round(16 log2(1 + u/16))``).
5. ``L_k = lg(C_k + 1)``, ``L_max`` the largest, and
   ``PEN_k = min(255, ((L_max - L_k) * 89) >> 8)``.

The words of frame ``n`` go to the idle page of every lane, and the table
flip marker comes with the first symbol of frame ``n + 2``. The estimator
finishes within 320 cycles of the start of frame ``n + 1``, so the minimum
``FRAME_LEN`` of 384 always leaves it time, and a frame can never end while
the estimator is still busy. While ``CTRL.EST_EN`` is 0 at the start of
frame ``n + 1``, the words of frame ``n`` are discarded and no table flip
follows. The pilot counts of frame ``n`` are summed over lanes, saturated to
16 bits, and shown in ``PILOT0`` to ``PILOT3``.

5. FEC report channel
=====================

5.1 Credits
-----------

The channel is credit based with a buffer depth of 4. The decoder may present
a report (``rpt_valid`` high for one cycle) only while it holds a credit, and
each report uses one. Every cycle with ``rpt_credit`` high returns one
credit. The block returns one credit for each report that it takes, and for
a report presented in cycle ``t`` the credit comes in one of cycles ``t + 1``
to ``t + 8``.

``rpt_credit`` is low while the core is in reset, and a report presented in
that time is not taken. Credits for reports taken before the reset acts may
still appear in the first three cycles after ``rst_n`` falls. After ``rst_n`` rises the block returns 4 credits,
the first no earlier than cycle 200 and the last by cycle 300 after the rise.
The decoder holds its credit count at zero while ``rst_n`` is low, and it
must be counting credits by cycle 200 after ``rst_n`` rises.

5.2 Report totals
-----------------

Each report taken is added to the totals ``Cc`` and ``Ck`` of its
subcarrier, which saturate at 2^20 - 1. At the start of each frame the totals
are handed to the estimator and cleared, so all four dimensions of a
subcarrier are corrected from the same totals. A report presented 16 or more
cycles before ``T0`` of frame ``n + 1`` counts for frame ``n``, one presented
16 or more cycles after it counts for frame ``n + 1``, and one in between
counts for either. Reports taken after a core reset and before frame 0
starts count for frame 0.

6. Register ring
================

6.1 Protocol
------------

The ring carries 16-bit words on ``ring_clk``. Every word at ``ring_in`` leaves
at ``ring_out`` one ring cycle later, changed only as below. A packet is a
header word followed in the next cycle by a data word, and packets are
separated by at least one idle cycle. The header holds the fields below.

=======  ==========  ==================================================
Bits     Name        Meaning
=======  ==========  ==================================================
15       WRITE       1 for a write, 0 for a read
14       DONE        set by the node that served the packet
13       REFUSED     set by a node that could not take a write
12:8     HOP         nodes still to pass
7:0      ADDR        register address
=======  ==========  ==================================================

A packet with ``DONE`` and ``REFUSED`` clear and ``HOP = 0`` is for this node.
A read gets ``DONE`` and the register value in its data word. A write gets
``DONE`` and is applied, unless an earlier write is still being applied, in
which case it gets ``REFUSED`` and is dropped. Any other packet leaves with
``HOP`` one lower, unless ``DONE`` or ``REFUSED`` is set, when it leaves
unchanged. A header followed by an idle cycle, or by a word that the node
drops in reset, is dropped from service and forwarded as it is. Writes to
addresses other than CTRL and FRAME_LEN are served and change nothing. While
the ring node is in reset, ``ring_out_valid`` and ``ring_out_data`` are low
and arriving words are dropped. In idle cycles ``ring_out_data`` follows
``ring_in_data`` one cycle later, as in busy cycles.

Whether a header leaves served is decided in the cycle in which it leaves,
by ``ring_in_valid`` and by the node's own reset, which comes from a
register, so in that cycle ``ring_out_data`` follows ``ring_in_valid``
through logic alone. It is settled 2.75 ns after the
rising edge of ``ring_clk`` when ``ring_in_valid`` arrives within 2.25 ns of
that edge.

6.2 Registers
-------------

The registers are listed in the table below. Other addresses, and bits that
the table does not list, read 0 and ignore writes.

=======  ==============  ====  =======  ===================================
Addr     Name            Type  Reset    Function
=======  ==============  ====  =======  ===================================
0x00     ID              RO    0x5D40   block identifier
0x01     CTRL            RW    0x0001   bit 0 ``EST_EN``, estimator enable
0x02     FRAME_LEN       RW    1024     frame length; a value below 384 is
                                        stored as 384
0x03     STATUS          RO    .        bit 0 initialisation done, bit 1
                                        active table page
0x04     FRAME_COUNT     RO    0        frames finished, modulo 2^16,
                                        each counted when the next frame
                                        starts
0x05     PILOT0          RO    0        pilot count of dimension 0
0x06     PILOT1          RO    0        pilot count of dimension 1
0x07     PILOT2          RO    0        pilot count of dimension 2
0x08     PILOT3          RO    0        pilot count of dimension 3
=======  ==============  ====  =======  ===================================

The registers live in the core domain. A write is in effect in the core, and
visible to reads, within 400 ns of its data word at ``ring_in``. A read
returns a copy that the core refreshes continually and that is at most
400 ns old when its data word leaves at ``ring_out``. A read whose header
reaches ``ring_in`` after ``rst_n`` rises returns no value from before that
reset. CTRL is sampled by the estimator at each frame start.

7. Resets
=========

7.1 Minimum lengths
-------------------

Both resets are asynchronous at the pins and synchronised inside by three
stages, so each acts from the third cycle of its clock after the pin falls
and ends in the third or fourth cycle after the pin rises. Outputs that a
reset clears are low from the fourth cycle after the pin falls, and the ring
node drops words that arrive from the third. ``rst_n`` must be low for at
least 16 ``clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk``
cycles, with both clocks running. These cover the synchronisers, the clock
gates that are forced open in reset and the deepest handshake stage.

At power-up both resets must be asserted, and ``ring_rst_n`` must fall no
later than ``rst_n`` rises. The ring reset then acts before the core takes
ring writes again (section 7.3), so every register starts at its reset
value whatever the flip-flops held before the resets.

7.2 Core reset
--------------

A core reset alone returns the core to its reset state: registers to their
reset values, both table pages to the defaults of section 3.1, both
accumulator pages cleared, the frame count to 0 and the report totals to 0.
The ring keeps running and keeps forwarding words. A symbol presented fewer
than 140 cycles after ``rst_n`` rises is dropped, and one presented 256 or
more cycles after it is accepted. Once a symbol is accepted, every later one
is, until the next core reset. STATUS bit 0 rises when symbols are accepted.
No LLR of a symbol presented before or during the reset appears after it.

7.3 Ring reset
--------------

A ring reset alone clears the ring node and leaves the core running with its
registers unchanged. The node forwards and serves words again from the fourth
ring cycle after ``ring_rst_n`` rises. A write that is being applied when
either reset is asserted is either applied in full or lost, and never applied
in part. The core takes no ring write before cycle 32 after ``rst_n`` rises.
A write taken by the node while the core is in reset is applied from cycle 32
after ``rst_n`` rises, within 400 ns of that rise, unless a ring reset acts
first.

8. Requests that meet
=====================

The table below gives the outcome wherever two requests can meet on one
address or resource.

=========================================  ======================================
Case                                       Outcome
=========================================  ======================================
Updates to one accumulator entry in        Every update counts, in any number of
consecutive cycles                         consecutive cycles
Last updates of a frame and the first      The readout returns those updates,
readout reads of the same entries          and the clears erase nothing newer
Table write and table read, one address    Cannot occur (section 3.2)
Ring write and an estimator update         CTRL is sampled at frame start, so a
                                           write applies from the next frame
                                           start that follows it
Two ring writes closer than 400 ns         The second may be refused
Frame end while the estimator is busy      Cannot occur (section 4.4)
Report in the frame start window           Counts for either frame (section 5.2)
=========================================  ======================================

9. Revisions
============

9.1 Revision B
--------------

Revision B changes only the statistics that each lane accumulates (section
4.2). Pilot symbols no longer update them, and the squared-error field
saturates instead of wrapping. The table below lists the two changes.

===========================  ===============================  ====================================
Item                         Revision A                       Revision B
===========================  ===============================  ====================================
Symbol with ``PILOT`` set    adds 1 to COUNT and ``e^2`` to   leaves COUNT and SQERR unchanged in
                             SQERR in each dimension          every dimension
SQERR                        sum of ``e^2``, modulo 2^20      sum of ``e^2``, held at 2^20 - 1
                                                              once it reaches that value
===========================  ===============================  ====================================

Saturation applies to every update, including updates to one entry in
consecutive cycles (section 8). A saturated field stays at 2^20 - 1 until
the readout clears it. COUNT still cannot wrap within a frame.

Revision B acts from frame 0 after a core reset. The first tables that
differ from revision A are those estimated from frame 0, which are in use
from frame 2 (section 4.4).

The following are unchanged:

* Every dimension still counts, per frame, each pilot symbol presented
  outside its own readout slot, and ``PILOT0`` to ``PILOT3`` show the sums as
  before.
* The readout windows, the order of the readout stream and the spine's
  19-bit and 23-bit sums. Eight saturated fields sum to 8 x (2^20 - 1),
  which is below 2^23.
* The estimator, the tables, the ports of both levels, the register ring,
  the report channel and the resets.
