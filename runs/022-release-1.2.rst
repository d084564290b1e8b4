.. ============================================================================
.. 022-release-1.2.rst : run 022, run 021's build resumed to both sign-offs
.. ============================================================================

=============================================
022 Release 1.2: run 021's build resumed
=============================================

Run 022 resumes run 021's build folder (``/var/cache/prs/rel12``, a clone
made at 2845c66 with an empty build folder) with the commits after it
pulled in: the fixes of the change's edits (rows M11 to M13 of the review),
the swap stage (``flow/swap.tcl``, row M15) and the change's hold before
its detailed route (row M14). None of them changes an input of the base
revision's stages up to repair: their stamps, sums of the scripts and of
their sections of ``flow/config.mk``, were unchanged, so synthesis to
repair were kept as run 021 built them, and only swap, finish and what
follows ran. ``make swap`` ran first, then ``make signoff NUM_CORES=8``
(commit ec1b04c for the change), with the base's views made beside the
change's detailed route. The clone was placed beside the locked files, so
the lock check ran (it was not applicable in run 021).

This is not a rebuild from an empty folder at one commit: the stages up
to repair are run 021's at 2845c66, and the later ones run 022's. A whole
``make signoff`` takes about ten hours on this machine (run 021's stage
times).

Swap stage
==========

``make swap`` at 18:32, on run 021's repaired database with its extraction:

.. code-block:: text

   swap: before
   worst slack max 0.6
   worst slack min 8.2
   tns max 0.0
   u_line_store/g_line[0].u_sram/hold19006/Y  200.00  265.44  -65.44 (VIOLATED)
   swap: 1 slew misses
   swap: u_line_store/g_line[0].u_sram/hold19006/Y HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L: slew 215.9 ps (limit 200.0), hold 91.3 ps, setup 355.4 ps
   swap: u_line_store/g_line[0].u_sram/hold19006/Y HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_SL: slew 186.6 ps (limit 200.0), hold 80.7 ps, setup 388.5 ps
   swap: 1 cells swapped
   swap: after
   worst slack max 0.6
   worst slack min 8.2
   tns max 0.0

The buffer drives 11.2 fF (5.0 fF of SRAM pin, 6.2 fF of wire) from
(99.0, 129.6) um to the pin ``wd_in[5]`` of line SRAM 0 at (82.6, 142.8)
um. ``make swap-test`` then ran the stage on the same database with a hold
floor of 500 ps: it stopped with ``swap: no flavour of HB4xp67_ASAP7_75t_R
brings ... under 190.0 ps within the slack bounds`` and wrote no database.

Finish (fill, final report, GDS) ended at 18:50:17. The flow's final
report gives setup +0.64 ps and no negative slack.

Sign-off of the base revision
=============================

``signoff run signoff/prs_top.toml`` in the run, 18:51 to 19:22 (1,877 s):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 732 s
   PASS  slack        36 of 36 items passed, 738 s
   PASS  drc          3 of 3 items passed, 1537 s
   PASS  ir           2 of 2 items passed, 1678 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_pixels_per_clock=1 synth_cells=91065 die_area_um2=41740 core_area_um2=40857
            cell_area_um2=12852 wire_length_um=5.8927e+05 power_mw=47.249 period_ns=0.8889
            setup_slack_ns=0.000637 hold_slack_ns=0.008177 timed_endpoints=63596 exceptions=1
            excepted_endpoints=0
   SIGNOFF PASS prs_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(Lines of other passing checks left out.) Against release 1.1's record the
figures stand within 2%: cell area +1.6% (the pool), wire length +0.9%,
power +0.8%, setup slack 17.0 ps lower, which is 1.9% of the period. Other
figures of the run: static IR drop 1.28%, 0 DRC violations in the 88
windows drawn, 0 router violations, 928,922 vias, utilization 74.9%.

The worst setup path at SS is ``u_regs/rd_addr_core[5]`` to
``u_regs/rd_value[5]`` with +0.6 ps. It runs through the address fan-out
of the register file's read mux (``place16386``, ``place16385``,
``_14108_``, the repair wire buffer ``wire18748`` of 73.7 ps, then eight
buffers and gates). Release 1.1 had +17.6 ps on another path. Whether the
pool's register island beside the address registers lengthened this path
was not traced. The read-back of the change enters ``rd_value[10:8]``,
which had +60.9 ps (``[8]``) and over +148 ps (``[9]``, ``[10]``) at SS on
the flow's extraction, so it does not meet this path.

The own checks passed:

.. code-block:: text

   own check scan_shift: PASS
   own check four_state: PASS
   own check clock_tree: PASS
   own check port_hold: PASS
   own check cells: PASS

   clk              11189     274.2     308.0     335.3      61.1     362.3
   s_axil_aclk        166     311.2     320.7     330.6      19.4     353.6
   inputs        92       23.7         0  scan_in[2]
   outputs       59       24.9         0  m_axis_tdata[5]
   SLVT share, final          25.3%, 24570 of 97097              <= 35%       pass

