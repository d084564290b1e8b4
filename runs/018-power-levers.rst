.. ============================================================================
.. 018-power-levers.rst : run 018, the power levers of release 1.1
.. ============================================================================

=====================================
018 Power levers of release 1.1
=====================================

Run 018 takes the levers of run 017 (``runs/017-power-breakdown.rst``) to
a routed database: the load enables of the base filter and mask refiner
(commit b473779) and the clock tree sized for its loads (commit 50a8dbc).
It was built with an empty build folder from the content of commit
b473779: synthesis, floorplan and placement at 6 threads, the tree at 4 and
routing, repair and finish at 8, so a rebuild at 8 threads throughout may
differ in detail. Before it, the tree was tried on release 1.0's placement and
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

Routing and repair
==================

Detailed routing took 40 min 45 s (30.7 GB at peak) and ended clean. On
the extracted database the slacks before repair were better than release
1.0's, since the flow's estimate at global route was pessimistic about the
tree. The repair stage's lines are:

.. code-block:: text

   repair: before
   worst slack max -5.4
   worst slack min -29.2
   tns max -26.8
   repair: mean arrival of clk 288.8 ps, target 307.0 ps
   repair: last clk delay buffer HB1xp67_ASAP7_75t_L, mean arrival 307.9 ps
   repair: 1 delay buffers added to the clk root
   repair: 380 cells added, 80 resized
   repair: after
   worst slack max 17.6
   worst slack min 6.2
   tns max 0.0

Release 1.0 read -18.3, -31.5 and -36.3 ps before repair and +30.5 and
+9.2 ps after it. The second detailed route inside the old guides ended
with no violation.

Power
=====

``signoff run signoff/prs_top.toml --only power`` on the final database
gave 46.884 mW, 7.07 mW under release 1.0's 53.957 mW and 3.12 mW under the
goal. The parts by ``make power-breakdown`` on both sign-off runs are given
in the following table.

.. list-table:: Power of run 017 (release 1.0) and run 018 by part (mW).
   :header-rows: 1

   * - part
     - run 017
     - run 018
     - change
   * - port buffers and root delay chains
     - 0.041
     - 0.039
     - -0.002
   * - H-tree buffers
     - 1.425
     - 0.769
     - -0.656
   * - branch buffers
     - 0.926
     - 0.394
     - -0.532
   * - leaf buffers and leaf nets
     - 7.109
     - 4.323
     - -2.786
   * - split and SRAM clock gates
     - 1.359
     - 1.766
     - +0.407
   * - flip-flops, clock pins
     - 5.687
     - 3.024
     - -2.663
   * - flip-flops, data
     - 2.246
     - 1.795
     - -0.451
   * - logic, buffers and inverters
     - 6.245
     - 5.853
     - -0.392
   * - SRAM macros, Liberty views
     - 7.219
     - 7.221
     - +0.002
   * - SRAM macros, the specification's adders
     - 21.700
     - 21.700
     - 0
   * - total
     - 53.957
     - 46.884
     - -7.073

The sign-off's own parts are 7.55 mW of clock network (11.20), 4.82 mW of
sequential cells (7.93) and 5.59 mW of combinational cells (5.90).

The tree's buffers gave 3.98 mW, near the 3.1 mW expected from the CTS
estimate of release 1.0's tree and the 4.0 mW of run 018's own estimate.
The load enables gave 2.66 mW of clock-pin power and 0.45 mW of flip-flop
data, and the quieter datapaths 0.39 mW of logic, 3.50 mW in all against
the 2.2 to 2.8 mW expected, less the 379 more split gates. The gates take
0.41 mW more, 1,225 of them against 846 split gates, 358 of them RVT. The
two quarter-scale units now keep 250 flip-flops on a free clock, against
2,886, and their flip-flops take 1.03 mW of internal power, against 4.11
mW.

Sign-off and own checks
=======================

``signoff run signoff/prs_top.toml`` on the final database passed 27
checks. The two that failed describe release 1.0, not this layout:

