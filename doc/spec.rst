.. ============================================================================
.. spec.rst : Duisburg-PRS design specification
.. ============================================================================

==========================================
Duisburg-PRS Portrait Retouch Smoother
==========================================

1. Design
=========

Duisburg-PRS smooths skin in the portrait path of the ISP, between noise
reduction and tone mapping. It takes 10-bit luma and an 8-bit skin-mask
confidence at one pixel per clock over AXI4-Stream (without TREADY), in
vertical stripes of up to 1,536 pixels, and returns 10-bit luma with the same
framing. A quarter-scale path (decimation, guided mask refinement and a
range-weighted base filter) decides how much to smooth. A full-resolution path
(line store, band split, variance test and blend) applies it.

The block is one flat level, ``prs_top``, in ASAP7 with 21 fakeram macros. The
core clock ``clk`` runs at 1.125 GHz (888.9 ps). The register clock
``s_axil_aclk`` runs at 562.5 MHz, synchronous 2:1 with ``clk``. Ports and
registers are specified in the Duisburg-PRS Interface.

The planned size is about 92,000 cells after synthesis at BASE_TAPS 9, the
smallest setting of the base filter (run 003 of the project). The early
estimate of 50,000 cells cannot be reached by any setting, because the
line store's rotator and word banks, the blend and the 1,728 table
flip-flops of the register file already take about 40,000 cells without
the base filter. The function is neither cut nor padded to meet it.

The window generation follows the line-buffer structure of "Parallel
convolution line buffer and MAC blocks on FPGA" (sections "Line Buffer" and
"Discusión"): a window that would straddle two rows is invalid, and its
columns beyond the stripe edge are replaced by the nearest edge pixel. The
base filter follows section 3 of "Parallel parameterized image convolution
architecture": parallel multipliers, a binary adder tree, a normalizer and a
saturator. Weights and gains are unsigned Q1.8.

2. Stripes and framing
======================

A stripe is W pixels wide and H rows high. W is a multiple of 8 from 64 to
1,536, and H is a multiple of 4 from 16 to 4,092. Both are taken from the
active STRIPE register at the stripe start. ``s_axis_tuser`` marks the first
pixel of a stripe and ``s_axis_tlast`` the last pixel of each row. Row and
column counting always follows W and H, never the side-band bits, which are
only checked.

The output stripe has the same size. ``m_axis_tuser`` marks output pixel
(0, 0) and ``m_axis_tlast`` every pixel of column W - 1.

2.1 Output timing
-----------------

Output row r leaves the block while input row r + D arrives, with D = 14.
Each accepted input pixel of row r + D, column c, is an output slot that
produces output pixel (r, c) a fixed latency later, so the output keeps the
gaps of the input. After the last input pixel of a stripe the sequencer
starts the flush: 14 x W slots at one per clock, in row order, which produce
output rows H - 14 to H - 1 with the bottom rows replicated.

2.2 Back-to-back stripes
------------------------

A stripe can start in any cycle after the last pixel of its predecessor,
including the next one, and in particular during the predecessor's flush.
While the flush runs, the new stripe's first rows are received but produce no
output, so the output rate stays at one pixel per clock across stripes.

A stripe narrower than its predecessor must leave a gap. Its first pixel must
arrive at least 14 x (W_prev - W) + 1 cycles after the last pixel of the
predecessor (a gap of 14 x (W_prev - W) idle cycles). With that gap its row
14 cannot start before the flush ends. A stripe start that breaks the rule is
refused, as stated in section 2.3.

Every pipeline section carries its own stripe context, so the input side
works on the new stripe while the output side finishes the old one.

2.3 Framing errors
------------------

The sequencer checks the side-band bits against its counters. Each error sets
a sticky bit of STATUS, and ``irq`` follows the enabled bits.

