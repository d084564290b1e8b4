.. ============================================================================
.. 018-power-levers.rst : run 018, the power levers of release 1.1
.. ============================================================================

=====================================
018 Power levers of release 1.1
=====================================

Run 018 takes the levers of run 017 (``runs/017-power-breakdown.rst``) to
a routed database: the load enables of the base filter and mask refiner
(commit b473779) and the clock tree sized for its loads (commit 50a8dbc).
It was built at 8 threads with an empty build folder from the content of
commit b473779. Before it, the tree was tried on release 1.0's placement and
on the new netlist, each time judged at CTS with ``make clock-power`` and
the clock script on placement estimates.

Tree trials at CTS
==================

The trials at CTS are given in the following table. Skew and window are
the clock script's at SS on placement estimates; the buffer power is the
clock-power estimate of the tree's buffers (every gate open, data still).

.. list-table:: Clock tree trials at CTS.
   :header-rows: 1

   * - trial
     - clk sinks (ps)
     - clk skew (ps)
     - tree buffers (mW)
     - outcome
   * - release 1.0's tree (run 017)
     - 277.7 to 328.0
     - 50.3
     - 9.71
     - reference
   * - leaves BUFx6f, branches BUFx8, gates ICGx2 RVT, all alike, new placement
     - 261.3 to 355.8
     - 94.4
     - 6.67
     - branch nets of 45 fF at 71 ps of slew behind BUFx8
   * - gate groups of 16 and 24 flip-flops
     - 228.6 to 355.5
     - 126.9
     - 
     - not taken
   * - load enables, sizes for 40 ps, one pass
     - 255.9 to 343.5
     - 87.6
     - 
     - review rows P1 and P2: sizes read on nets without wire
   * - load enables, sizes for 40 ps in rounds on fresh estimates (run 018)
     - 276.1 to 340.0
     - 63.9
     - 5.69
     - routed

The first try swapped every leaf to one size, and the skew grew to 94.4
ps, because a uniform cell suits neither the lightest nor the heaviest
leaves. Sizing each cell for a slew target then read every slew right
after the swap of the cell on its net, which drops that net's wire, so
branch buffers were left three sizes too small (review row P2). In rounds
on a fresh estimate the sizing settles after six rounds at 40.0 ps:

.. code-block:: text

   cts: sizing round 1, worst slew 86.6 ps, 1057 cells one size up
   cts: sizing round 6, worst slew 40.0 ps, 0 cells one size up
   cts: 1484 gates, leaves and branch buffers sized: ICGx2_ASAP7_75t_SL 367
        ICGx3_ASAP7_75t_SL 498 ICGx2_ASAP7_75t_R 358 ICGx4_ASAP7_75t_SL 2
        BUFx4f_ASAP7_75t_SL 65 BUFx6f_ASAP7_75t_SL 53 BUFx8_ASAP7_75t_SL 23
        BUFx12f_ASAP7_75t_SL 118
   cts: 0 delay buffers ahead of 21 SRAM gates, mean of clk 283.5 ps

The load enables put 1,246 split gates in place of 867 and leave 1,171
flip-flops on a free clock in place of 3,807. The tree's 1,407 hold
buffers at CTS are more than twice release 1.0's 612.

Global route
============

Global routing left no overflow, as in release 1.0, but the worst setup
slack at the flow's estimate is -48.5 ps with -1,745 ps of TNS, against
-4.0 ps and -12.3 ps for release 1.0. The worst path runs from a free
flip-flop on a late leaf to a gated one on an early gate:

.. code-block:: text

   Startpoint: u_blend/slot_first_col[4]$_SDFF_PP0_   clock at 356.0 ps
   Endpoint: u_blend/left_b[14]$_DFFE_PP_             clock at 278.3 ps
                                -48.53   slack (VIOLATED)

The free flip-flops and the gated ones have nearly the same mean arrival
(313.2 and 309.5 ps at CTS), but each spreads over 40 to 58 ps, so the
pair at the two ends costs 78 ps. Moving the leaves of late and early
groups one size toward the mean did not narrow the extremes, which lie
upstream of the leaves.
