.. ============================================================================
.. 009-closure.rst : run 009, closure of the base revision to GDS
.. ============================================================================

==================
009 Closure run
==================

Run 009 takes the RTL of commit 17889b5 through every stage to GDS with
the flow of run 008 (``runs/007-closure-trials.rst``), the new grid of the
floorplan notes (section 2) and the repair stage on the routed database.
It was built stage by stage with ``make ... RUN=r009`` at 8 threads, and
the sign-off command and the own checks were run on its final database.

Floorplan, placement and tree
=============================

The new grid changed nothing before routing: placement, gate split,
chains and tree repeat run 008 exactly (1,709 hold buffers, setup met at
+1.3 ps with placement parasitics, 9 endpoints repaired).

Global route
============

Global route ended with no overflow and 740,157 um of wire (760,908 um in
run 007 with the old grid). The grid now leaves more of M6 and M7 to
signals:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              589186        234715           39.84%             0 /  0 /  0
   M3              827330        396287           47.90%             0 /  0 /  0
   M4              629873         98114           15.58%             0 /  0 /  0
   M5              798771        161892           20.27%             0 /  0 /  0
   M6              721410         87533           12.13%             0 /  0 /  0
   M7              723755         38985            5.39%             0 /  0 /  0
   Total          4290325       1017526           23.72%             0 /  0 /  0

Setup at global route was -27.3 ps (TNS -405 ps) on the path from
``u_regs/commit_pending`` to a split clock gate's enable in the sequencer.
Detailed routing was started on it, since that path is short of a few
gate delays and the repair on the routed database is meant for it.

Detailed route
==============

Detailed routing took 45 minutes and ended with no marker:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19793.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 49.        (iteration 3)
   [INFO DRT-0199]   Number of violations = 0.         (iteration 6)

Repair on the routed database
=============================

