.. ============================================================================
.. 016-release.rst : run 016, release 1.0 from a clean checkout
.. ============================================================================

=================================
016 Release 1.0
=================================

Run 016 is ``make signoff NUM_CORES=8`` on a fresh clone of commit
4f17c2d with an empty build folder. It builds both revisions in one go:
the base revision to GDS, its sign-off and own checks, then the changed
revision (patch, synthesis of the patched RTL, ECO on the routed base
database, GDS), its sign-off and own checks, and the hand-off views of
both revisions with their pin order checks. ``signoff run --release`` was
then run on both configurations in the same checkout. Commit 4f17c2d is
release 1.0.

The run started at 04:32 and ``make signoff`` ended at 08:23:54, after 3 h 51 min, with exit status 0.

Base revision
=============

The stage logs give these times:

.. list-table:: Stages of the base revision in run 016.
   :header-rows: 1

   * - stage
     - ended
     - time
   * - synthesis
     - 04:34
     - 1 min 41 s
   * - floorplan and its timing checks
     - 04:39
     - 4 min 50 s
   * - placement and its timing checks
     - 04:54
     - 14 min 53 s
   * - clock tree
     - 05:03
     - 9 min 28 s
   * - global route
     - 05:10
     - 6 min 57 s
   * - detailed route
     - 05:54
     - 44 min 6 s, 30.9 GB peak (router)
   * - repair and reroute
     - 06:41
     - 46 min 32 s
   * - fill, report and GDS
     - 06:46
     - 5 min 6 s

The repair stage ended as in run 013:

.. code-block:: text

   repair: last clk delay buffer BUFx2_ASAP7_75t_SL, mean arrival 317.4 ps
   repair: 2 delay buffers added to the clk root
   repair: 357 cells added, 18 resized
   repair: after
   worst slack max 30.5
   worst slack min 9.2
   tns max 0.0

The final netlist (``6_final.v``) and the final DEF, apart from its date
line, are equal to run 013's, byte for byte. Run 016 rebuilt the base
revision of run 013 exactly.

The sign-off in the run (``signoff run signoff/prs_top.toml``) passed:

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   figures: bench_pixels_per_clock=1 synth_cells=91174 die_area_um2=41740
            core_area_um2=40857 cell_area_um2=12647 wire_length_um=5.7541e+05
            power_mw=53.957 period_ns=0.8889 setup_slack_ns=0.030515
            hold_slack_ns=0.009211 timed_endpoints=62120 exceptions=1
            excepted_endpoints=0
   SIGNOFF PASS prs_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed (``build/own_checks``):

.. code-block:: text

   own check scan_shift: PASS
   own check four_state: PASS
   own check clock_tree: PASS
   own check port_hold: PASS
   own check cells: PASS

   clk              11080     296.4     319.6     347.0      50.6     374.6
   s_axil_aclk        162     306.1     310.3     317.3      11.2     340.7
   inputs        92       23.0         0  scan_in[3]
   outputs       59       27.7         0  s_axil_rdata[20]
   SLVT share, final          23.9%, 22809 of 95528              <= 35%       pass

The clock lines give min, mean, max, skew and late arrival in ps at SS,
the port hold lines the worst slack at FF. Scan shift passed through the
eight chains (1,573 to 1,586 and 162 flip-flops).

Changed revision
================

The changed revision followed the base at 07:06. The own checks of the
base ended at 07:06:46; the patch and the synthesis of the patched RTL
took 1 min 44 s; the ECO on a copy of the routed base database took 43
min 49 s to its routed database, most of it in the detailed route of the
changed nets; fill, report and GDS ended at about 07:57.

The stage log gives the same ECO as run 015, with no second round:

.. code-block:: text

   eco: core reset for the register block from u_regs/net15470
   eco: 32 flip-flops and 225 gates added
   eco: 385 nets with changed pins timed with placement estimates
   eco: 389 nets with changed pins get new guides
   eco: routed
   worst slack max 4.8
   worst slack min 5.2
   eco: 0 misses
   eco: routed: cells added 261, removed 0, resized 0, moved 0, total 261

