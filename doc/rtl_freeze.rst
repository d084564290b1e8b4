.. ============================================================================
.. rtl_freeze.rst : RTL freeze, outline and changes after the freeze
.. ============================================================================

===============================
Duisburg-PRS RTL Freeze
===============================

1. Freeze and outline
=====================

The RTL was frozen at commit 79dbc25. The outline was then fixed at 52%
utilization of the frozen netlist (12,108 um2 of cells, scan flip-flops and
taps at floorplan), with ``PRS_CELL_AREA`` in ``flow/config.mk``, and it is
a goal of the limits. The outline is given in the following table.

=======  ====================  ===========
Outline  Width x height (um)   Area (um2)
=======  ====================  ===========
Die      182.952 x 228.150     41,740
Core     180.792 x 225.990     40,857
Macros   17 x 16.72 x 42,      17,556
         4 x 16.72 x 84
=======  ====================  ===========

2. Changes after the freeze
===========================

The RTL changed after the freeze only where a report called for it. Each
change is listed in the following table with the report that called for it.

=========  ======================================================  ==========================================================
Commit     Change                                                  Report
=========  ======================================================  ==========================================================
191b6b6    Register-table write in two core cycles, entry select   Run 006 setup, -34.4 ps over 22 levels from
           and value from flip-flops                               ``wr_addr_core`` to the banks
191b6b6    Each SRAM wrapper gates its macro clock with its chip   Run 006 power, 63.6 mW of fakeram clock-pin power on
           enable (test enable ``scan_en``)                        every cycle
17889b5    Ring of each base filter tap from a constant table      The rtl check's Yosys killed at 35 to 41 GB, 2.5 GB
                                                                   after it
62d9372    Sequencer gap test and last-column and last-row flags   Run 012 setup, -16.7 ps on 4 endpoints from
           formed from registers, with ``commit_pending`` and      ``u_regs/commit_pending`` through some twenty gates to
           ``accept_start`` only selecting                         split clock-gate enables in ``u_seq``
b473779    Load enables on the data registers of the base filter   Run 017 power, 53.96 mW against the goal of 50.0 mW, with
           and mask refiner stages, from the valid of the stage    2,886 flip-flops of the two units clocked in every cycle
           that feeds them (2,654 flip-flops behind clock gates)   and 2,812 idle in an average cycle (section 5)
b841aed    AXI4-Lite readies gated by the ``rst_n`` pin,           Handshakes taken up to five cycles into a core reset,
           transfers held across a core reset end SLVERR,          transfers held in the engine served OKAY after it, and
           register decodes on address bits [11:2]                 SLVERR at register addresses with bits [1:0] set
                                                                   (run 024)
=========  ======================================================  ==========================================================

3. Packed register arrays
=========================

The register arrays of the base filter's taps and adder tree, the mask
refiner's column tags and box windows, the quarter-row read words and the
line store's tap banks were later declared as packed arrays, with the same
indexing and function. Synthesis had mapped the unpacked arrays as memories
and merged their words, so the rtl check could not pair their registers
with the RTL's element and bit. The check on run 009 reported:

.. code-block:: text

   registers: 584 of 11365 registers' next states differ from the RTL: u_base_filter.index_value[1][0], ...

Both sides now name one flat vector (``index_value[13]``). On a floorplan
database of the new netlist the check reports:

.. code-block:: text

   registers: 11540 of 11646 registers' next states proved equal to the RTL
   random: 0 differences from the RTL in 64 random runs of 20000 cycles

The 106 registers left to the random runs are mostly sums and sums of
squares in the blend and bits of the quarter-row write words. On run 016's
final database the check left 109 of 36,156 compare points to the random
runs.

4. Sequencer change
===================

The sequencer change answers run 012's sign-off setup report, whose four
failing paths all run from the commit flag through the gap comparator and
the last-column compare into the enables of split clock gates:

.. code-block:: text

   Startpoint: u_regs/commit_pending$_SDFFE_PP0P_
   Endpoint: u_seq/_4709__split3
             (rising clock gating-check end-point clocked by clk)
                                          -0.0167   slack (VIOLATED)

The module keeps its registers. A Yosys ``equiv_make`` and ``equiv_induct``
of the earlier module against the new one proves all outputs and register
next states equal. The one wire left unproven is ``in_job_arrival``, which
now reads ``pos_row`` and only matters when a job starts.

5. Load enables in the quarter-scale units
==========================================

The quarter-scale units see at most one quarter pixel every four clocks,
and only in every fourth input row, yet most of their pipeline registers
loaded on every cycle. Run 017's sign-off power split (``make
power-breakdown``) gives the following for the workload, in flip-flops
clocked and clocked without a change of value in an average cycle.