.. list-table:: Framing errors and their outcome.
   :header-rows: 1

   * - case
     - STATUS bit
     - outcome
   * - ``tuser`` on a pixel that is not the first of a stripe
     - TUSER_ERR
     - the pixel is taken as an ordinary pixel of the running stripe
   * - a pixel without ``tuser`` while no stripe is being received
     - TUSER_ERR
     - the pixel is dropped and its ``tlast`` is not checked
   * - ``tlast`` set off column W - 1, or clear at column W - 1
     - TLAST_ERR
     - counting is unchanged
   * - a narrower stripe inside the gap of section 2.2
     - GAP_ERR
     - the stripe is refused and its pixels are dropped up to the next
       ``tuser`` without further TUSER_ERR or TLAST_ERR, while the flush of
       the predecessor completes

3. Arithmetic
=============

This section defines every output bit. The reference model (``model/``) and
the RTL compute exactly this. All shifts of signed values are arithmetic
(floor). ``clamp(x, lo, hi)`` limits x to the closed range. Indices outside a
stripe are clamped to its edge, for rows and columns alike, at both scales.

3.1 Decimation
--------------

The quarter-scale image has Q = H / 4 rows and K = W / 4 columns. For quarter
pixel (n, k), with Y and M the input luma and mask:

.. code-block:: text

   qy(n, k) = (sum of Y(4n + i, 4k + j) over i, j in 0..3 + 8) >> 4     10 bits
   qm(n, k) = (sum of M(4n + i, 4k + j) over i, j in 0..3 + 8) >> 4      8 bits

Row sums of four pixels take 12 bits for luma and 10 for mask, and the sums
of four rows 14 and 12 bits.

3.2 Guided filter, first stage
------------------------------

The guide is g = qy >> 2 (8 bits) and the input is p = qm. Over the 3x3
neighbourhood of quarter pixel (n, k):

.. code-block:: text

   SI  = sum g          SP  = sum p          (12 bits)
   SII = sum g * g      SIP = sum g * p      (20 bits)
   var81 = 9 * SII - SI * SI                 (>= 0, 23 bits)
   cov81 = 9 * SIP - SI * SP                 (signed, 24 bits)
   v     = var81 + EPS

The reciprocal comes from a fixed 64-entry table. With e = floor(log2 v),
m = bits e-1 .. e-6 of v (zero-filled below bit 0 when e < 6) and
RA[m] = round(2^19 / (64 + m)) (8,192 down to 4,128):

.. code-block:: text

   a  = clamp((cov81 * RA[m]) >> (e + 5), -512, 511)         Q2.8, 10 bits
   mI = (SI * 7282 + 32768) >> 16                           (SI / 9)
   mP = (SP * 7282 + 32768) >> 16                           (SP / 9)
   b  = mP - ((a * mI) >> 8)                                 11 bits signed

When v is zero, a is zero.

3.3 Guided filter, second stage
-------------------------------

Over the 3x3 neighbourhood of quarter pixel (n, k), with a and b of rows and
columns outside the stripe taken from the nearest edge:

.. code-block:: text

   mean_a = (sum a * 7282 + 32768) >> 16        10 bits signed
   mean_b = (sum b * 7282 + 32768) >> 16        11 bits signed

3.4 Base filter
---------------

The base filter is a 5x5 range-weighted low-pass over qy around centre
x0 = qy(n, k). Each tap (dy, dx) belongs to the ring of its squared distance:

.. list-table:: Rings of the 5x5 window.
   :header-rows: 1

   * - dy^2 + dx^2
     - 0
     - 1
     - 2
     - 4
     - 5
     - 8
   * - ring
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - taps
     - 1
     - 4
     - 4
     - 4
     - 8
     - 4

Each ring has a table T of 16 unsigned Q1.8 entries (9 bits), from the active
bank of the stripe. For tap value x:

.. code-block:: text

   w   = T[ring][min(15, |x - x0| >> RANGE_SHIFT)]
   SW  = sum w                 (14 bits)
   SWX = sum w * x             (24 bits)

Ring 0 is the centre tap, whose difference is always zero, so only its entry
0 is ever used. When SW is zero the base is x0. Otherwise, with e = floor(log2 SW),
f = bits e-1 .. e-7 of SW (zero-filled below bit 0) and
RB[f] = round(2^23 / (128 + f)) (65,536 down to 32,897, 17 bits):

.. code-block:: text

   base = min(1023, (SWX * RB[f] + 2^(15 + e)) >> (16 + e))

