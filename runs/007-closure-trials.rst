.. ============================================================================
.. 007-closure-trials.rst : runs 007 and 008, closure changes to the tree
.. ============================================================================

==============================
007 and 008 Closure trials
==============================

Runs 007 and 008 take the RTL of commit 17889b5 (table write decode
registered, SRAM clocks gated, ring table of the base filter as a
constant) through placement and the clock tree, to judge the closure
changes before the full run. Synthesis gave 92,209 cells (91,672 in run
006). Both runs use the run 006 grid, the stack gap of 0.240 um and the
flow of commit 158bc55 except where this record says otherwise.

Clock gates and chains
======================

The clock gates are now split right after global placement, so that
``repair_design`` of the placement stage sees their enables, and the
chains are stitched group by group in the order of the split gates:

.. code-block:: text

   clock_gates: 326 gates, 556 clones, at most 12 flip-flops within 20 um each, 21 beside SRAM clock pins
   scan: chain 0 on clk, 1580 flip-flops
   scan: chain 6 on clk, 1569 flip-flops
   scan: chain 7 on s_axil_aclk, 162 flip-flops
   [INFO RSZ-0034] Found 57 slew violations.
   [INFO RSZ-0038] Inserted 118 buffers in 57 nets.

Run 007: SRAM gates on a leaf
=============================

In run 007 each SRAM gate was an ICGx2 on a leaf of the tree, like the
gates of the flip-flops. Hold repair after the tree inserted 10,971
buffers, more than run 006, and still ended at -34.7 ps:

.. code-block:: text

   [INFO RSZ-0046] Found 10305 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -65.976 | -26234.678 | u_line_store/g_line[9].u_sram/u_macro/ce_in
       final |      28 |   10971 |            0 |    +2.6% | -34.678 | -1604.669 | u_blend/slot_valid[14]$_SDFF_PP0_/SI

The fakeram view has a hold time of 50 ps on every input, and behind an
ICGx2 the macro pin (25 fF) arrived 43 ps after the gate input at FF, so
every one of the 3,000 SRAM inputs needed up to four BUFx2 hold buffers.
The clock script on the placement estimate gave clk 268.2 to 392.3 ps,
with the SRAM pins last and 306 sinks outside the window.

Run 008: SRAM gates one level up
================================

Run 008 makes each SRAM gate an ICGx5, stands it outside the macro beside
the clock pin, and feeds it from the input net of its leaf buffer after
the tree. The kit's hold buffers (HB1xp67 to HB4xp67) are allowed for hold
repair, and the hold margin at the tree is 10 ps instead of 20 ps:

.. code-block:: text

   cts: 21 SRAM clock gates fed one level above their leaf
   cts: 2 delay buffers on the clk root
   cts: 11 delay buffers on the s_axil_aclk root
   [INFO RSZ-0094] Found 9 endpoints with setup violations.
   [INFO RSZ-0046] Found 1901 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1709 hold buffers.

The clock script on the placement estimate (slow corner):

.. code-block:: text

   clock            sinks    min ps   mean ps    max ps   skew ps
   clk              11080     269.5               342.1      72.6
   s_axil_aclk        162     299.3     311.0     321.0      21.6
   outside the window 269.5 ps u_seq/in_last_col$_DFFE_PP_/CLK

The following table compares the trials with run 006 at the tree stage.

.. list-table:: Tree stage, runs 006 to 008.
   :header-rows: 1

   * - figure
     - run 006
     - run 007
     - run 008
   * - hold buffers at the tree
     - 7,316
     - 10,971
     - 1,709
   * - cells after the tree
     - 106,818 (routed)
     - 105,644
     - 96,580
   * - clk sinks, placement estimate
     - 245 to 295 ps (flip-flops, run 005)
     - 268.2 to 392.3 ps
     - 269.5 to 342.1 ps
   * - setup after repair, placement estimate
     - +0.9 ps
     - met
     - +1.3 ps

Port hold
=========

``scripts/check_port_hold.tcl`` was first run on the run 007 tree
(placement estimate, fast corner). With a neighbour launching at 270 ps,
89 of the 92 inputs miss hold by up to 29.9 ps, while every output passes
(+16.9 ps at ``s_axil_rdata[15]``). The repair stage on the routed
database therefore reads ``flow/repair.sdc``, which moves the minimum
port delays by the same 40 ps. With a window of 150 to 470 ps the check
fails on both sides, as its test requires.

Not run
=======

Neither trial was routed, and run 008 kept the run 006 grid. Run 007 went
through global route once (no overflow, 760,908 um) to see the stack gap.
