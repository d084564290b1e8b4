.. ============================================================================
.. 019-release-1.1.rst : run 019, release 1.1 from a clean checkout
.. ============================================================================

=================================
019 Release 1.1
=================================

Run 019 is ``make signoff NUM_CORES=8`` on a fresh clone of commit dd93b4e
with an empty build folder. It builds both revisions in one go, as run 016
did for release 1.0: the base revision to GDS, its sign-off and own checks,
then the changed revision (patch, synthesis of the patched RTL, ECO on the
routed base database, GDS), its sign-off and own checks, and the hand-off
views of both revisions with their pin order checks. ``signoff run
--release`` was then run on both configurations in the same checkout, each
with its own output folder. Commit dd93b4e differs from the content that
run 018 built (b473779) only in documents, run records and
``runs/signoff.csv``, which holds run 018's figures of both revisions.

The run started at 20:57:41 and ``make signoff`` ended at 01:18:35, after
4 h 20 min 54 s, with exit status 0.

Base revision
=============

The stage logs give these times:

.. list-table:: Stages of the base revision in run 019.
   :header-rows: 1

   * - stage
     - ended
     - time
   * - synthesis
     - 20:59
     - 1 min 45 s
   * - floorplan and its timing checks
     - 21:04
     - 4 min 30 s
   * - placement and its timing checks
     - 21:19
     - 15 min
   * - clock tree
     - 21:30
     - 11 min 34 s
   * - global route
     - 21:37
     - 6 min 24 s
   * - detailed route
     - 22:23
     - 46 min 32 s, 31.7 GB peak (router)
   * - repair and reroute
     - 23:15
     - 51 min 31 s
   * - fill, report and GDS
     - 23:20
     - 5 min 25 s

The repair stage ended as follows:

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

The final netlist (``6_final.v``) and the final DEF, apart from its date
line, are equal to run 018's, byte for byte, so run 018's base, built in
steps at 6, 4 and 8 threads, and this one at 8 threads give the same
layout.

Sign-off of the base revision
=============================

The sign-off in the run (``signoff run signoff/prs_top.toml``) passed,
the record check against run 018's figures included:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_pixels_per_clock=1 synth_cells=91065 die_area_um2=41740
            core_area_um2=40857 cell_area_um2=12651 wire_length_um=5.8383e+05
            power_mw=46.884 period_ns=0.8889 setup_slack_ns=0.017627
            hold_slack_ns=0.006235 timed_endpoints=63257 exceptions=1
            excepted_endpoints=0
   SIGNOFF PASS prs_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst setup path at SS runs from ``u_blend/slot_first_col[4]`` to
``u_blend/left_b[14]`` (+17.6 ps), and the worst hold path at FF from
``u_quarter_rows/ev_luma[44]`` to ``u_base_filter/window[244]`` (+6.2 ps).
Static drop is 1.29% on VDD and 1.34% on VSS. The own checks passed
(``build/own_checks``):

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

The clock lines give min, mean, max, skew and late arrival in ps at SS,
the port hold lines the worst slack at FF. Scan shift passed through the
eight chains (1,568 to 1,585 and 162 flip-flops) in 3,234 cycles.

Changed revision
================

The changed revision followed the base at about 23:45, after the base
revision's own checks. ``make eco`` ran ``flow/eco.tcl`` and
``flow/eco_edits.tcl`` unchanged on a copy of the routed base database,
and its routed database was written at 00:37. The stage log gives the same
ECO as run 018, with no second round:

.. code-block:: text

   eco: core reset for the register block from net16305
   eco: 32 flip-flops and 222 gates added
   eco: 386 nets with changed pins timed with placement estimates
   eco: edited
   worst slack max -11.5
   worst slack min 0.2
   eco: placed: cells added 261, removed 0, resized 0, moved 0, total 261
   eco: 394 nets with changed pins get new guides
   eco: routed
   worst slack max 22.6
   worst slack min 6.0
   eco: 0 misses

The 261 instances are given by kind in the following table, beside
release 1.0's (run 016). No base cell was removed, resized or moved.