Because f drops the bits of SW below the seventh after its leading one, the
base can exceed the weighted mean by up to 1/128. It is exact when SW has at
most eight significant bits, as with the reset tables, so a flat area keeps
its level.

The filter evaluates BASE_TAPS taps per clock, in ceil(25 / BASE_TAPS)
clocks per quarter pixel (at most 3 over the range 9 to 25).

3.5 Upsampling
--------------

Quarter row n is centred on full row 4n + 1.5. Output pixel (r, c) uses
quarter rows n0 = floor((r - 2) / 4) and n0 + 1 and quarter columns
k0 = floor((c - 2) / 4) and k0 + 1, each clamped to the stripe, with weights
in eighths from the phases j = (r + 2) mod 4 and i = (c + 2) mod 4. The
floor is taken before clamping, so n0 is -1 for rows 0 and 1:

.. code-block:: text

   wv = (7 - 2j, 1 + 2j)        wh = (7 - 2i, 1 + 2i)
   up(F) = (sum over the four results wv * wh * F + 32) >> 6

This gives base_up (10 bits), a_up (10 bits signed) and b_up (11 bits signed).

3.6 Blend
---------

Y is the output pixel's own luma, g = Y >> 2, and the windows come from the
line store with edge replication. The refined mask, band split, variance test
and gain are:

.. code-block:: text

   mask   = clamp(((a_up * g + 128) >> 8) + b_up, 0, 255)
   low    = (sum of [1 2 1; 2 4 2; 1 2 1] * Y over the 3x3 window + 8) >> 4
   S1     = sum (Y >> 2) over the 5x5 window                 (13 bits)
   S2     = sum (Y >> 2)^2 over the 5x5 window               (21 bits)
   detail = ((25 * S2 - S1 * S1) >> 8) > VAR_THRESH
   target = detail ? 0 : (STRENGTH * mask) >> 8               (9 bits)

The gain is smoothed along the row by a first-order recursion with the step
GAIN_SHIFT. At column 0 of every row the gain is the target. Then, for each
later column:

.. code-block:: text

   gain[c] = clamp(gain[c-1] + ((target[c] - gain[c-1]) >> GAIN_SHIFT), 0, 511)

The output removes the weighted mid band (low - base_up):

.. code-block:: text

   out = clamp(Y - ((gain * (low - base_up)) >> 8), 0, 1023)

When ENABLE is clear the output is Y.

4. Pipeline
===========

4.1 Streams
-----------

Three streams drive the block. The input stream carries accepted pixels into
the line store and the decimator. The output stream carries output slots
(section 2.1) through the line-store window and the blend. Quarter jobs
compute one row of quarter results each. Within a stripe the three move in
step, because slots and jobs follow input pixels. During a flush that
overlaps the next stripe the output stream and the flush's quarter jobs run
on the flush's counters, while the input stream runs on the new stripe, at
any offset. Every shared memory is therefore arbitrated (section 5).

4.2 Quarter jobs
----------------

A job n reads quarter rows n - 4 to n (clamped), computes a and b of row
n - 1 and the results (mean_a, mean_b, base) of row n - 2. Its events are one
per quarter column, at least four clocks apart, followed by two padding
events for the right edge. The following table gives the jobs of a stripe.

.. list-table:: Quarter jobs of a stripe.
   :header-rows: 1

   * - job
     - started at
     - events from
     - computes
   * - n = 0 and 1
     - input rows 3 and 7
     - decimator
     - nothing (quarter rows 0 and 1 are stored)
   * - a, b of row 0
     - input row 9
     - own timer
     - a, b of quarter row 0
   * - n = 2 to Q - 1
     - input row 4n + 3
     - decimator
     - a, b of row n - 1, results of row n - 2
   * - n = Q
     - flush row 3
     - own timer
     - a, b of row Q - 1, results of row Q - 2
   * - n = Q + 1
     - flush row 7
     - own timer
     - results of row Q - 1

The first job of a stripe runs in row 9, not with the arrival of quarter row
1 in row 7, because in an overlapped start the predecessor's job n = Q + 1
runs in flush row 7. Jobs never overlap, because the new stripe's row k
never starts before the flush's row k (section 5.4).

