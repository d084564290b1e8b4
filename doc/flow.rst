.. ============================================================================
.. flow.rst : make targets of the flow, checks, views and ECO
.. ============================================================================

===============================
Duisburg-PRS Flow and Commands
===============================

1. Test command
===============

``make ci`` is the test command, and ``.ci/run`` calls it on a clean
checkout. It runs two branches side by side. One runs the model's
self-checks, ``signoff run signoff/prs_top.toml --only
lock,design,bench,mutants,coverage`` and the changed revision's bench
(``make eco-bench``, through ``signoff/prs_top_eco.toml``). The other runs
the flow through global placement of ``prs_top``, which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply. It then runs the floorplan check and its failing
case, the four-state check on the synthesized netlist and its failing case,
and ``signoff run --early`` on the placed database.

2. Flow stages
==============

The flow stages are ``make synth floorplan place cts grt route repair
swap sinks finish``, each redone when the content of its inputs changes.
``repair`` repairs slew, setup and hold on the routed database with
extracted parasitics and ``flow/repair.sdc``, centres the clk window with a
delay buffer at the clk root, gives new global routes to the touched nets
only, and routes every signal wire again inside its guides.

``swap`` (from release 1.2, ``flow/swap.tcl``) reads the repaired database
with the repair stage's extraction and gives each driver that is still over
its slew limit the slowest faster flavour of the same cell (RVT, LVT, SLVT)
that brings it 5% under the limit, while the cell's hold slack stays at
least the repair hold margin (10 ps) and its setup slack not negative. The
flavours share outline and pins, so no cell moves and no wire changes. The
stage stops if a miss remains. In run 021 repair left one such miss, the
hold buffer ``u_line_store/g_line[0].u_sram/hold19006`` (HB4xp67, RVT) into
an SRAM data pin with 11.2 fF of load: 265.4 ps in RVT, 215.9 ps in LVT,
186.6 ps in SLVT, with 80.7 ps of hold slack left. ``make swap-test`` runs
the stage on a repaired database with a slew miss and a hold floor of
500 ps, and must see it stop without writing a database (run 021's
repaired database serves).