.. list-table:: ECO instances by kind.
   :header-rows: 1

   * - kind
     - release 1.0, run 016
     - release 1.1, run 019
   * - flip-flops (SDFHx1)
     - 32
     - 32
   * - gates, 61 INVx1 among them in run 019
     - 225
     - 222
   * - buffers
     - 4 (3 BUFx3, 1 BUFx4f)
     - 4 (3 BUFx2, 1 BUFx3)
   * - hold buffers (HB4xp67)
     - 0
     - 3
   * - total, limit 300
     - 261
     - 261

The sign-off in the run (``signoff run signoff/prs_top_eco.toml``)
passed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 244 s
           note: clock_tree: frozen.except allows 32 changes
   PASS  equiv        6 of 6 items passed, 217 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_pixels_per_clock=1 synth_cells=91067 die_area_um2=41740
            core_area_um2=40857 cell_area_um2=12684 wire_length_um=5.88e+05
            power_mw=46.956 period_ns=0.8889 setup_slack_ns=0.022612
            hold_slack_ns=0.005981 timed_endpoints=63417 exceptions=1
            excepted_endpoints=0 eco_disturbance=261
   SIGNOFF PASS prs_top-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its worst setup path at SS is a path of the base logic,
``u_regs/rd_addr_core[5]`` to ``u_regs/rd_value[5]`` (+22.6 ps), and its
worst hold path at FF is that of the base revision (+6.0 ps). Static drop
is 1.29% on VDD and 1.33% on VSS. The own checks passed on the changed
database (``build/own_checks_eco``):

.. code-block:: text

   own check eco_scan_shift: PASS
   own check eco_four_state: PASS
   own check eco_clock_tree: PASS
   own check eco_port_hold: PASS
   own check eco_cells: PASS

   clk              11112     280.5     312.5     339.8      59.3     366.5
   s_axil_aclk        162     308.3     321.1     328.7      20.4     352.2
   inputs        92       29.2         0  s_axis_tdata[1]
   outputs       59       24.2         0  m_axis_tdata[5]
   SLVT share, final          25.3%, 24152 of 95572              <= 35%       pass

Scan shift passed through the eight chains, with the new flip-flops in
chains 3, 4 and 6 (1,594, 1,593 and 1,578 flip-flops).

The thinnest path of release 1.0's changed revision ran from
``u_blend/mean_shift[1]`` through the threshold sum to
``u_blend/target[3]`` with +4.8 ps. ``make threshold-slack`` on run 019's
sign-off folder of the changed revision (``SLACK_RUN`` set to that run's
``build/signoff/prs_top-eco``) reads its final database, its SS extraction
and ``constraints/func.sdc``, and printed:

.. code-block:: text

   threshold_slack: worst setup paths of prs_top-eco at SS, ps
   group         slack  launch  capture  from                     to
   target         22.9   352.2    273.2  u_blend/mean_shift[2]    u_blend/target[0]
   target         25.3   352.2    273.6  u_blend/mean_shift[2]    u_blend/target[1]
   target         29.6   352.2    275.5  u_blend/mean_shift[2]    u_blend/target[2]
   target         37.5   352.2    279.5  u_blend/mean_shift[2]    u_blend/target[3]
   target         33.3   352.2    279.5  u_blend/mean_shift[2]    u_blend/target[4]
   target         34.5   352.2    279.4  u_blend/mean_shift[2]    u_blend/target[5]
   target         30.6   352.2    275.5  u_blend/mean_shift[2]    u_blend/target[6]
   target         38.3   352.2    279.4  u_blend/mean_shift[2]    u_blend/target[7]
   target         33.8   352.2    279.5  u_blend/mean_shift[2]    u_blend/target[8]
   mean_shift     33.6   327.3    273.2  u_blend/mean_shift[0]    u_blend/target[0]
   mean_shift     57.6   327.2    273.2  u_blend/mean_shift[1]    u_blend/target[0]
   mean_shift     22.9   352.2    273.2  u_blend/mean_shift[2]    u_blend/target[0]
   rd_value       22.6   351.7    298.4  u_regs/rd_addr_core[5]   u_regs/rd_value[5]