4.3 Latency budget
------------------

Results of quarter row n + 1 are needed from output row 4n + 2 on, which is
emitted with input row 4n + 16. Job n + 3 writes them during input row
4n + 15, one row earlier, and its last write falls at most 40 clocks after
that row's last pixel. W is at least 64, so the results are always written
before the first read.

5. Memories
===========

All memories are single-port fakeram macros behind ``prs_sram_256x64`` and
``prs_sram_256x128``. Read data appears in the cycle after the read. A read
and a write never fall in the same cycle. Each port has a fixed priority:
reads of the output stream first, reads of quarter jobs next, and writes
last, from a small queue. Each wrapper clocks its macro through a
``prs_clock_gate`` whose enable is the macro's chip enable and whose test
enable is ``scan_en``, because the fakeram view charges its clock pin on
every edge, enabled or not (3.0 mW per macro at 1.125 GHz). The read data
of a cycle without a read is never used, so the gate changes no result. The
following table lists the memories.

.. list-table:: Memory use.
   :header-rows: 1

   * - group
     - macro
     - count
     - word
     - access
   * - line store
     - 256x64
     - 16
     - six luma pixels (60 bits)
     - output stream reads the five tap rows, input stream writes the
       arriving row
   * - partial sums
     - 256x64
     - 1
     - two quarter columns of 4-row sums (luma 14, mask 12 bits)
     - one read and one write per 8 pixels
   * - quarter rows
     - 256x128
     - 2
     - one quarter column (even or odd), five ring slots of (qy, qm)
     - input read-modify-write per quarter column, job reads
   * - coefficients
     - 256x128
     - 2
     - two quarter columns of one ring slot: results and a, b
     - output stream reads, job read-modify-write

5.1 Line store
--------------

Rows are numbered by a counter that continues across stripes, and row g goes
to line SRAM g mod 16. The output stream reads the five tap rows r - 2 to
r + 2 of output row r (clamped to the stripe) ahead of use. The input stream
writes row r + 14 into the SRAM of row r - 2, the only one shared. Output
slot (r + 14, c) needs columns up to c + 2, so word w is read no later than
slot 6w - 2, while input pixel 6w + 5 completes it. Every word is therefore
read at least seven slots before it is overwritten. The testbench asserts this
rule on every write.

5.2 Quarter rows
----------------

Quarter row n of the global count goes to ring slot n mod 5. A job needs at
most five rows (n - 4 to n). In an overlapped start the new stripe's quarter
row 0 (global Q) goes to the slot of Q - 5, which no later job of the
predecessor reads, and its quarter row 1 (global Q + 1) to the slot of
Q - 4, last read by job Q in flush row 3, four rows earlier. The input
stream's read-modify-write is the only writer, and a job read that meets it
wins the port.

5.3 Coefficients
----------------

A coefficient word holds two quarter columns. SRAM s holds quarter rows with
global count parity s: their results (mean_a, mean_b, base: 31 bits each) and
a, b (21 bits each). Job n writes results of row n - 2 over those of row
n - 4, and a, b of row n - 1 over those of row n - 3, keeping the other field
of each word. Results of row n - 4 are last read by output row 4n - 11,
which is emitted in the same input row as job n runs, at least 17 slots ahead
of the job's write.

5.4 Why offsets are safe
------------------------

Let the flush start at cycle f and the new stripe's row k, column c arrive at
cycle t(k, c). With equal or wider stripes t(k, c) >= f + k x W_prev + c,
the flush's own cycle for (k, c). With a narrower stripe and the gap of
section 2.2 the same holds for every k up to 14. So the new stripe never
overtakes the flush at any row and column, and each shared word is read by
the flush before the new stripe writes it. Port conflicts cost a write one or
two cycles in its queue, never a read.

5.5 Row ring and stripe heights
-------------------------------

Because the ring counters continue across stripes, a stripe's row 0 uses the
SRAM and slots that mid-stripe operation would give the next row. Heights
need not be multiples of 16.

6. Registers and stripe context
===============================