The clock lines give min, mean, max, skew and late arrival in ps at SS,
the port hold lines the worst slack at FF. ``make views check-pin-order
RUN=base`` passed (162 pins).

Changed revision
================

``make signoff-eco`` ran the metal-only change on the base's final
database three times. Each time the edits and the hold before routing came
out the same:

.. code-block:: text

   eco: 1337 free spares of 44 types
   eco: read-back reset reset_blend, rd_do u_regs/_04481_
   eco: 264 spares taken, 232 new nets
   eco: edited: every cell as in the base
   eco: round 1, 447 nets with changed pins get new global routes
   eco: global route, base extraction
   worst slack max 0.6
   worst slack min 2.5
   eco: spare_mean0_HB4xp67_34 ahead of spare_mean0_SDFHx1_5/D (hold 2.5 ps, setup 541.9 ps)
   ...
   eco: spare_target0_HB4xp67_18 ahead of u_blend/target[3]$_SDFFCE_PN0P_/D (hold 9.9 ps, setup 233.9 ps)
   eco: hold before routing: every cell as in the base
   eco: round 2, 22 nets with changed pins get new global routes
   eco: global route with 8 hold cells, base extraction

Eight spare delay cells went ahead of the seven copies of the mean
registers in island ``mean0`` (+2.5 to +8.2 ps on the base extraction with
the new nets at pin load) and of ``u_blend/target[3]`` (+9.9 ps). On
global-route estimates alone the clk tree's insertion read 236 ps against
341 ps extracted, and the worst hold -17.1 ps on a base SRAM input, so
those estimates were not used for hold.

The detailed routes:

.. list-table:: Detailed routes of the change in run 022.
   :header-rows: 1

   * - try
     - start
     - what was rerouted
     - result
   * - 1
     - 19:46
     - the 460 nets whose pins changed; all other wires and guides kept,
       fill in place
     - stopped at 20% of the first pass (about 20 min, 28.6 GB) with
       ``DRT-1231 Pin spare_general23_FAx1_24/A does not have access
       point``; that pin's net, the tie net of island ``general23``, was
       not touched
   * - 2
     - 20:37
     - the same, with the fill (106,251 cells, DECAP among them) set
       aside for the route and put back by name, master, place and
       orientation
     - stopped at the same pin and point
   * - 3
     - 21:17
     - the same, and the 294 tie nets of the islands lose their wires and
       are routed again inside their guides (650 nets)
     - passed that point; violations 1,246 after the first pass (32 GB),
       152 after the second, 124 after the third; then stopped at 22:25
       in post-processing with ``DRT-0206 checkConnectivity error``:
       ``s_axil_aclk 1 pin not visited``, the net from the port to its
       first delay buffer, which the change had not touched
   * - 4
     - 22:28
     - the same, and the nets of the ``clk`` and ``s_axil_aclk`` ports
       lose their wires too
     - see "State" below

The pin access summary of try 1 gave no pin without an access point
(``#stdCellPinNoAp = 0``), so the pin lost its access only where the
router had to reach it with the base's wires in place. Why the base's own
route reached it and the change's did not was not traced. Each of tries 3
and 4 also reroutes nets that the change did not touch (the tie nets
inside the islands, and two clock port nets); no cell moves for them, and
the base layers stay as they are. A route that keeps every untouched
wire, as the plan asks, has not been reached. The fallback left, every
signal wire routed again inside its guides as the repair stage does, has
routed this design twice without a violation (runs 021 and 019), but
changes every routing layer.

State
=====

When this record was last written, try 4's detailed route had started at
22:42 (652 nets changed, 106,251 fill cells set aside), with the router
alone on the machine apart from ``.ci/run``. Its first pass ended with
1,255 violations (try 3: 1,246), and its second pass was at 70% at 23:34. Try 3 had needed 68 minutes
from its route's start to the stop in post-processing, so try 4 was not
expected to end before this record was committed. What remains of release 1.2:

* the change's route to its end (``make eco-route``), then ``make
  eco-finish signoff-eco-checks`` and ``make handoff`` (the base's views
  are made and checked);
* ``make threshold-slack`` on the change's sign-off;
* ``signoff run ... --record`` for both revisions and a commit of
  ``runs/signoff.csv`` (the change's disturbance figure was 261 in release
  1.1 and is 0 added, removed, resized or moved cells in a metal-only
  change);
* ``signoff run --release`` on both configurations;
* the pool left by region in the integration notes, from ``make
  spare-report``;
* ``make signoff`` from an empty folder at one commit, about ten hours on
  this machine.

If the route cannot be brought to a clean end keeping the untouched wires,
the next try is every signal wire routed again inside its guides, as the
repair stage does, which changes every routing layer and stays listed as a
miss against the plan's "only the nets whose pins changed"; after that the
fallback of the specification, the all-layer change (``make
eco-all-layer``), with the metal-only item in ``signoff/pending``.
