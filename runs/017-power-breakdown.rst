.. ============================================================================
.. 017-power-breakdown.rst : run 017, power of release 1.0 by part
.. ============================================================================

=====================================
017 Power breakdown of release 1.0
=====================================

Run 017 rebuilt the base revision of release 1.0 (``make finish
NUM_CORES=8`` at commit c622215, whose RTL and flow are those of 4f17c2d)
with an empty build folder, and ran ``signoff run signoff/prs_top.toml
--only power`` on its final database. The repair stage ended as in runs 013
and 016 (2 delay buffers on the clk root, 357 cells added, 18 resized,
worst slack +30.5 ps and +9.2 ps), and the sign-off gave 53.957 mW, the
figure of run 016. Detailed routing took 56 minutes here, beside other
jobs.

The split below is ``make power-breakdown`` on that sign-off run
(``scripts/power_breakdown.tcl`` and ``scripts/flop_activity.py``). It
sorts the sign-off's own per-instance figures (``power/instances.tsv``, at
the typical corner with the workload's activity) by tree level and cell
class. Only the split of the flip-flops into clock pin and data, and of the
leaf nets into pins and wire, is computed by the script: the first with the
sign-off's activity file and the flip-flops' data pins and outputs held
still, the second in proportion to the extracted pin and wire capacitance.

Parts
=====

The sign-off figures are given in the following table.

.. list-table:: Power of run 017 by part, typical corner, workload activity.
   :header-rows: 1

   * - part
     - mW
   * - clock network
     - 11.20
   * - sequential cells
     - 7.93
   * - combinational cells
     - 5.90
   * - SRAM macros, Liberty views
     - 7.22
   * - SRAM macros, the specification's adders
     - 21.70
   * - total
     - 53.96

Clock network by level
======================

The tree's levels are given in the following table. A leaf is a buffer
that drives clock pins. Switching power is charged to the driving cell, so
a level's switching is that of the nets it drives.

.. list-table:: Clock network of run 017 by level (mW).
   :header-rows: 1

   * - level
     - cells
     - internal
     - switching
     - total
   * - port buffers, root delay chains, window buffers
     - 18
     - 0.024
     - 0.017
     - 0.041
   * - H-tree buffers (BUFx16f SLVT)
     - 70
     - 0.742
     - 0.679
     - 1.425
   * - branch buffers (BUFx16f SLVT)
     - 40
     - 0.437
     - 0.487
     - 0.926
   * - leaf buffers (BUFx16f SLVT)
     - 343
     - 3.794
     - 3.297
     - 7.109
   * - split clock gates (ICGx2 SLVT)
     - 846
     - 0.857
     - 0.427
     - 1.313
   * - SRAM clock gates (ICGx5 SLVT)
     - 21
     - 0.025
     - 0.020
     - 0.046

The 3.297 mW of the leaf nets is 2.615 mW for the sink pins (3,807 free
flip-flops and the CLK pins of 867 gates, 2.35 fF each) and 0.682 mW for
wire. The split gates' nets take 0.294 mW in pins and 0.133 mW in wire. The
twelve delay buffers of the ``s_axil_aclk`` root and the two of the clk
root cost almost nothing, and the BUFx16f leaves drive about a dozen sinks
each.

Sequential cells and leakage
============================

The 11,221 flip-flops (SDFHx1 LVT) take 7.933 mW, of which 5.687 mW is
their clock pins and 2.246 mW their data. Leakage is 3.012 mW, of which
2.707 mW is the SRAM views' and 0.30 mW the standard cells', 0.19 mW of it
in SLVT logic. The cell classes are given in the following table.

