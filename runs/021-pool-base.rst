.. ============================================================================
.. 021-pool-base.rst : run 021, the base revision with its spare pool
.. ============================================================================

=====================================
021 Base revision with the spare pool
=====================================

Run 021 is ``make signoff NUM_CORES=8`` on a fresh clone of commit 2845c66
with an empty build folder, started at 11:45:00 as the build of release
1.2. It builds the base revision with the pool of run 020 and would then
sign it off, make the changed revision as a metal-only ECO and sign that
off. It had not ended when this record was written (see "State" below), so
release 1.2 is not built. Beside it, the logic checks were run on its
placed database, ``make spare-trial`` on its clock-tree database, and
``make eco`` on its routed database before repair.

Machine
=======

The run had a machine of 15 cores at 2.0 GHz and 47 GB, which it shared
with ``.ci/run`` (39 min, passed) and the logic checks named below during
placement and the tree, ``make spare-trial`` during global routing, and
the ECO test below during repair. Each stage took 1.5 to 2.6 times its time in run 019, and
detailed routing 2.4 times with the router alone on the machine:

.. list-table:: Stages of run 021, with run 019's times (from the stage logs' times).
   :header-rows: 1

   * - stage
     - ended
     - time
     - run 019
   * - synthesis
     - 11:48:33
     - 3 min 33 s
     - 1 min 45 s
   * - floorplan and its timing checks
     - 11:55:14
     - 6 min 41 s
     - 4 min 30 s
   * - placement and its timing checks
     - 12:21:39
     - 26 min 25 s
     - 15 min
   * - clock tree
     - 12:47:02
     - 25 min 23 s
     - 11 min 34 s
   * - global route
     - 13:03:48
     - 16 min 46 s
     - 6 min 24 s
   * - detailed route
     - 14:54:54
     - 1 h 51 min 6 s, 31.9 GB peak
     - 46 min 32 s, 31.7 GB peak

Pool and placement
==================

The placement log gives the same pool as run 020, island for island:

.. code-block:: text

   spares: 9 threshold islands near 94.7 108.0 um
   spares: 1 target islands near 81.2 41.1 um
   spares: 1 mean islands near 169.6 98.8 um
   spares: 2 context islands near 82.0 107.4 um
   spares: 1 register islands near 83.3 212.0 um
   spares: 1 register islands near 82.4 134.1 um
   spares: 1 register islands near 79.9 176.2 um
   spares: 30 general islands on a 29 um grid
   spares: 46 islands, 1337 spare cells

