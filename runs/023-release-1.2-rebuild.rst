.. ============================================================================
.. 023-release-1.2-rebuild.rst : run 023, 1.2 rebuilt from an empty folder
.. ============================================================================

====================================================
023 Release 1.2: rebuilt, and the change routed held
====================================================

Run 022's build folder was lost with its machine. Run 023 is ``make
signoff NUM_CORES=8`` on a clean clone of commit 9d4ec7a with an empty
build folder, on a machine of 15 cores and 47 GB, beside the locked files
(so the lock check ran). Before the run reached the changed revision, the
metal-only change's detailed route was rewritten (commit e00dbaa, then
c5dd2ef, below) and pulled into the clone. None of the later commits
changes an input of a base stage: the stage stamps, sums of the scripts
and of their sections of ``flow/config.mk``, stayed as they were, and no
base stage was redone. ``make signoff``'s own run of the change was
stopped (it ran the first form of the new route, which could not end), so
its exit status is 1; the change was then made with ``make signoff-eco``
at c5dd2ef in the same folder, and the views with ``make handoff``.

Base revision
=============

Every base stage came out as in runs 021 and 022, figure for figure:

.. list-table:: Base stages of run 023 (from the results' times; start 00:12:26).
   :header-rows: 1

   * - stage
     - ended
     - result
   * - synthesis
     - 00:14:09
     - 91,065 cells
   * - floorplan
     - 00:16:01
     -
   * - placement with the pool
     - 00:32:03
     - 46 islands, 1,337 spares
   * - clock tree
     - 00:42:54
     - mean of clk 283.9 ps ahead of the SRAM gates
   * - global route
     - 00:50:13
     - no overflow
   * - detailed route
     - 01:37
     - 46 min 52 s, 32.0 GB peak; 19,684 violations after the first pass,
       0 at the end
   * - repair
     - 02:24:44
     - 7.5 / -28.3 ps before, +0.6 / +8.2 ps after; 335 cells added, 15
       resized
   * - swap
     - 02:27:59
     - ``hold19006`` to SLVT, 186.6 ps
   * - finish (GDS)
     - 02:33:47
     -

So the base reached GDS in 2 h 21 min, where run 021 had needed about
5 h on a shared machine. ``signoff run signoff/prs_top.toml`` in ``make
signoff`` gave SIGNOFF PASS with 29 checks, the lock check and the record
against release 1.1 among them, and every figure of run 022:

.. code-block:: text

   figures: bench_pixels_per_clock=1 synth_cells=91065 die_area_um2=41740 core_area_um2=40857
            cell_area_um2=12852 wire_length_um=5.8927e+05 power_mw=47.249 period_ns=0.8889
            setup_slack_ns=0.000637 hold_slack_ns=0.008177 timed_endpoints=63596 exceptions=1
            excepted_endpoints=0
   SIGNOFF PASS prs_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own check scan_shift: PASS
   own check four_state: PASS
   own check clock_tree: PASS
   own check port_hold: PASS
   own check cells: PASS

The clock lines of ``make check-clock-tree`` read as in run 022 (clk
274.2 to 335.3 ps, 61.1 ps of skew; s_axil_aclk 311.2 to 330.6 ps, 19.4
ps).

Setup against release 1.1
-------------------------

The base's worst setup path at SS is ``u_regs/rd_addr_core[5]`` to
``u_regs/rd_value[5]`` at +0.6 ps (the sign-off's ``setup.rpt`` of this
run). Release 1.1's base had +17.6 ps on another path, and this path stood
at +22.6 ps in release 1.1's changed revision (run 019's
``threshold-slack``: launch clock 351.7 ps, capture clock 298.4 ps). Here
the launch clock arrives at 341.7 ps and the capture clock at 301.8 ps, so
the clocks give 13.4 ps more than in 1.1, and the loss lies in the data
path: 832.7 ps from the launch flip-flop's clock pin to the D pin, about
35 ps more than in 1.1's changed revision (that figure is derived from its
slack with this run's uncertainty, reconvergence credit and setup time,
which run 019 did not print). The path's 20 cells zigzag across the
register file's area, x 77 to 134 um and y 132 to 208 um, about 390 um
from cell to cell in Manhattan distance, with two long hops: a repair
wire buffer (``u_regs/wire18748``, BUFx2, 79.5 ps at 102 ps of slew) from
(101.3, 183.9) to (102.4, 132.3) um, and ``u_regs/place11700`` from
(127.3, 138.8) to (76.8, 151.7) um. Three islands of the register reserve,
29 cells each, stand inside that area (at y 211.4, 175.8 and 133.9 um).
Whether they moved this path's cells apart was not proved: the placement
of release 1.1 is not at hand to compare cell by cell.

Changed revision
================

The change's edits and its hold before routing came out as in run 022:
264 spares taken (32 SDFHx1, 8 HB4xp67 for hold among them) and 460 nets
with changed pins, which alone get new global routes.

First form of the held route
----------------------------

``flow/eco_route.py`` at e00dbaa (one router call of up to 64 iterations)
ran twice on the same edits, in a trial folder whose ``ECO_BASE`` was this
run's base and in ``make signoff`` itself:

.. code-block:: text

   eco_route: 460 nets to route; 97195 nets held, 96990 with wires: 862599 segments and patches,
              925164 vias (156210 patches in the wires)
   eco_route: 18604 access points of the base cleared