Every scalar register has a programmed copy, written by the host, and an
active copy. Setting COMMIT copies all programmed fields to the active copies
at the next accepted stripe start and switches the ring-table bank. COMMIT
reads 1 until then and, if that start falls during the predecessor's flush,
until the flush ends, because the flush's last jobs still use the old bank.
While COMMIT reads 1, writes to programmed registers and to the tables are
refused with SLVERR, so a commit always takes a complete set.

A register write takes two ``clk`` cycles in the core. The first decodes
the address and registers the entry select, the bank and the merged value,
and the second writes the register and raises the acknowledge. The write
response therefore never leaves before the write has taken effect, and a
read or a commit that the host issues after it sees the new value. At the
ports one register write takes 10 ``clk`` cycles with ``bready`` high, from
the AW and W handshake to the B handshake, and with ``bready`` high the
engine takes the next write 12 cycles after the previous one.

With stripes back to back, each start falls in the predecessor's flush, and
the host can load the next set only in the last (H - 14) x W cycles of a
stripe, after COMMIT reads 0. A full reload of the 96 table entries takes
about 1,200 cycles, so it needs a stripe with (H - 14) x W of at least that,
or a gap before the next stripe.

The sequencer keeps two contexts: the input context (the stripe being
received) and the output context (the stripe whose rows leave the block). The
output context is loaded from the input context with the stripe's first
output slot. Jobs take the context of their stripe when they start.

7. Clocks and resets
====================

Both clocks come from the same ISP source. ``s_axil_aclk`` is half the
frequency of ``clk`` with rising edges aligned at the source, and both are
timed in one SDC with no clock groups. The AXI4-Lite engine runs on
``s_axil_aclk`` and passes each request to ``clk`` by a four-phase handshake
on levels (request, acknowledge), so a reset of either side alone cannot
create a request. There are no synchronizers, because there are no
asynchronous clocks.

Both resets are synchronous and registered at the boundary. ``rst_n`` goes
through two register stages, which equals the depth of the pixel input
registers, so the first pixel after a reset is accepted. The reset of each
domain and what it does at the ports are given in the Duisburg-PRS Interface, section 5.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells inferred by synthesis, with
``scan_en`` on the test enable. A register with a synchronous reset has the
reset in its gate's enable. The SRAM clocks pass the gates of their
wrappers (section 5). Each of these gates stands beside its macro's clock
pin and is a sink of the register tree, and the macro pin behind it must
still lie inside the arrival window of section 9.

8. Functional change
====================

The functional change raises the variance threshold with the local mean
luma, so that pores in highlights survive. It is kept as ``eco/mean_threshold.patch``
on the frozen RTL and applied as a script on the routed database. In the
changed revision SHIFTS[10:8] is the programmed field MEAN_SHIFT (reset 0),
and the detail test of section 3.6 becomes:

.. code-block:: text

   detail = ((25 * S2 - S1 * S1) >> 8) > VAR_THRESH + ((S1 >> 3) >> MEAN_SHIFT)

S1 >> 3 is 25/32 of the 5x5 mean of Y. The field has a programmed and an
active copy and travels with the output context, like the other blend
fields. The blend stores the mean term already shifted, by the value that
the field will hold when the same pixel is tested. The field loads only with
a first pixel, which also loads the term, so the stored term always equals
(S1 >> 3) >> MEAN_SHIFT, and the shifter stays off the threshold path. In the base revision the field reads zero and the threshold is
VAR_THRESH alone.

9. Floorplan and clocks
=======================

The 21 macros stand in two tiers flush with the north and south core
edges, with the logic waist between them. A tier is 84.24 um tall, because
the two line SRAMs of a stack stand 0.24 um (five M4 tracks) apart so that
the pin access of the upper macro clears the obstruction of the lower
one. The north tier holds the
quarter-row pair, the partial-sum SRAM with its own channel and line SRAMs
0 to 7, and the south tier the coefficient pair, a logic bay and line SRAMs
8 to 15. Pin faces border channels of 14.04 um of row that open into the
waist, and the north tier is flipped so that address, control and clock
pins come to the channel mouths. The derivation of the widths, the outline
from the cell area, the pins, the grid and the scan chains is given in
the Duisburg-PRS Floorplan Notes.