.. list-table:: Power of run 017 by cell class and threshold (mW).
   :header-rows: 1

   * - class
     - cells
     - internal
     - switching
     - leakage
   * - combinational, LVT, RVT, SLVT
     - 32,544, 93,241, 42,146
     - 0.138, 1.199, 0.862
     - 0.106, 1.085, 0.772
     - 0.003, 0.004, 0.190
   * - inverters, LVT, RVT, SLVT
     - 701, 10,212, 2,688
     - 0.029, 0.118, 0.131
     - 0.022, 0.366, 0.102
     - 0.000, 0.000, 0.014
   * - data buffers, LVT, RVT, SLVT
     - 5,416, 94, 28
     - 0.223, 0.005, 0.012
     - 0.790, 0.006, 0.003
     - 0.009, 0.000, 0.000
   * - hold buffers, RVT
     - 2,167
     - 0.027
     - 0.028
     - 0.000
   * - flip-flops, LVT
     - 11,221
     - 7.505
     - 0.397
     - 0.031

The cell counts include the halves of multi-output cells as the sign-off
lists them, so they exceed the netlist's cell count.

Idle flip-flops by unit
=======================

The sign-off's activity file gives each flip-flop's clock edges and changes
of value. The following table gives, for an average cycle of the workload,
the flip-flops that are clocked and those clocked without a change of
value (an upper bound on the cycles that a finer gate could remove).

.. list-table:: Flip-flops of run 017 by unit, in an average workload cycle.
   :header-rows: 1

   * - unit
     - flip-flops
     - on a free clock
     - clocked
     - clocked, no change
     - internal mW
   * - base filter
     - 1,779
     - 1,463
     - 1,490
     - 1,400
     - 2.137
   * - mask refiner
     - 1,797
     - 1,423
     - 1,444
     - 1,412
     - 1.975
   * - blend
     - 1,345
     - 93
     - 710
     - 523
     - 1.289
   * - line store
     - 2,091
     - 91
     - 364
     - 266
     - 0.676
   * - register block
     - 2,169
     - 279
     - 332
     - 329
     - 0.473
   * - sequencer
     - 406
     - 277
     - 327
     - 314
     - 0.470
   * - quarter rows, coefficient store, decimator, top
     - 1,634
     - 181
     - 278
     - 228
     - 0.485
   * - all
     - 11,221
     - 3,807
     - 4,944
     - 4,472
     - 7.505

The two quarter-scale units hold 2,886 of the 3,807 flip-flops on a free
clock, and 2,776 of them keep their value in an average cycle, because a
quarter pixel arrives at most every four clocks and only in every fourth
row. Their data registers had no load enable in the RTL, so synthesis gave
them no clock gate.

Levers and their expected savings
=================================

The levers were chosen from these tables and judged before routing with
``make clock-power`` (``scripts/clock_power.tcl``), which holds every data
pin still and clocks every gate open, so it prices the tree and not the
gating. The estimate of release 1.0's tree at CTS gave 9.71 mW for the
buffers against 9.50 mW at sign-off. The expected savings are given in the
following table.

.. list-table:: Levers of release 1.1 and their expected savings.
   :header-rows: 1

   * - lever
     - basis
     - expected
   * - leaf and branch buffers sized for 40 ps of slew at SS instead of BUFx16f
     - clock-power estimate on release 1.0's tree, leaves BUFx6f and branches BUFx8
     - 3.1 mW
   * - split gates RVT where 40 ps of slew allows, SLVT ICGx2 to ICGx4 elsewhere
     - clock-power estimate, all gates RVT: 0.75 mW internal and 0.36 mW of leaf pins with every gate open
     - 0.3 to 0.8 mW
   * - load enables on the base filter's and mask refiner's data registers
     - 2,654 flip-flops at 1.2 uW each on a free clock, enabled in about 19% (base filter) and 6% (mask refiner) of cycles, less 379 more split gates at about 1.6 uW
     - 2.2 to 2.8 mW
   * - H-tree buffers BUFx12f
     - clock-power estimate 0.38 mW, but the tree's insertion fell by 86 ps and its slews were not checked
     - not taken
   * - larger gate groups (16 or 24 flip-flops)
     - 117 and 270 fewer gates, but 127 and 86 ps of skew at CTS
     - not taken
   * - flip-flops RVT, data cells downsized after routing
     - 4% of the clock-pin energy (0.2 mW); setup margins of the changed revision
     - not taken