The router's violations fell over its first six iterations as 471, 85, 79,
24, 10 and 10. The ten left (report of iteration 5) were eight shorts on
M2 and M3 between new nets and held nets, at spares in the islands beside
the line store and the threshold logic (held nets such as
``u_base_filter/_05835_``, ``u_line_store/_08027_``, a spare's scan-out
net and an untouched island tie net), and two spacing faults with VDD on
M3, one of them on a held net (``u_regs/net18731``). A held wire over a
spare's pin leaves the new net no way in, and the router cannot move it,
so more iterations could not clear them; both runs were stopped in the
seventh iteration.

Second form
-----------

At c5dd2ef the script runs the router in passes of 12 iterations; a held
net named in a violation after a pass is released (held shapes and old
wire removed, guides back) and routed again in the next pass, and each
released net is listed (``eco_released_N.txt``) and added to the change's
rewired nets. Its first pass was stopped after its first iteration, when
the logs showed that every router step had run on one thread: pin access
took 14 min 45 s and the first iteration 12 min 18 s, with cpu time equal
to elapsed time. ``openroad -python`` does not hand its ``-threads`` to the
router, so from 1e7120b the script calls ``set_thread_count`` with the
flow's ``NUM_CORES``.

Third form
----------

With the router on eight threads (1e7120b, then ``make eco-detail`` from
the same global route at 938f8a2), pin access took 2 min 4 s and the
first iteration 2 min 23 s. The first pass of 12 iterations went 471, 85,
79, 24, 10, 10, 7, 7, 7, 7, 7 and 7 violations and ended with seven
shorts:

.. code-block:: text

   eco_route: pass 1, 7 violations left by the router
   eco_route:   Short: eco_net_174 eco_net_175
   eco_route:   Short: u_base_filter/_05835_ eco_net_221
   eco_route:   Short: u_line_store/_06166_ eco_net_213
   eco_route:   Short: u_line_store/_05530_ eco_net_62
   eco_route:   Short: spare_threshold2_TIELOx1_35_low eco_net_224
   eco_route:   Short: u_line_store/_06216_ eco_net_153
   eco_route:   Short: spare_threshold5_SDFHx1_1_scan_out eco_net_163

Six held nets were released: three nets of the line store and one of the
base filter that pass over spare islands, an island's tie net and a
spare's scan-out net. At 1e7120b their base guides came back with them,
and the router stopped at once with DRT-0218 (the tie net's guides did not
cover its pins); at 938f8a2 they got box guides instead, and the second
pass reported DRT-0215 (pins of ``u_base_filter/_05835_`` not covered),
since the boxes did not lie on the gcell grid. That pass's process then
grew from 10 to 47 GB in three minutes, while ``.ci/run`` ran beside it,
and was killed for memory (05:12). Whether the second router call in one
session or the off-grid guides made it grow was not found. From 05f2888
the boxes follow the gcell grid (570 nm).

Fourth try: the six released before the route
---------------------------------------------

``make eco-detail ECO_ROUTE_PASSES=1 ECO_ROUTE_RELEASE="..."`` at 05f2888
(05:26) released the same six nets before a single pass of 12 iterations,
with guides on the gcell grid. Pin access and the pass ran on eight
threads at 11.7 GB. The violations went 496, ..., 102, 66, 6, 4, 4 and
then 1 for the last five iterations:

.. code-block:: text

   eco_route: pass 1, 1 violations left by the router
   eco_route:   Short: eco_net_174 eco_net_175
   eco_route: 6 held nets released and routed again
   eco_route: FAIL 30 nets to route have no wire, first u_blend/_01864_

No held net was reported changed: the comparison of every held wire with
its record ran before the stop and passed. The stop itself was a fault of
the script: a query of the change's global-route database shows that all
30 nets without a wire have one pin (``u_blend/_01864_``: one cell pin,
no port), drivers whose loads the change moved to spares, which need no
wire. From bf47d58 such nets are counted and left out of that check
(run in the fifth try below). The one short
left is between two of the change's own nets, which later iterations or
a second pass may clear; that has not been tried.

Fifth try
---------

The same at fa556db with one pass of 20 iterations (05:41 to 05:54) ended
with two violations, and the fixed check passed the one-pin nets:

.. code-block:: text

   eco_route: pass 1, 2 violations left by the router
   eco_route:   Short: u_line_store/_02121_ eco_net_99
   eco_route:   Short: eco_net_174 eco_net_175
   eco_route: 6 held nets released and routed again
   eco_route: 30 nets to route have one pin and need no wire
   eco_route: 96984 held nets have their wires as before; 466 nets routed
   eco_route: FAIL 2 violations; routed database written to .../eco_routed.odb

The short between ``eco_net_174`` and ``eco_net_175`` stayed through both
tries; the later iterations of the longer pass opened a new short against
another held net of the line store. Releasing it in a second pass has not
been tried.

State
=====

At the end of this run the base revision of release 1.2 is built, signed
off (in ``make signoff`` and with ``--release``) and has its views; the
changed revision's detailed route has reached one or two violations (a
short between two new nets, and in the longer pass one against a held
net), with six untouched nets released and routed again, and has not
ended. Everything of the run sits in ``/var/cache/prs/rel12`` on this
machine, which a later session may not get back.

Not run
=======

A clean end of the change's route, its timing check and hold rounds,
``make eco-finish``, the changed revision's sign-off and own checks,
``make spare-report``, ``make threshold-slack``, the changed revision's
views, ``signoff run --record`` for the changed revision (its record
still holds release 1.1's figures, with a disturbance of 261),
``signoff run --release`` on the changed revision, and a ``make signoff``
that ends with status 0 at one commit. ``make eco-route-test`` has not
run (it needs the change's global-route database, which this run has, but
there was no time left). The held-net comparison of ``flow/eco_route.py``
has not been seen to fail on a held wire that changed; the route tries on
a small block and this design only ever passed it.