The 261 instances are 32 SDFHx1 flip-flops, 4 buffers (3 BUFx3 and 1
BUFx4f, from the slew repair of ``u_regs/rd_req``) and 225 gates. No
base cell was removed, resized or moved, and no hold buffer was needed.
The patched RTL's netlist (apart from its source paths), the final
netlist and the final DEF (apart from its date line) are equal to run
015's, byte for byte.

The sign-off in the run (``signoff run signoff/prs_top_eco.toml``)
passed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 197 s
           note: clock_tree: frozen.except allows 32 changes
   PASS  equiv        6 of 6 items passed, 623 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_pixels_per_clock=1 synth_cells=90511 die_area_um2=41740
            core_area_um2=40857 cell_area_um2=12681 wire_length_um=5.7907e+05
            power_mw=54.037 period_ns=0.8889 setup_slack_ns=0.004834
            hold_slack_ns=0.005184 timed_endpoints=62280 exceptions=1
            excepted_endpoints=0 eco_disturbance=261
   SIGNOFF PASS prs_top-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks passed on the changed database (``build/own_checks_eco``):

.. code-block:: text

   own check eco_scan_shift: PASS
   own check eco_four_state: PASS
   own check eco_clock_tree: PASS
   own check eco_port_hold: PASS
   own check eco_cells: PASS

   clk              11112     296.4     320.2     346.9      50.5     374.6
   s_axil_aclk        162     306.3     310.2     317.3      10.9     340.6
   inputs        92       26.2         0  scan_in[3]
   outputs       59       28.2         0  s_axil_rdata[20]
   SLVT share, final          24.0%, 23015 of 95789              <= 35%       pass

Scan shift passed through the eight chains, with the new flip-flops in
chains 3, 4 and 6 (1,592, 1,590 and 1,583 flip-flops).

Hand-off
========

``make handoff`` wrote the views of the base revision from 08:16 to 08:20
and those of the changed revision from 08:20 to 08:24, and the pin order
check passed on both:

.. code-block:: text

   pin_order: PASS 162 pins of 6_final.odb and prs_top.lef match flow/pin_order.txt
   pin_order: PASS 162 pins of 6_final.odb and prs_top.lef match flow/pin_order.txt

The LEF abstract, the netlist, both mode SDCs and both Liberty models of
each revision are equal, byte for byte, to the views that runs 013 and 015
gave. Each revision's SPEF equals its flow's ``6_final.spef`` apart from
the date line. The GDS files were not compared.

``scripts/model_values.py`` (``make model-values``) read the values of
section 1.4 of the integration notes from the Liberty models of run 016,
for both revisions.

Release checks
==============

After ``make signoff``, the release bars were run on both
configurations in the same checkout, each with its own output folder
(``--out build/signoff_release/base`` and ``.../eco``). The base run took
from 07:00 to 07:15, beside the own checks and the ECO's synthesis and
placement; the changed revision's from 08:11 to 08:28.

.. code-block:: text

   SIGNOFF PASS prs_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS prs_top-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both exited with 0. ``signoff/pending`` was empty throughout, and the
record check passed on both against the figures in ``runs/signoff.csv``,
which runs 013 and 015 wrote. Commit 4f17c2d is release 1.0.

Not checked
===========

* The changed revision's setup slack is +4.8 ps at SS, on the path from
  ``u_blend/mean_shift[1]`` through the threshold sum to
  ``u_blend/target[3]`` (19 levels). It rests on one set of extraction
  rules for every corner, as the base revision's does.
* The GDS of the views was not compared with that of runs 013 and 015.
* The sign-off notes stand as in runs 013 and 015: the DRC deck ran on 88
  of the die's 437 windows and 52,501 markers in 16 rules that stock
  blocks break too were not judged; ASAP7 has no LVS deck, so no device
  was extracted; the SRAM views are typical only, so paths, power and IR
  drop that touch them are estimates; the rtl check left 109 (base) and
  119 (changed) of its compare points to random runs; equivalence and the
  rtl check compare with ``scan_en`` at 0.
* The views were not read by a router or a timer at a parent.