With extracted parasitics and ``flow/repair.sdc`` (40 ps of port hold for
the neighbours' window), the routed database read:

.. code-block:: text

   repair: before
   worst slack max -9.9
   worst slack min -32.5
   tns max -25.1
   u_mask_refiner/_29229_/SE             200.00  285.70  -85.70 (VIOLATED)

The slew misses were on the ``scan_en`` tree, whose setup the flow
constraints drop, and on a few wide fan-outs in the base filter. The
repair inserted 46 buffers for slew, fixed the 4 setup endpoints (+18.1 ps)
and put 238 hold buffers on 268 endpoints:

.. code-block:: text

   [INFO RSZ-0038] Inserted 46 buffers in 30 nets.
   [INFO RSZ-0094] Found 4 endpoints with setup violations.
   [INFO RSZ-0046] Found 268 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 238 hold buffers.
   repair: 285 cells added, 7 resized

The first two attempts rerouted only the nets that the repair touched
(1,052 nets, after ``global_route -start_incremental``). Both stopped in
the detailed router with DRT-0206, broken connectivity, the second on
12,312 nets. The stage now removes every signal wire after the repair and
routes the whole block again from a new global route.

After the reroute the repaired slack was lost again. The stage's own
report on the final wires:

.. code-block:: text

   repair: after
   worst slack max -15.8
   worst slack min 3.5
   tns max -61.5
   u_seq/_4711__split11/SE               200.00  285.84  -85.84 (VIOLATED)

Sign-off
========

``signoff run signoff/prs_top.toml -j 12 --record`` on the final database
took 18 minutes and ended in SIGNOFF FAIL, with 21 checks passed, rtl open
under its old pending row, and slack, electrical, routing, drc, lvs and ir
failed. The ir failure and three of the others are pending rows of run 006
that no longer fail (hold, capacitance, port buffers, IR drop):

.. code-block:: text

   fail setup/func/SS: -0.015758 ns (at least 0), u_regs/commit_pending$_SDFFE_PP0P_/QN to u_seq/_4709__split3/ENA; 4 of 24949 endpoints miss
   fail slew/func/SS: 37 pins over; worst u_seq/_4711__split11/SE 0.2858 ns (at most 0.2)
   fail rules/Corner_Spacing/M3: 5173 in .../routing/violations.txt
   fail rule/V1.M2.EN.2: 28252 of 'enclosure of V1 by M2 on one side : 5nm'
   fail gds/wires: 18 wires, vias or pins of the database are missing from the GDS
   fail registers: 584 of 11365 registers' next states differ from the RTL: u_base_filter.index_value[1][0], ...
   figures: synth_cells=92422 cell_area_um2=12786 wire_length_um=5.8883e+05 power_mw=53.904 setup_slack_ns=-0.015758 hold_slack_ns=0.003466

The routing, DRC and LVS markers come from the repair stage, which
extracted parasitics before it wrote its database. The extraction drops
the detailed router's patches, so the final database and GDS lack them.
The IR drop is now 1.44% on VDD and 1.26% on VSS at 53.9 mW.

Own checks
==========

The own checks ran on the same database:

.. code-block:: text

   own check scan_shift: PASS      (8 chains, 1,573 to 1,587 and 162 flip-flops, 106 s)
   own check four_state: PASS      (12 outputs known)
   own check clock_tree: OPEN      (listed in signoff/pending)
   own check port_hold: PASS       (inputs +29.2 ps, outputs +25.6 ps at FF)
   own check cells: PASS           (52.4% at floorplan, aspect 1.250, SLVT 25.6%)

The clock script at the slow corner:

.. code-block:: text

   clock            sinks    min ps   mean ps    max ps   skew ps
   clk              11080     251.9     293.4     325.2      73.4
   s_axil_aclk        162     302.0     314.7     324.6      22.6
   arrival window           205 outside    270.0 to 350.0 ps  FAIL

The routed tree arrives 10 ps earlier than the placement estimate that the
root delay was set on (303.5 ps), and the earliest sinks are the free
flip-flops of the sequencer next to the clock pins. A shift of about
+21 ps would put every sink inside the window.

Before and after
================

The following table compares run 009 with run 006 on the closure classes.

.. list-table:: Runs 006 and 009.
   :header-rows: 1

   * - class
     - run 006
     - run 009
   * - static IR drop, VDD / VSS
     - 9.9% / 8.0% at 115.4 mW
     - 1.44% / 1.26% at 53.9 mW
   * - clk insertion, skew (slow corner)
     - 352.2 ps, 80.3 ps
     - 325.2 ps, 73.4 ps
   * - sinks outside 270 to 350 ps
     - 1
     - 205 (below)
   * - hold buffers
     - 7,316
     - 1,947 (1,709 at the tree, 238 in the repair)
   * - hold, worst
     - -45.8 ps
     - +3.5 ps
   * - setup, worst
     - -34.4 ps (307 endpoints)
     - -15.8 ps (4 endpoints)
   * - slew pins over 200 ps at SS
     - 596
     - 37
   * - capacitance, port buffers
     - 1 pin, 4 ports
     - met
   * - routing markers
     - 8 (M4, stack joints)
     - 6,801 (lost router patches)
   * - cells after synthesis
     - 91,672
     - 92,422

RTL check memory
================

The rtl check's own Yosys script (from its folder under ``build/signoff``)
was run on each module alone, one pass at a time, with the peak resident
memory measured, on the RTL of commit 039b5a2. The following table gives
the cells after ``proc``, ``memory_map``, the generic ``techmap`` and at
the end.

.. list-table:: The rtl check's script by module.
   :header-rows: 1

   * - module
     - proc
     - memory_map
     - techmap
     - final
     - peak memory
   * - prs_regs
     - 3,235
     - 700,538
     - 910,773
     - 910,619
     - 1.6 GB, 54 s
   * - prs_line_store
     - 904
     - 23,556
     - 124,175
     - 49,481
     - 204 MB
   * - prs_mask_refiner
     - 644
     - 7,836
     - 91,560
     - 55,744
     - 210 MB
   * - prs_base_filter
     - 7,004
     - 14,700
     - killed at 12 GB
     - .
     - about 75 GB estimated
   * - prs_base_filter, ring table
     - 2,204
     - 10,700
     - 269,734
     - 137,896
     - 454 MB, 9.4 s
   * - prs_top, ring table
     - 9,121
     - 763,996
     - 1,489,125
     - 1,228,056
     - 2.5 GB, 106 s

The base filter called ``ring_of()`` inside its lookup loop, which the
script's single ``opt_expr`` leaves as logic: 800 multipliers and 1,602
shifters of 864 bits, whose generic techmap grew at 180 MB/s. The ring now
comes from a constant table (commit 17889b5), proved equal by a Yosys
``equiv_induct`` run at BASE_TAPS 9, 13 and 25. The register banks still
map to 700,000 cells as memories with 192 write ports; declaring them as
packed arrays would cut the whole check to 1 GB, which was not done.

Not run
=======

``make signoff`` was not run from a clean checkout. The rtl check was not
run on a netlist with packed register arrays. Run 010 repeats the repair
stage with the database written before extraction and a setup margin of
25 ps, starting from run 009's repaired database.