.. code-block:: text

   FAIL  goals        3 of 4 items passed, 0 s
           fail pending/power_mw: nothing fails under the pending row prs_top:goals:power_mw: remove the row
   FAIL  record       14 of 15 items passed, 0 s
           fail power_mw: 46.884, recorded as 53.957 (within 1.08)
   figures: synth_cells=91065 cell_area_um2=12651 wire_length_um=5.8383e+05 power_mw=46.884
            setup_slack_ns=0.017627 hold_slack_ns=0.006235 timed_endpoints=63257
   SIGNOFF FAIL prs_top-base (not signed off): 27 passed; failed: goals, record

The power row was then removed from ``signoff/pending``. A ``--record``
run was started and stopped again, to leave memory to the ECO's router, so
``runs/signoff.csv`` still holds release 1.0's figures. The own checks
passed (``make own-checks``):

.. code-block:: text

   own check scan_shift: PASS
   own check four_state: PASS
   own check clock_tree: PASS
   own check port_hold: PASS
   own check cells: PASS

   clk              11080     280.5     312.8     341.4      60.9     368.4
   s_axil_aclk        162     308.1     321.0     328.4      20.3     352.0
   inputs        92       29.4         0  s_axis_tdata[1]
   outputs       59       22.4         0  m_axis_tdata[5]
   SLVT share, final          25.1%, 23951 of 95311              <= 35%       pass

The clock lines give min, mean, max, skew and late arrival in ps at SS, the
port hold lines the worst slack at FF. Static drop is 1.29% on VDD and
1.34% on VSS. Against release 1.0 the spread of clk grew from 50.6 to 60.9
ps, the setup margin fell from +30.5 to +17.6 ps and the hold margin from
+9.2 to +6.2 ps at FF.

Changed revision
================

``make eco`` ran on run 018's routed database with ``flow/eco.tcl`` and
``flow/eco_edits.tcl`` unchanged. Its edits and legalisation gave the same
count as on release 1.0:

.. code-block:: text

   eco: core reset for the register block from net16305
   eco: 32 flip-flops and 222 gates added
   eco: placed: cells added 261, removed 0, resized 0, moved 0, total 261

The first attempt was ended by the kernel (exit 137) in its detailed route,
at 27.7 GB, while a second sign-off of the base revision ran beside it. It
was run again alone, and its repair and route ended with no miss, so no
second round ran:

.. code-block:: text

   eco: edited
   worst slack max -11.5
   worst slack min 0.2
   eco: routed
   worst slack max 22.6
   worst slack min 6.0
   tns max 0.0
   eco: routed: cells added 261, removed 0, resized 0, moved 0, total 261

These are the flow's figures on the ECO's own extraction. The worst setup
path of the changed revision is now a path of the register block
(``u_regs/rd_addr_core[5]`` to ``u_regs/rd_value[5]``), not the threshold
path from ``u_blend/mean_shift`` that was release 1.0's thinnest (+4.8 ps
at sign-off): after repair at placement the new threshold logic read
+21.1 ps. The changed revision's sign-off and own checks were not run in
this run.


Record runs
===========

After the ECO's GDS was written (``do-finish`` and ``do-gds`` of the
changed revision, which had been stopped with the session),
``signoff run --record`` ran on both of run 018's databases, the base
revision's alone and the changed revision's after it. Both passed every
check, and their figures replaced release 1.0's in ``runs/signoff.csv``
(commit dd93b4e):

.. code-block:: text

   figures: synth_cells=91065 cell_area_um2=12651 wire_length_um=5.8383e+05 power_mw=46.884
            setup_slack_ns=0.017627 hold_slack_ns=0.006235 timed_endpoints=63257
   SIGNOFF PASS prs_top-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=91067 cell_area_um2=12684 wire_length_um=5.88e+05 power_mw=46.956
            setup_slack_ns=0.022612 hold_slack_ns=0.005981 timed_endpoints=63417 eco_disturbance=261
   SIGNOFF PASS prs_top-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The changed revision's worst setup path at SS is ``u_regs/rd_addr_core[5]``
to ``u_regs/rd_value[5]`` (+22.6 ps), a path of the base logic, and its
worst hold at FF ``u_quarter_rows/ev_luma[44]`` to
``u_base_filter/window[244]`` (+6.0 ps). The own checks were not run on
these databases.