Both clock pins stand side by side at the north edge, at the mouth of the
partial-sum channel. The plan for the tree is one register tree per clock,
with the SRAM clock gates on the register tree, wire RC of the tree's
layer, the ``s_axil_aclk`` root delayed to the mean arrival of ``clk`` and
skew within 80 ps within and across the clocks. Because the neighbouring
stages take the stream without synchronizers and are balanced to 350 ps,
the insertion delay of both trees must also stay within an arrival window
of 270 to 350 ps agreed with them, and port hold must be checked against
their latency at both corners (review S4). The trees aim at a mean
arrival of 310 ps at the slow corner, the centre of the window. The tree is
built as the Duisburg-PRS Floorplan Notes, section 5, describe.

The supplies enter from above through one bump per rail every 50 um, with
the VDD and VSS columns staggered by 25 um. Each bump is taken to stand on a
pad of 16 um square, which connects to the M9 straps of its rail beneath it.
Micro-bump pads at a 50 um pitch are usually 20 to 25 um across, so the
smaller pad gives the sign-off drop some margin against the package. The
static drop must stay within 3% of the 0.7 V supply on each rail, with 0.9 mW
per 256x64 and 1.6 mW per 256x128 macro added to the macros' own power. The grid and its drop budget are given in the
Duisburg-PRS Floorplan Notes, section 2.

9.1 Spare pool
--------------

The base revision carries a pool of 1,337 spare cells in 46 islands, so
that a change after the base layers are released can be made in metal and
vias alone. Islands are four rows tall, their cells stand a site apart, and
1.5 um of logic separates neighbouring islands. They are placed after global
placement at points found by query and fixed before legalization and the
clock tree (``flow/spares.tcl``, with the table in ``flow/spare_pool.tcl``).

The targeted reserve holds the change of section 8. It is sized from the
patched RTL's new logic mapped by Yosys onto the pool's own 42 cell types
(SLVT for the targeted reserve), with every other cell barred (``make
eco-spare-delta``). Three modules are mapped (``eco/mean_spare.sv`` and
``eco/mean_delta.sv``), as the following table shows.

==============================  =====  ========================================
Module                          Cells  Function
==============================  =====  ========================================
``prs_spare_test``              82     comparison of the detail test, 418.9 ps
                                       at SS without wires
``prs_spare_shift``             49     mean term shifted by the next MEAN_SHIFT
``prs_eco_regs``                31     MEAN_SHIFT write and read-back
==============================  =====  ========================================

The register islands were sized from the mapped write and read-back. The
change as made (section 9.2) copies the base's own write gates and read
select instead, so that no load is added to the address registers, and
most of that logic stays in the pool for a later change.

The sources of the comparison lie in the waist and the target flip-flops in
the south tier, so its result crosses once on a buffered net, and a NOR2 of
it and the mask's QN beside each target flip-flop clears the target. The
mapper's result depends on the whole set of types it is given (a smaller
set made the whole test 28 to 67 ps slower), so the threshold islands keep
one of each type of the set that the change does not use.