``sinks`` (``flow/clock_sinks.tcl``) mends two kinds of clock sink that
the tree builder can leave on the swapped database. A flip-flop clock pin
more than 60 um from its driver, such as a spare island's flip-flop at the
far end of a branch net, had up to 77.7 ps of slew at the typical corner
(limit 60) and gets a BUFx4f of the tree's type at the centre of the far
pins of its net. A gated leaf whose flip-flops all take the clock before
275 ps at SS (the window's low end of 270 ps plus 5 ps) gets a BUFx4f ahead
of them, in the fastest flavour that brings its earliest flip-flop to
275 ps. Hold is then repaired to the repair margin, the new cells alone
are legalised, and every signal wire is routed again inside its guides,
because a route of the touched nets alone stopped with DRT-1231 at a pin
of an untouched net. In run 024 it added one buffer of each kind.

``make signoff`` builds every stage to GDS, runs ``signoff run
signoff/prs_top.toml`` and then the own checks (``scan-shift``,
``four-state``, ``check-clock-tree``, ``check-port-hold``, ``check-cells``),
each of which must pass or stand in ``signoff/pending``. It then makes
``signoff-eco`` (the changed revision) and ``handoff`` (the views of both
revisions, each checked against the pin order). It took 3 h 51 min at 8
threads in run 016 and 4 h 21 min in run 019, and runs outside CI. Each own check has a ``-test``
target that must see it fail on a broken input.

``make clock-power`` estimates the clock network's power by tree level on a
placed or routed database (``scripts/clock_power.tcl``), with every data pin
held still. It judges changes to the tree before routing. The sign-off's
power check on the final database stays the measure.

3. Hand-off views
=================

``make views`` writes the hand-off views of a run's final database into
``build/views/RUN/``: GDS, LEF abstract, final netlist, SPEF, one
standalone SDC per mode, and Liberty models at SS and FF, each written in a
session with only its corner loaded and from an SDC without
``set_driving_cell``. ``make check-pin-order`` checks the database and the
LEF against ``flow/pin_order.txt`` (with ``check-pin-order-test`` as its
failing case). ``doc/integration.rst`` describes the views and the pins.
``make model-values`` prints the timing-model values of its section 1.4
from a run's models (``model-values-test`` is its failing case). ``make
handoff`` builds the views of both revisions and checks their pins. It is
not part of CI.

4. Functional change
====================

``make eco-patch``, ``eco-cases``, ``eco-bench`` and ``eco-synth`` apply
``eco/mean_threshold.patch`` to a copy under ``build/eco``, write the
changed revision's cases, run its bench and synthesize it.

``make eco-all-layer`` makes the change as releases 1.0 and 1.1 did
(``flow/eco.tcl`` and ``flow/eco_edits.tcl``): it copies the base
revision's routed database, adds the new cells, legalises them, repairs the
change's timing and routes the nets whose pins changed, then writes the GDS
and the reference netlist below. ``make signoff-eco`` runs it, then
``signoff run signoff/prs_top_eco.toml``, the own checks on the changed
database and the spare report, and ``make signoff`` builds the changed
revision this way.

The metal-only change, made from the base revision's spare pool alone
(specification, section 9), is not part of ``make signoff``: its detailed
route has not closed (runs 022 and 023), and it was last run at commit
75cc542. ``make place`` places the pool after global
placement (``flow/spares.tcl`` with the table ``flow/spare_pool.tcl``), and
``make check-floorplan`` holds it to that table. ``make eco`` copies the
base revision's routed database and runs ``flow/eco_spare.tcl``. Its edits
(``flow/eco_spare_edits.tcl``) find every register by name and take every
cell from a free spare by type and distance, with the new logic of
``eco/mean_delta.sv`` mapped by ``make eco-spare-delta`` onto the types of
the targeted reserve. Only the nets whose pins changed lose their wires
and get new global routes. Before the detailed route, every rewired
endpoint under 10 ps of hold (``PRS_ECO_PREROUTE_HOLD_MARGIN``) on the
base revision's extraction, with the new nets at their pins' load, takes
the nearest free spare delay cell if it has 80 ps of setup slack. The
script stops if any cell was added, removed, moved or resized, and ends
with the global route (``eco_global.odb``) and the list of nets to route
(``eco_route_nets.txt``).

The detailed route (``flow/eco_route.py``) routes those nets alone. The
router takes every net that has a guide through its passes and moves
neighbours of the nets it routes, whatever their wire type, and in run 022
a route of the whole design stopped on nets that the change had not
touched (DRT-1231 at an island's tie net, DRT-0206 at a clock port net).
So every other signal net is made special for the route: its wire object
is detached from it, and its segments, vias and patches stand in as
special wires, which the router keeps as fixed obstructions of that net;
its guides are set aside. The access points that the base's route left are
cleared first, since the router's writer crashed on them with nets held.
After the route the special wires go, each held net gets its own wire
object and guides back, and the script compares each wire, opcode by
opcode, with a record taken before the route. The router runs in passes
of 12 iterations (``ECO_ROUTE_PASSES``, 3, and ``ECO_ROUTE_END_ITER``); a
held net named in a violation after a pass, most often a held wire over a
spare's pin, is released: it loses its held shapes and old wire and is
routed again in the next pass, inside new guides (its pins' and old
wire's box widened by 6 um, on M1 to M7), since the base guides of an
island's tie net did not cover its pins. The released nets are listed
(``eco_released_N.txt``) and counted with the change's rewired nets;
``ECO_ROUTE_RELEASE`` names nets to release before the first pass. The script sets the router's thread count itself, since
``openroad -python`` does not pass ``-threads`` on to it. It stops on a
held net that changed, on a listed net without a wire and on a violation
left after the last pass. The fill stays in place. ``flow/eco_spare_check.tcl`` then checks the cells against the
base, extracts the routed change and times it; every endpoint on a
rewired net under 2 ps of hold (``PRS_ECO_HOLD_MARGIN``) starts a hold
round, in which ``flow/eco_spare.tcl`` with ``ECO_HOLD_PINS`` puts spare
delay cells ahead of them on the routed database, and the new nets are
routed the same way (at most four rounds). ``make eco-route-test`` sees
the route script stop on a list that names a missing net and on one that
names a net with wires. ``make eco-route`` is the edits and their global route followed by
``make eco-detail``, the rounds of detailed route and timing, which can
also run alone on the latest global route. ``make eco``
is ``make eco-route`` then ``make eco-finish`` (GDS and the
reference below); a change whose route has ended goes on with ``make
eco-finish signoff-eco-checks``. The result goes to GDS in
``build/flow/eco``. ``make spare-trial`` maps the change onto the pool of
the base's clock-tree database and times it at SS and FF before the base
is routed. ``make spare-report`` lists the spares used by type, the pool
left by region and the nets and layers that the change rewired. ``make
eco`` ends with ``make eco-reference``, which writes the changed RTL's
netlist with the layout's register names as the reference of the changed
revision's equivalence (``eco/reference_names.py``): the words of two
arrays of ``u_blend`` as the base synthesis merges them, and each new
register under the name of its spare (``make eco-all-layer`` writes it
with no spares). ``make eco-reference-test`` sees it
stop on a register that the netlist lacks.

``make eco-next-state`` proves the next states of ``u_blend/low_sum_s6``
(bits 3 to 13; bits 0 to 2 reach no output and are in neither netlist)
equal between that reference and the changed layout's netlist
(``scripts/next_state_proof.py``). It stands in for the sign-off's
equivalence, which leaves bits 6 to 13 undecided because the two syntheses
build this unchanged sum in different adder structures (the ``tool:`` row
of ``signoff/pending``). For each register it builds the D cone through
the scan mux with ``scan_en`` held at 0, enabled by the clock gates on the
register's clock path, stopping at flip-flops, macro outputs and ports.
Sources are paired by register name, and a source that one netlist lacks
fails the proof. Yosys gives each cell its Liberty function and builds a
miter, and ABC collapses it into BDDs. The proof passes only if the miter
is the constant 0. Any netlist line, cell, clock path or ABC output that
the script cannot read fails it. ``make eco-next-state-test`` swaps the
names of bits 6 and 7 in a copy of the layout netlist and sees the proof
fail with ``the next states differ``. The own checks of the changed
revision run it. ``make spare-trial`` also writes
its edited database, so that the logic checks of the change can run before
the base is routed.


5. Releases
===========

Each release is identified by its commit alone, because the repository
carries no tags. It is rebuilt from a clean clone, checked out at that
commit, with an empty build folder. The build folder must be empty because
the stages are redone by the content of their inputs, and a build left from
another commit can be taken for current. The releases are given in the
following table.

=======  =======  =====================  ================
Release  Commit   Built by               Power goal
=======  =======  =====================  ================
1.0      4f17c2d  run 016, 3 h 51 min    none
1.1      dd93b4e  run 019, 4 h 21 min    at most 50.0 mW
1.2      320e327  run 024 (section 5.1)  at most 50.0 mW
=======  =======  =====================  ================

A release is built and judged with these commands (release 1.1 shown):

.. code-block:: text

   git clone REPOSITORY prs-1.1
   git -C prs-1.1 checkout --detach dd93b4e
   cd prs-1.1
   make signoff NUM_CORES=8
   signoff run signoff/prs_top.toml --release --out build/signoff_release/base
   signoff run signoff/prs_top_eco.toml --release --out build/signoff_release/eco

Release 1.0 is checked out the same way at 4f17c2d, and release 1.2 at
320e327. ``make signoff`` must
end with status 0, and each release run with SIGNOFF PASS, except the
changed revision of release 1.2, whose release run fails ``equiv`` on the
``tool:`` row of ``signoff/pending`` while ``make eco-next-state``, one of
its own checks, passes. Release 1.0
keeps the limits of its own ``signoff/prs_top.limits.toml``, which has no
power goal. Against the limits of release 1.1 its sign-off fails the power
goal (53.957 and 54.037 mW) and the lock check, and every other check
stands as in run 016.

5.1 How release 1.2 was built
-----------------------------

Release 1.2 was not built by one ``make signoff`` from an empty folder. Run
024 built the base revision with ``make finish NUM_CORES=8`` on a clean
clone of b841aed with an empty build folder; the later commits, which
change no input of those stages, were pulled into the same folder. The
stage ``sinks`` then ran on the swapped database and ``make finish``
wrote the final database and GDS again. The remaining steps of ``make
signoff`` ran by hand in that folder at a93d3d4 to 90f265c (later
commits there change only the spare report, the reference netlist's
register names and the record), side by side to save time, each with the
command that ``make signoff`` gives it: the own checks
and the views of the base revision, ``make eco-all-layer``, the own checks
and views of the changed revision and ``make spare-report``. The sign-off
of each revision is ``signoff run --release``, which runs every check of
``signoff run`` and holds the release bars. Run 025 pulled commits 3fdbd66 and 320e327 into the same
folder, which add ``make eco-next-state`` and change no input of a stage,
ran that proof and ran ``signoff run --release`` on both revisions again
at 3fdbd66. Run 025 also ran ``make signoff NUM_CORES=8`` on a clean
clone of 320e327 with an empty build folder: its base revision equals run
024's (the same DEF and GDS but for the GDS's dates, SIGNOFF PASS with the
same figures, own checks passed). That run was stopped in the changed
revision's ECO, so one run of the commands above has not yet built the
changed revision of release 1.2.

6. Probes and reports
=====================

``make reset-probe`` runs two Verilator models of the RTL from different
random starts through a core reset in the middle of a stripe and fails if
a port or a stored mean differs (Duisburg-PRS Verification, section 9).
``make reset-probe-test`` is its failing case. ``python3
scripts/port_slack.py build/signoff/prs_top-base`` prints the worst port
slack of each interface from a sign-off run's timing facts (Duisburg-PRS
Integration Notes, section 5.2).

``make threshold-slack`` reads a sign-off run folder of the changed
revision (``SLACK_RUN``, by default ``build/signoff/prs_top-eco``), with
its final database, its SS extraction and ``constraints/func.sdc``. It
prints the worst setup slack at SS into each ``u_blend/target`` flip-flop,
from each ``u_blend/mean_shift`` flip-flop and into ``u_regs/rd_value``,
with the clock arrival at the launching and the capturing flip-flop. It
fails on a missing run folder, database or SPEF and on a report that it
cannot read. ``make threshold-slack-test`` shows it refusing a run folder
without ``parasitics/SS.spef``. None of these targets is part of CI.