``signoff run signoff/prs_top.toml --only structure,equiv,crossings`` on a
copy of the global-placement database (``-D run`` set to a folder that
holds it as ``6_final.odb``, beside the run's synthesized netlist) passed
all three checks: structure 7 of 7 items (the 4 listed constant outputs
and 4 listed unread inputs, as in release 1.1), equivalence 6 of 6 with
``scan_en`` at 0, and crossings 4 of 4. No exception names a spare. These
are the logic checks alone, on a database before the tree; the final
database's sign-off has not run.

``make spare-trial RUN=trial``, on a copy of the run's clock-tree database,
gave the figures of run 020's third trial to 0.1 ps: +16.7 ps into
``u_blend/target[1]``, -9.9 ps into ``u_regs/rd_value[8]`` (the base's
``rd_value[5]`` +15.4 ps), on placement estimates at SS. The change took
246 spares (32 SDFHx1).

Routing
=======

Global routing had no overflow on any layer, with 741,390 um of wire
(96,874 nets). Detailed routing ended with no violation after eight
iterations (19,684, 2,274, 1,286, 28, 3, 2, 2, 0), with 588,039 um of wire
and 926,255 vias. The repair stage began from these figures, as the pool's
base did in run 020:

.. code-block:: text

   repair: before
   worst slack max 7.5
   worst slack min -28.3
   tns max 0.0
   repair: mean arrival of clk 310.0 ps, target 307.0 ps
   repair: last clk delay buffer BUFx2_ASAP7_75t_SL, mean arrival 306.1 ps
   repair: 1 delay buffers added to the clk root
   repair: 335 cells added, 15 resized

``signoff run signoff/prs_top.toml --only power,ir`` on a copy of the
routed database before repair gave 47.24 mW with the workload's activity,
against 46.884 mW for release 1.1's base at sign-off. The 0.36 mW between
them is the pool with its 113 flip-flops on the tree, and the routing of
this run, less the 335 cells that repair had yet to add; it is no sign-off
figure. The ir check could not run on that database: 1,616 cells that the
tree step adds (the clock port buffer, root delay and gate delay buffers
among them) have no supply net in the clock-tree and routed databases, as
a query of both showed, and join the supplies by the repair stage's
``global_connect`` (``flow/repair.tcl``). The check stopped on them.

Repair and final database
=========================

The repair stage's reroute ended with no violation, and the stage and the
flow's final report (``6_finish.rpt``, SS) read:

.. code-block:: text

   repair: after
   worst slack max 0.6
   worst slack min 8.2
   tns max 0.0
   max slew
   u_line_store/g_line[0].u_sram/hold19006/Y  200.00  265.44  -65.44 (VIOLATED)

The worst setup path runs from ``u_regs/rd_addr_core[5]`` to
``u_regs/rd_value[5]`` with +0.64 ps, where release 1.1's base had +17.6 ps
on another path (and this path +22.6 ps in its changed revision). It holds
a repair buffer on a long wire (``u_regs/wire18748``, BUFx2, 66 ps with
102 ps of slew) between the inverter of the address bit and its NOR2 decode;
the register island at the address registers stands near that logic. The
cause of the other 17 ps was not traced. One hold buffer at an SRAM input
of the line store misses the 200 ps slew limit by 65 ps. Both are the
flow's own figures. The sign-off of this database started at 16:56; when
this record was written it had passed placement (4 of 4), size, structure
(7 of 7), design (14 of 14), grid (7 of 7), equivalence (6 of 6, with the
pool and no exception), the bench (16 of 16), coverage, macros (11 of 11)
and crossings (4 of 4), then parasitics (3 of 3), slack (36 of 36, setup
and hold not negative in every mode at every corner), corners (11 of 11),
LVS (7 of 7), gate-level
simulation (24 of 24), mutants (2 of 2, with the known equivalent survivor),
exceptions, clocks (16 of 16), constrained (19 of 19) and SDC (21 of 21) by
17:24. Its electrical, power, IR, DRC, goals and record checks had not
reported. Its slack figures were not read before this record was written. Its lock check was not applicable, because the
clone had no locked limits beside it; a release run needs them there. If it confirms them, the
base needs a repair round on its routed database (slew at that buffer, and
setup margin at the read path) before it can be signed off.

Metal-only change on the routed database
========================================

``make eco ECO_BASE=...`` was run on a copy of the run's routed database
before repair (``5_2_route.odb`` given as ``6_final.odb``), while the run's
repair stage went on. It is a test of the script on a routed database, not
the changed revision: the base had not yet had its repair. The edits passed
their own check:

.. code-block:: text

   eco: 9 spare buffers on long nets
   eco: 246 spares taken, 214 new nets
   eco: edited: every cell as in the base
   eco: round 1, 420 nets with changed pins routed again

The router then read guides for every net (852,269 guides) and took all of
them through track assignment, keeping the existing wires, as it does
after ``global_route -end_incremental``. Its memory rose to 23.7 GB in its
first iteration beside the repair stage's router at 25 GB, and the kernel
stopped it for lack of memory (its OOM score had been raised so that it,
not the run, would stop first). Routing of the change, its timing, hold
rounds and GDS were therefore not reached.

Two ways of routing the touched nets were compared on the flow's small
example design (``gcd``) on the same platform, by swapping the inputs of two
gates on its final database. With every net's guides kept, the router
converged to no violation in 40 s, and 8 of 441 nets ended with wires that
differ from the base (the 2 touched, 6 more beside them). With the guides of
every untouched net cleared, it left 18 violations after 20 iterations and
rerouted 139 nets, since nets without guides are routed afresh. The script
keeps every guide. On this design that makes the change's routing one pass
of the router over the whole block, about 30 GB and, on this machine, about
as long as the base's detailed route.

Equivalence of the changed revision before routing
==================================================

``make spare-trial`` now also writes the edited database, unrouted
(``spare_trial.odb``). ``signoff run signoff/prs_top_eco.toml --only
structure,equiv,crossings`` on it (``-D run`` set to a folder that holds it
as ``6_final.odb``, with the changed RTL's netlist from ``make eco-synth``)
passed structure (7 of 7) and crossings (4 of 4) and failed equivalence:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 220 s
           fail registers: 127 of 11266 registers' next states differ from
           the synthesised netlist: u_blend.sum2_column[0][0], ...
           note: 61 registers of the synthesised netlist have no partner:
           u_blend.mean_s10[0], ...
           note: 79 registers of the final netlist have no partner:
           spare_context0_SDFHx1_1, ...

Two causes of names were found in the netlists:

* Synthesis of the base RTL merges the write ports of ``sum1_column`` and
  ``sum2_column`` in ``u_blend`` into one wide word, whose registers it
  names ``sum1_column[0][0]`` to ``[0][54]`` and ``sum2_column[0][0]`` to
  ``[0][94]``. Synthesis of the changed RTL, with the same script, keeps
  five words (``sum1_column[0][0]`` to ``[4][10]``). The patch does not
  touch these arrays. The names of one differ from the other from word 1
  on, and every register behind them loses its partner.
* 22 of the 32 spare flip-flops that stand for the new registers were not
  paired with them (``mean_s10``, ``mean_shift`` and the three
  ``*_mean_shift`` fields); the 10 of ``mean_s9`` were.

``eco/reference_names.py`` renames the changed RTL's netlist to the
layout's names: the memory words as the base names them, and, after
flattening with Yosys, each new register as the spare that the ECO script
gave it (``eco_registers.txt``). Only names change. With that netlist as
reference, every register was paired and equivalence still failed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 187 s
           fail registers: 6 of 11325 registers' next states differ from
           the synthesised netlist: spare_context0_SDFHx1_4,
           spare_general17_SDFHx1_1, spare_register1_SDFHx1_1,
           u_regs.rd_value[10], u_regs.rd_value[8] and 1 more

It also left 67 points undecided (bits of ``u_blend.sum1_s8``,
``sum2_column`` and ``sum2_s8``, and ``u_mask_refiner.a_mean_13[18]``;
65 with the reference that the script writes, whose register names are
written without escapes), and an undecided point fails. The three spares are ``prog_mean_shift[2:0]``.
Reading the RTL against the edits (``flow/eco_spare_edits.tcl``) gives a
fault for each group of the six:

* The MEAN_SHIFT write copies the next-state gates of
  ``prog_gain_shift[0]``, which loads when ``wr_strb_core[0]`` is set, while
  the patched RTL loads ``prog_mean_shift`` when ``wr_strb_core[1]`` is set.
  The copy keeps strobe 0.
* The read-back ORs the field into the D input of ``rd_value[10:8]``, but
  ``rd_value`` loads only with ``rd_do`` and clears in reset. The OR acts in
  every cycle in which the SHIFTS address is selected, holding or in reset
  as well.

The undecided points are not caused by flattening: with the memory names
alone and the hierarchy kept, 63 points were undecided as well. They are
bits of the column sums and squares of ``u_blend`` (``sum1_s8``, 10;
``sum2_s8``, 11; the high bits of each ``sum2_column`` word, 43; 65 in all
with the script's reference) and one bit of ``u_mask_refiner.a_mean_13``.
``u_blend`` is synthesized anew from the changed RTL, so its adders and
squarers need not have the base's structure, and the check's solver runs
with a limit of 100 conflicts (``&fraig -x -C 100; &sat -a -z -C 100`` in
its ``abc.log.cmd``). A run with ``patience = 16`` in a scratch copy of the
configuration gave the same 65 points. The bit of ``u_mask_refiner``, a
unit that the change does not touch, was not traced. These are
faults of the metal-only change, found before it was routed, and they
stand in ``doc/design_review.rst`` as rows M11 to M13. The bench of the
changed revision (``make eco-bench``) runs the RTL and not these edits, so
it could not see them.

Both faults were then fixed in ``flow/eco_spare_edits.tcl``:

* The write's copy takes ``wr_strb_core[1]`` for ``wr_strb_core[0]`` (a key
  of the copied cone beside the data bit), which copies the strobe's gates
  too.
* The read-back takes its load condition from the base. ``rd_do`` and the
  reset are the nets, buffers passed, that the next-state gates of
  ``rd_ack``, ``rd_value[4]`` and ``rd_value[8]`` share within three
  levels; the reset is the B input of ``rd_value[8]``'s final AOI21, and
  the script stops unless exactly one other net is left. An inverter and a
  NOR2 make ``rd_do & !reset`` once, and each AO21 takes the gated field on
  A1, that condition on A2 and the base's next value on B.

``make spare-trial`` then took 264 spares (232 new nets) and found the
read-back net ``u_regs/_04481_`` and the reset ``reset_blend``. On its
edited database, with the reference that ``make eco-reference`` writes
(``eco/reference_names.py``, now part of ``make eco``, and
``signoff/prs_top_eco.toml`` reads it):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 130 s

No point was left undecided. ``--only rtl`` on the same database, against
the changed RTL itself, passed too (7 of 7 items in 919 s; 91 of 36,354
compare points, in the column sums of ``u_blend`` among others, rest on
20,000 random cycles, as that check allows). Why the 62 to 67 points of the earlier runs
were undecided beside the six faulty registers was not traced. The same
trial gives +16.7 ps into ``u_blend/target`` as before and -3.8 ps into
``u_regs/rd_value[8]`` (from -9.9 ps), on placement estimates at SS,
since the base's next value now enters the AO21 on B. ``make
eco-reference-test`` sees the script stop on a register map with a
register that the netlist lacks.

State
=====

At the time of this record the run had ended repair, fill, report and
GDS (16:56) and was in the base revision's sign-off. The stages still to
come are that sign-off, the base's own checks, the metal-only change (another pass of the router), its
sign-off and own checks, and the views. At the times of this machine they
take about as long again as the run so far, so the run cannot end within
one working session here. Its build folder keeps every stage that it
ended, and the stages are redone only when their inputs' content changes.

Not run
=======

The equivalence of the routed change. The base revision's sign-off with the pool, its own checks, the routed
metal-only change and its sign-off, ``make spare-report`` and
``make threshold-slack`` on the changed revision, and ``signoff run
--release``. The figures of release 1.2 in the README stay open until they
have run.