================  ==========  ===========  =======  =====  ====================
Unit              Flip-flops  Every cycle  Clocked  Idle   Internal power (mW)
================  ==========  ===========  =======  =====  ====================
Base filter       1,779       1,463        1,490    1,400  2.137
Mask refiner      1,797       1,423        1,444    1,412  1.975
All units         11,221      3,807        4,944    4,472  7.505
================  ==========  ===========  =======  =====  ====================

Each data register of these stages now loads under the valid of the stage
that feeds it, so synthesis gates it. The units' data outputs (``ab``,
``mean``, ``base`` and their column tags) may change while their valid is
low, and the coefficient store, their only reader, takes them only under
the valid. The valid, first, last and pass flags, the step columns and
every reset are as before. Synthesis of each module alone gives 1,451 more
enabled flip-flops in the base filter and 1,203 in the mask refiner. The
testbench passes all twelve runs at one pixel per clock, coverage is
99.87% of lines and 99.42% of branches, and the mutants reach 29 of 30 and
20 of 20. The mutation check's one survivor moved with the text of the
mask refiner: it is now bit 1 of ``mean_p_lower_4`` stuck at 1, a data bit
of the same division by 9 under the new enable. It changes only bit 1 of a
sum of which bits 16 to 23 are kept, so it equals the design (section 7 of
Duisburg-PRS Verification).

``make rtl-compare`` compares the released RTL (``rtl/`` of commit
4f17c2d, release 1.0) with the RTL of this revision in Verilator. The
results below are those of the RTL of release 1.1 (run 019). Since the
register interface mend (b841aed) every run fails at its first core reset,
where the two RTLs differ in ``s_axil_awready``, ``s_axil_wready`` and
``s_axil_arready`` by design, and the comparison has not been made to
leave those cycles out; ``make rtl-compare-test`` then cannot tell its
fault from the mend. Both are
built with their assertions and driven with the same inputs, and every
output port is compared at both ``clk`` edges of every cycle. The results
of the mask refiner (``ab`` and ``mean``) and of the base filter (``base``)
are compared while their valid is high, because the new enables let their
data change while it is low. The inputs are legal register writes and reads
with random stalls of the AXI4-Lite handshakes, stripes of 64 to 1,536
pixels with random pauses and gaps no shorter than the minimum, random
resets of each domain, and stripes of the reset size sent from the first
cycle after a core reset. Each run lasts 500,000 cycles of ``clk``.

A run from a random start takes every flip-flop from Verilator's random
reset and is compared from the end of the first core reset. Its probe
differences are counted and do not fail it, because the two models can
write different SRAM words before that reset. One such run holds the
released RTL on both sides. The following table gives what the target
printed (Verilator 5.046, four jobs, 2 min 12 s with the build).

===================  =========  ======  ==========  ================  =================
Models               BASE_TAPS  Start   Seeds       Port differences  Probe differences
===================  =========  ======  ==========  ================  =================
released, new        9          zeros   1 to 6      0                 0
released, new        9          random  7, 8, 9     0                 0, 10, 0
released, new        25         zeros   11, 12, 13  0                 0
released, released   9          random  8           0                 10
===================  =========  ======  ==========  ================  =================

The ten probe differences of seed 8 lie in ``mean_a``, ``mean_b`` and
``mean_keep`` from cycle 211,556 on. The released RTL compared with itself
from the same start also gives ten, and the five that each run prints are
equal:

.. code-block:: text

   taps9_seed8      PASS   random        0       10        3
     DIFFERENCE cycle 211556 (probe): probe_mean_a released=0x18 new=0x3be
     DIFFERENCE cycle 211556 (probe): probe_mean_b released=0x696 new=0x75e
   itself_seed8     PASS   random        0       10        3
     DIFFERENCE cycle 211556 (probe): probe_mean_a released=0x18 new=0x3be
     DIFFERENCE cycle 211556 (probe): probe_mean_b released=0x696 new=0x75e

They arise in the released RTL alone as well, and no port differs in either
run. Section 9 of Duisburg-PRS Verification shows that SRAM contents left
by a random start reach only means that are never stored, and
``make reset-probe`` that none of them reaches a port or a stored result.

``make rtl-compare-test`` applies
``tests/rtl_compare/late_stage4_enable.patch`` to a copy of ``rtl/``, so
that the mask refiner's fourth stage loads under ``step_valid[4]`` instead
of ``step_valid[3]``, and runs seed 1 on it. The run fails with 9,306
probe differences from cycle 2,075 and ``m_axis_tdata`` 0x37a against
0x379 at cycle 59,138, where it stops after five port differences.

6. Spare pool
=============

From release 1.2 the base revision carries 1,337 spare cells and their tie
cells, placed after global placement (specification, section 9.1). The RTL
and the synthesized netlist are unchanged, and the spares enter the layout
only. The pool is a change after the freeze because a change that arrives
after the base layers are released must go in by metal and via edits alone,
and the block had no spare cells. The base revision is closed and signed
off again with the pool. Until a later change takes them, the spares drive
nothing but the scan chain through their flip-flops.