The launch and capture columns are the clock arrivals at the two
flip-flops. Every row into ``u_blend/target`` and ``u_regs/rd_value``
equals the sign-off's own SS timing facts (``timing/func/SS/sta.tsv`` of
the same folder) to 0.1 ps. The figures that this record gave before from
an uncommitted script (37.5 ps from ``u_blend/mean_shift[2]`` to
``u_blend/target[3]`` with a capture clock of 279.5 ps, 57.6 ps through
``u_blend/mean_shift[1]``, 22.9, 25.3 and 29.6 ps into
``u_blend/target[0]`` to ``[2]``) are the same.

Run 017's base revision gave 278.0 ps at the clock pin of
``u_blend/target[3]``, and run 018's base revision, whose layout run 019
rebuilt exactly, 280.5 ps. This record gave the second figure as run
019's before, which is corrected here. Both came from that uncommitted
script and were not repeated, because ``make threshold-slack`` reads only
the changed revision. The capture side thus moved by 2.5 ps between the
base revisions and did not give the 30 ps. The gain lies in the launch clock of the new
``mean_shift`` flip-flops (352.2 ps for ``mean_shift[2]`` now) or in the
placement and sizing of the new logic on the new base. Release 1.0's
changed database was not rebuilt, so the two were not separated. The
thinnest threshold path now ends at ``u_blend/target[0]`` with +22.9 ps,
0.3 ps above the revision's worst path.

Power
=====

``make power-breakdown`` on the base revision's sign-off run gave the same
parts as run 018, as it must for an equal layout. The following table sets
them beside release 1.0's (run 017).

.. list-table:: Power of release 1.0 (run 017) and release 1.1 (run 019), base revision, by part (mW).
   :header-rows: 1

   * - part
     - run 017
     - run 019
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

The flip-flop activity by unit (``scripts/flop_activity.py``) gave 1,171
flip-flops on a free clock, against 3,807 in run 017. In an average cycle
2,618 flip-flops are clocked (run 017: 4,944), 2,159 of them with no
change of value (4,472).

Release runs
============

``make handoff`` wrote the views of both revisions from about 01:09 to
01:18, and both pin order checks passed (162 pins of the database and the
LEF against ``flow/pin_order.txt``). The base revision's netlist view is
equal to its ``6_final.v`` and its SPEF views to ``6_final.spef`` apart
from the date line. ``make model-values`` gave the values of section 1.4 of
``doc/integration.rst``.

``signoff run --release`` ran on both configurations in the same checkout,
each with its own output folder (``--out build/signoff_release/base`` and
``.../eco``). The base run took from 23:40 to 23:57, beside the own checks
and the ECO's synthesis, placement and the start of its router; the
changed revision's from 01:01 to 01:20, beside its own checks and the
views.

.. code-block:: text

   SIGNOFF PASS prs_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS prs_top-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both exited with 0. ``signoff/pending`` was empty throughout, and the
record check passed on both against the figures of run 018 in
``runs/signoff.csv``. Commit dd93b4e is release 1.1.

Not checked
===========

* The setup margin of the base revision is +17.6 ps (release 1.0: +30.5)
  and its hold margin +6.2 ps (+9.2). Both rest on one set of extraction
  rules for every corner, as release 1.0's did.
* ``make power-breakdown`` was run on the base revision only. The changed
  revision's power is the sign-off total.
* The ``clk`` output ports have about 95 ps less setup slack than in
  release 1.0 because repair added hold buffers on some of their paths
  (``doc/integration.rst``, section 5.2).
* Release 1.0 was not rebuilt in this run. Run 017 rebuilt its base
  revision.
* The clock arrivals at ``u_blend/target[3]`` of the base revisions
  (278.0 ps in run 017, 280.5 ps in run 018) rest on an uncommitted script
  and were not measured again. ``make threshold-slack`` was run on the
  changed revision only.