Of the 32 new registers, the 23 copies in the blend unit load with gated
groups, and a spare flip-flop is not gated. Each of them takes D from an
AOI22 of the group's clock-gate enable with the source's QN and of the
inverted enable with its own QN, with one inverter for each of the three
enables. The six context copies follow ungated siblings, whose next-state
gates (an inverter, OA21 and AO21, and the source's true value) are copied.
The three programmed copies hold their value in the mapped logic. Every count
is then taken 1.5 times and rounded up, per type, with buffers for long nets
and delay cells for hold, as the following table shows.

==========  ====================================================  =======  ==========  =====  =====
Region      Islands placed at the centre of                       Islands  Flip-flops  Logic  Hold
==========  ====================================================  =======  ==========  =====  =====
threshold   ``u_blend`` spread and var_thresh                     9        20          243    5
target      ``u_blend/target``                                    1        0           16     3
mean        ``u_blend/sum1_s8``                                   1        15          17     3
context     ``u_seq`` act_gain_shift and out_gain_shift           2        9           36     2
register    ``u_regs`` rd_addr_core and wr_addr_core (1),         3        5 + 4       53     6
            prog_gain_shift (1), rd_value (1)
==========  ====================================================  =======  ==========  =====  =====

The register islands also hold four flip-flops on ``s_axil_aclk`` for the
host side. The targeted reserve has 437 cells, 53 of them flip-flops.

The general reserve is 30 islands of 30 cells, about 1% of the 92,000 cells,
on the coarsest square grid that puts at least 30 points on rows (29 um).
Each island holds 2 SDFHx1, 6 INVx1, 4 NAND2x1, 4 NOR2x1, 3 AOI22x1,
3 OAI22x1, XOR2x1, XNOR2x1, FAx1, 2 BUFx2, BUFx4f, HB1xp67 and HB4xp67. Its
logic takes the threshold flavour of most logic cells within 10 um, and its
flip-flops are LVT like the design's.

Each spare flip-flop has its clock pin on the ungated net of its clock
before the tree is built, so the tree balances it as an ordinary sink, and
its scan enable on ``scan_en``. It is stitched into the chain of its clock by
location, and its D is tied low. Every other spare input is tied through a
TIELO cell of its island, at most ten inputs to a tie cell (14 fF of pins
for the heaviest ten at SS, against the 23 fF limit), and spare outputs are
left open. Spare logic and ties are marked do not touch, so that repair
leaves them alone. Spare flip-flops are not, because the tree builder stops
on a flip-flop so marked.

The pool's area and power are budgeted at under one point of utilization and
under 0.5 mW. 113 flip-flops at about 2.9 uW of clock-pin and leaf power
each come to 0.33 mW at the workload.

9.2 Metal-only change
---------------------

The metal-only change below is not part of ``make signoff``, because its
detailed route does not close (runs 022 and 023). The delivered changed
revision is made by the all-layer ECO of releases 1.0 and 1.1 (``make
eco-all-layer``), which adds its 32 flip-flops and their logic as new
cells beside the pool and leaves the pool unused.

The metal-only change is made from the pool alone (``make eco``,
``flow/eco_spare.tcl`` and ``flow/eco_spare_edits.tcl``). The new
registers take the spare flip-flops on their reference register's clock
nearest that register. The comparison and the shifted mean term are mapped
onto the types that the pool can supply (``flow/eco_spare_map.tcl`` bars,
one a round, any type of which the pool holds too few, and maps again).
Their cells settle at the mean of their connections and then take the
nearest free spare of their type. A new net that spans more than 30 um, or
more than 8 um with eight loads or more, gets a spare buffer within 6 um of
its driver. The MEAN_SHIFT write copies the next-state gates of
``prog_gain_shift[0]``, which loads under the same write decode, with byte
strobe 1 in place of strobe 0. The read-back gates each new bit with the
base's own read select of the SHIFTS address (a NOR2 with the bit's QN)
and ORs it into ``rd_value[10:8]`` with an AO21 whose other AND input is
``rd_do & !reset``, since ``rd_value`` loads only on a read and clears in
reset (design review rows M11 and M12). No new load therefore lands on the
address registers. The changed revision's equivalence reads the changed
RTL's netlist with the layout's register names (``make eco-reference``). A used input
leaves its tie net for the new signal. Only the nets whose pins changed
are routed again (``flow/eco_route.py``): for that route every other
signal net is held as special wires of its own shapes, which the router
cannot move, and gets its wires back unchanged afterwards; the fill stays
in place. Hold is repaired by putting the
nearest free spare delay cell ahead of each rewired endpoint under its
margin, before the detailed route on the base's extraction and after it on
the change's. The script stops if a cell was added, removed, moved or resized.

Before the base revision is routed, the change is mapped onto the pool of
the clock-tree database and timed at SS with placement estimates, beside the
base's own paths on the same estimates (``make spare-trial``). The threshold
path into ``u_blend/target`` and the read-back into ``u_regs/rd_value`` had
+22.9 and +22.6 ps at sign-off in release 1.1, where the change was placed
freely. The trials that decided the pool are recorded in run 020.
