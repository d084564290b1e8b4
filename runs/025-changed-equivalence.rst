.. ============================================================================
.. 025-changed-equivalence.rst : run 025, the changed revision's equivalence
.. ============================================================================

====================================================================
025 Changed revision's equivalence, base rebuilt, 1.2's power split
====================================================================

Run 025 works on run 024's databases of both revisions
(``runs/024-release-1.2.rst``), in the build folder of that run, on a
machine of 15 cores and 47 GB. It looks into the changed revision's
equivalence miss, adds an own proof of the registers that the sign-off
left undecided, runs the sign-off again at commit 3fdbd66, and runs the
reports that run 024 did not. Beside that, ``make signoff`` rebuilt the
base revision from an empty folder on a clean clone of 320e327. Commits 3fdbd66 and 320e327 add
``scripts/next_state_proof.py``, two make targets, one line of ``make
signoff-eco-checks`` and the pending row. They change no input of a
stage, so run 024's databases stand for them.

The undecided registers
=======================

Run 024's ``signoff run --release`` of the changed revision left the next
states of ``u_blend/low_sum_s6[6]`` to ``[13]`` undecided. These registers
hold the 3x3 weighted sum of the window (``rtl/prs_blend.sv``, stage 5),
which the change does not touch. The check's folder gives the proof that
it ran on the compare points left after its first pass:

.. code-block:: text

   yosys-abc -s -c '&r abc.aig; &st; &fraig -x -C 50000; &sat -a -z -C 50000;
                    &w abc.rest.aig; &put; write_cex abc.cases'

The same run with ``patience = 16`` in place of 4, in a scratch copy of
``signoff/prs_top_eco.toml`` (``--only equiv``, 165 s), ran the same
command with the same limit of 50,000 conflicts and left the same eight
registers undecided: ``patience`` lengthens time-outs, and this proof
ends on its conflict limit, not on a time-out. No other setting of the
configuration reaches the proof (``signoff help settings``).

The two netlists build the sum differently. The base synthesis and the
synthesis of the changed RTL run the same script, but ABC maps the whole
``u_blend`` module at once, and the change's new logic in that module
gives it a different network. Counted back from the D pins of
``low_sum_s6`` to the flip-flops that feed them, the base netlist has 512
cells (42 MAJx2, 110 XOR2x2, 44 AOI21x1, 43 OAI21x1 among them) and the
changed RTL's netlist 324 (64 MAJx2, 148 XOR2x2, no AOI21x1). The changed
revision's layout keeps the base's structure, since the ECO copies only
the cones of the changed registers. The rtl check, which compares the
layout with the RTL, leaves ``low_sum_s6[10]`` and others of this sum to
its random runs in the base revision as in the changed one.

``signoff`` decides these points by SAT alone, within that limit. BDDs
decide them at once: ``collapse`` in ABC on the check's own left-over
miter (``abc.rest.aig``, 1,743 AND nodes) turned every output into a
constant in under a second. The item is therefore a ``tool:`` row of
``signoff/pending``, and an own proof stands in for it.

Own proof of the next states
============================

``make eco-next-state`` (``scripts/next_state_proof.py``, ``doc/flow.rst``
section 4) builds each register's next state from the reference netlist
(``results/eco_reference.v``) and from the layout's netlist
(``results/6_final.v``), pairs the sources by register name, and collapses
the miter into BDDs. It proves every bit of ``low_sum_s6`` that exists
(3 to 13; bits 0 to 2 reach no output and are in neither netlist):

.. code-block:: text

   next_state_proof: 11 registers, 102 sources, 416 reference cells and 621 layout cells in the cones
     u_blend/low_sum_s6[3]: clock clk, 0 inversions, 1 clock gates; u_blend.low_sum_s6[3]$_DFFE_PP_ against u_blend.low_sum_s6[3]$_DFFE_PP_
     ...
   next_state_proof: PASS 11 next states proved equal (ABC collapse, BDDs)

   miter : i/o =  102/    1  lat =    0  and =   1858  lev = 39
   miter : i/o =  102/    1  lat =    0  nd =     1  edge =      0  bdd  =     0  lev = 0
   UNSATISFIABLE  Time =     0.00 sec

The 102 sources are the 90 bits of ``u_line_store/window``, the valid
``u_blend/slot_valid[5]`` behind the clock gate, and the eleven registers
themselves. The run takes about 30 s. ``make eco-next-state-test`` gives
bits 6 and 7 each other's names in a copy of the layout netlist, and the
proof fails:

.. code-block:: text

   miter : i/o =   69/    1  lat =    0  nd =     1  edge =     67  bdd  =   367  lev = 1
   next_state_proof: FAIL the next states differ for some input (the miter is not constant 0), see build/next_state/test/abc.log

The script was also run, as a trial that is not kept as a target, on the
nine ``u_blend/target`` and ten ``u_blend/mean_s10`` registers of the
change, which the sign-off proves: 19 of 19 passed, with 81 sources.

Sign-off at 3fdbd66
===================

