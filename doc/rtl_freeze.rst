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