``signoff run signoff/prs_top_eco.toml`` (``build/signoff/eco-open``)
gives the row as open, and every other check as in run 024:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 242 s
           error registers: 8 of 11315 registers' next states are undecided: u_blend.low_sum_s6[10], ...
           [open: tool: equiv leaves the next states of u_blend low_sum_s6[6] to [13] undecided ...]
   figures: bench_pixels_per_clock=1 synth_cells=86321 die_area_um2=41740 core_area_um2=40857
            cell_area_um2=12921 wire_length_um=5.9455e+05 power_mw=47.427 period_ns=0.8889
            setup_slack_ns=0.022862 hold_slack_ns=0.00765 timed_endpoints=63678 exceptions=1
            excepted_endpoints=0 eco_disturbance=266
   SIGNOFF OPEN prs_top-eco (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults

``signoff run --release`` at 3fdbd66 then gives, for the changed
revision (``build/signoff/eco-release``) and the base
(``build/signoff/base-release``):

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 342 s
   SIGNOFF FAIL prs_top-eco (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

   figures: bench_pixels_per_clock=1 synth_cells=91214 die_area_um2=41740 core_area_um2=40857
            cell_area_um2=12886 wire_length_um=5.8992e+05 power_mw=47.346 period_ns=0.8889
            setup_slack_ns=0.029653 hold_slack_ns=0.008212 timed_endpoints=63518 exceptions=1
            excepted_endpoints=0
   SIGNOFF PASS prs_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars admit no open row, so the changed revision's release run
fails on the ``tool:`` row, with every other check passed and the
figures of run 024. The base revision's figures equal run 024's.

CI (``.ci/run``) passed on a clean clone of 320e327 with an empty HOME in
17 min 37 s.

Base revision rebuilt by make signoff
=====================================

``make signoff NUM_CORES=8`` ran on a clean clone of 320e327 with an empty
build folder, from 21:36, beside the sign-off runs above. It reached the
base revision's GDS at 00:29 (2 h 53 min) and its sign-off at 00:48:

.. code-block:: text

   figures: bench_pixels_per_clock=1 synth_cells=91214 die_area_um2=41740 core_area_um2=40857
            cell_area_um2=12886 wire_length_um=5.8992e+05 power_mw=47.346 period_ns=0.8889
            setup_slack_ns=0.029653 hold_slack_ns=0.008212 timed_endpoints=63518 exceptions=1
            excepted_endpoints=0
   SIGNOFF PASS prs_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own check scan_shift: PASS
   own check four_state: PASS
   own check clock_tree: PASS
   own check port_hold: PASS
   own check cells: PASS

Every figure equals run 024's. The final DEF equals run 024's byte for
byte once the build folder's name is taken out of both, and the GDS
equals it record for record except the dates in its library and structure
headers. The synthesized netlist (with the same change of folder name),
the metrics of placement, clock tree and global route, the route guides
and the logs of the detailed route and of the stage ``sinks`` are the
same as run 024's, apart from run times. The stages took 33 min to global
route, 42 min of detailed route, 45 min of repair and 42 min of ``sinks``.

The run then built the changed revision (``make eco-all-layer``) from
00:50. Its ECO log equals run 024's line for line, apart from run times,
through the first round:

.. code-block:: text

   eco: placed: cells added 262, removed 0, resized 1, moved 0, total 263
   eco: routed
   worst slack max 22.3
   worst slack min 7.9
   eco: 6 misses
   eco: 391 nets with changed pins get new guides

It was stopped at 01:43, in the second round's detailed route, for lack
of time. The changed revision's GDS, sign-off and
own checks were not reached in it.

Reports of release 1.2
======================

``make threshold-slack`` on the changed revision's sign-off folder of run
024 gives the worst setup slack at SS into the detail test's target
flip-flops, from the MEAN_SHIFT copy at the test, and into the read data
register:

.. code-block:: text

   group         slack  launch  capture  from                     to
   target         30.2   347.0    272.5  u_blend/var_thresh[0]    u_blend/target[2]
   mean_shift    446.6   347.5    284.3  u_blend/mean_shift[0]    u_blend/mean_s10[3]
   rd_value       22.9   359.8    300.5  u_regs/rd_addr_core[2]   u_regs/rd_value[7]

``make power-breakdown`` on both sign-off folders of run 024 splits the
power at TT with the workload's activity (mW):

.. list-table:: Power of release 1.2 by part.
   :header-rows: 1

   * - part
     - base
     - changed
   * - clock port buffers and root delay chains
     - 0.040
     - 0.040
   * - clock H-tree buffers
     - 0.834
     - 0.834
   * - clock branch buffers
     - 0.462
     - 0.465
   * - clock leaf buffers and leaf nets
     - 4.445
     - 4.454
   * - split and SRAM clock gates
     - 1.747
     - 1.755
   * - flip-flops, clock pins
     - 3.153
     - 3.183
   * - flip-flops, data
     - 1.825
     - 1.840
   * - logic, buffers, inverters
     - 5.921
     - 5.938
   * - SRAM macros, Liberty views
     - 7.219
     - 7.219
   * - SRAM macros, specification adders
     - 21.700
     - 21.700
   * - total
     - 47.346
     - 47.427

The totals equal the sign-off's. Against release 1.1 (run 019, 46.88 mW)
the base revision is 0.47 mW higher: flip-flop clock pins +0.13 mW, clock
leaf buffers and nets +0.13 mW, H-tree and branch buffers +0.14 mW, logic
+0.07 mW. Release 1.2 adds the spare pool, whose 53 spare flip-flops hang
on the clock tree, and the leaf buffers of the stage ``sinks``; the split
was not taken further by cause. Of the 11,325 flip-flops of the base
revision, 2,724 are clocked and 2,266 clocked without a change of value in
an average cycle (``scripts/flop_activity.py``).

Failed or not run
=================

- The changed revision's ``equiv`` stays open under the ``tool:`` row;
  ``signoff run --release`` fails it, as above.
- ``make eco-route-test`` was not run: it needs the metal-only change's
  global route (``eco_global.odb``), which release 1.2 does not build.
- ``make rtl-compare`` still fails since the register interface mend, as
  in run 024.
- The changed revision of release 1.2 was not rebuilt by one ``make
  signoff`` from an empty folder: the run above was stopped in its ECO.
- ``make eco-next-state`` ran on run 024's databases only; the rebuild
  above stopped before it.
