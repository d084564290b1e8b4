.. ============================================================================
.. floorplan_notes.rst : floorplan, grid, scan and constraints of prs_top
.. ============================================================================

==============================
Duisburg-PRS Floorplan Notes
==============================

1. Floorplan
============

The 21 macros stand in two tiers of 84.24 um, flush with the north and
south core edges, with a horizontal waist of logic between them. The two
line SRAMs of a stack stand 0.240 um (five M4 tracks, ``PRS_STACK_GAP``)
apart, because the router could not reach the lowest pin of the upper
macro past the obstruction of the lower one when they abutted (eight M4
spacing markers in run 006). The gap adds to each tier and is taken from
the waist. Every fakeram has
all its pins on one vertical M4 edge, with address, control and clock at the
top of that edge in R0. The west macro of a pair faces east and the east one
faces west. The north tier is flipped (R180 and MX), so the address end of
every pin face lies at the waist. The macros are found by master name and by
instance name (``g_line``, ``psum``, ``quarter_rows``, ``coef``) in
``flow/floorplan.tcl``.

The tiers hold the following columns, from west to east.

=====  ==========================================  ==========================================
Tier   West group                                  East group
=====  ==========================================  ==========================================
North  quarter-row pair, partial-sum SRAM facing   line pair 0 to 3, line pair 4 to 7
       east over its own channel
South  coefficient pair, logic bay                 line pair 8 to 11, line pair 12 to 15
=====  ==========================================  ==========================================

A line pair is two stacks of two ``fakeram_256x64`` facing each other. Line
SRAM *i* of each pair is placed in the west stack for the two lower indices
and in the east stack for the two upper ones. The partial-sum SRAM sits at the
waist end of its column, so the area above it and its channel hold the
AXI4-Lite engine and the registers under their pins.

1.1 Width
---------

A pin face gets a halo of 1.08 um and a channel keeps 14.04 um of row between
its halos, so that its rows get taps and room for hold buffers. Backs carry no
halo. The tier width follows from these values, as shown in the following
table.

============================  ===========================================  ==========
Item                          Derivation                                   Width (um)
============================  ===========================================  ==========
Macro column                  fakeram width                                16.72
Pair                          2 x 16.72 + 2 x 1.08 + 14.04                 49.64
Partial-sum unit or bay       16.72 + 1.08 + 14.04                         31.84
Tier                          3 x 49.64 + 31.84                            180.76
Core width                    rounded up to 3,348 sites of 0.054 um        180.792
============================  ===========================================  ==========

1.2 Height
----------

Utilization is the standard-cell area, scan flip-flops, taps and end caps
included, over the core area less the macro area (17,556 um2). The core
height is (cell area / 0.52 + 17,556) / 180.792, rounded up to rows of
0.27 um, and the waist is that height less two tiers. The outline is derived
in ``flow/outline.tcl`` from ``PRS_CELL_AREA`` in ``flow/config.mk``, which is
fixed at RTL freeze. The aspect ratio must stay at or below 1.3, which caps
the cell area at about 12,900 um2 for this width.

The outline is set from the frozen netlist at floorplan, as shown in the
following table (run 006).

===============================================  ==============
Figure                                           Value
===============================================  ==============
Standard cells after synthesis                   91,672
Flip-flops                                       11,284
Clock gates from synthesis (ICGx1)               305
SLVT share of cells at floorplan                 30.6%
Cell area at floorplan, scan and taps included   12,108 um2
Core (width x height)                            180.792 x 225.99 um
Die (width x height)                             182.952 x 228.15 um
Aspect ratio                                     1.25
Waist                                            57.99 um
Utilization at floorplan                         52.0%
===============================================  ==============

1.3 Pins
--------

The pins of run 009 were placed by the pin placer inside the regions of
the following table. Their places are now kept in ``flow/pin_order.txt``,
and the floorplan places every pin from that file, so that the order handed
to integration stays fixed (Duisburg-PRS Integration Notes, section 2).

========================================  ======  ============================================
Ports                                     Edge    Region
========================================  ======  ============================================
``s_axis_*``, ``rst_n``                   West    waist, 1 um inside each tier
``m_axis_*``                              East    waist, 1 um inside each tier
``s_axil_*``, ``irq``                     North   30 um centred on the partial-sum channel
``clk``, ``s_axil_aclk``                  North   centre of that channel, 0.192 um apart (M5)
``scan_en``, ``scan_in*``, ``scan_out*``  South   under the logic bay
========================================  ======  ============================================

The partial-sum channel is the channel mouth nearest the middle of the north
edge, 16 um west of it, because the tier order is fixed by the data flow.
Horizontal pins are on M4 and vertical pins on M5.

1.4 Blockages
-------------

The first 5 um of every channel at its mouth carries a soft placement
blockage, so that the global placer leaves it to the SRAM buses and to repair
buffers. An area of 100 um2 where the west and east line pairs meet the waist,
beside the variance test, is held below 60% density for the functional ECO.

2. Power grid
=============

The grid in ``flow/pdn.tcl`` is laid out as shown in the following table.
Width is that of one strap, pitch that of a VDD and VSS pair. Signal routing
uses M2 to M7, and a track counts as taken where a signal wire on it would
come closer to a strap than the wide-wire spacing of 0.072 um.

=====  ==========  ==========  ==========  ============  =======================
Layer  Width (um)  Pitch (um)  Direction   Tracks taken  Use
=====  ==========  ==========  ==========  ============  =======================
M1     0.018       0.54        rows        .             rails
M2     0.018       0.54        rows        .             rails
M5     0.12        5.4         vertical    10 of 112     straps, over the macros
M6     0.288       10.8        horizontal  13 of 169     straps, over the macros
M7     0.544       21.6        vertical    25 of 338     mesh
M8     1.8         6.0         horizontal  .             mesh
M9     1.8         6.0         vertical    .             mesh, block pins
=====  ==========  ==========  ==========  ============  =======================

The grid takes 8.9% of the M5 tracks, 7.7% of M6 and 7.4% of M7. M8 and M9
carry no signals and are filled close to the deck's limits for those layers
(a wire at most 2 um wide, and 1 um of space beside a wire of 1 um or more).
The M6 to M7 vias use a cut pitch of 0.34 x 0.08 um and the M8 to M9 vias
0.114 um, because the default via arrays break the spacing rules of the DRC
deck.

2.1 Macros
----------

The fakeram supply pins are horizontal M4 bars, 0.096 um wide, VDD and VSS
alternating at 0.384 um. Every core M5 strap that crosses a macro drops a
via onto each bar it crosses, so each macro is reached by three M5 straps per
rail over its 16.72 um width, on every pair of its bars. The M6 straps pass
over the macros at their own pitch, three or four pairs on a 42 um macro
and seven or eight on an 84 um one.

2.2 Bumps
---------

The grid is fed by the bumps of the Duisburg-PRS Portrait Retouch Smoother
specification, section 9. ``scripts/power_sources.tcl`` writes their feed
points into the ``[power]`` sources of the sign-off configuration. The bumps
of each rail stand on a 50 um square grid, with the VDD and VSS columns
staggered by 25 um and the array centred on the core (VDD columns at
x = 3.976 + 50k um, rows at y = 14.075 + 50j um). The solver has its nodes
at the M8 to M9 vias, so a bump feeds its rail at each crossing of that
rail's M9 and M8 straps under its 16 um pad. That gives 130 points for VDD
and 126 for VSS, from two to nine per bump, the fewest at the west and east
columns, whose pads stand partly outside the core. The sources must be
generated again whenever the grid changes.

2.3 Static drop
---------------

The specification's 3% limit is shared out as about 1% from the bump
through M9 and M8, 1% through M7 to M5 and the via stacks, and 1% in the
rails and the macro bars. ``scripts/drop_layers.tcl`` splits the drop at the worst load by layer, from
the solver's own voltages near that load. Run 006 lost almost all of its
drop in the 1.6 um M8 and M9 straps at a 25 um pitch, which spread each
bump's current over 25 um of strap, and even at the lower power of the SRAM
clock gates that grid stays above the limit. The split is given in the
following table, for run 006, for its grid at the expected power and for
the present grid.

================================  =========  =========  =========  =========  =========  =========
Part of the drop (mV)             Run 006    Run 006    Old grid   Old grid   Grid       Grid
                                  VDD        VSS        VDD        VSS        VDD        VSS
================================  =========  =========  =========  =========  =========  =========
Bump, M9 and M8                   65.15      48.54      26.01      24.21      1.04       1.08
M7 to M5 and via stacks           4.07       7.34       7.13       6.61       7.87       9.06
Rails (M1, M2), macro bars (M4)   0.00       0.03       0.00       0.03       0.04       0.03
Total                             69.22      55.92      33.14      30.85      8.95       10.16
Share of 0.7 V                    9.89%      7.99%      4.73%      4.41%      1.28%      1.45%
================================  =========  =========  =========  =========  =========  =========

The run 006 figures are those of its sign-off check, at 115.4 mW. The
other figures are estimates at 58.7 mW, made with OpenROAD's solver on the
run 006 placement and the sign-off's layer resistances (0.401 ohm per
square on M7 to M9). The old grid is fed at the run 006 points and the
present grid as section 2.2 describes. The estimates take the run 006
instance powers, with the macro clock power scaled to the enable rate of
each macro (one cycle in 16 for a line SRAM and one in 4 for the others),
and the specification's macro figures added. The sign-off check of the next
full run is the measure.

The worst load of both rails is a clock buffer of the register tree, and
most of the remaining drop lies in the M2 to M5 via stacks under it (about
5 mV). This takes the middle part past its 1% share, to 1.1% on VDD and
1.3% on VSS, which the total leaves room for. The solver joins all supply
bars of a macro at the macro's pin, so the bars themselves show no drop.

2.4 Drop in the flow's report
-----------------------------

The final report of the flow also prints a static drop. The ORFS script
``final_report.tcl`` runs ``analyze_power_grid`` on each rail after the
extraction, at the supply of ``PWR_NETS_VOLTAGES``, once
``flow/layer_rc.tcl`` (``PRE_FINAL_REPORT_TCL``) has given M8 and M9 a
resistance. For the base revision of run 019 its log (``6_report.log``)
gives 7.21% on VDD and 8.25% on VSS, and the sign-off gives 1.29% and
1.34%. The two figures are made from the inputs in the following table.

===========  =============================================  ============================================
Input        Flow's final report                            Sign-off ``ir`` check
===========  =============================================  ============================================
Power        162 mW, Liberty views of cells and macros      46.88 mW, with the specification's SRAM
                                                            figures (21.7 mW) added
Activity     OpenSTA's default, 0.1 transitions per clock   the workload run (``test=workload``) on
             cycle at each input, propagated                the final netlist
Corner       slow, SS Liberty at 0.63 V                     typical, TT Liberty at 0.7 V
Feed points  the 30 M9 straps of each rail over their       130 VDD and 126 VSS points under the bumps
             full length, which are the block pins          (section 2.2)
M8, M9       0.336 and 0.356 ohm per square                 0.401 ohm per square
===========  =============================================  ============================================

The flow's figure does not bear on the 3% limit. The limit holds at the
workload's activity, and the flow cannot have that activity when it writes
its report, because the workload is simulated afterwards on the netlist
that the report writes. At the slow corner the default toggle rates give
162 mW and the workload's activity 24.0 mW (next table), so the figure is
neither a bound nor an estimate of the drop that is judged. The sign-off's
feed points are not given to the flow either, because they would replace
the block pins in the database before ``6_final.odb`` is written, and so in
the delivered database and its abstract. The flow's drop figure is therefore left as it is, and its
``PSM-0040`` lines (every shape of each rail connected) are the only part
of it that is used.

The flow's figures were repeated on the base revision's ``6_final.odb`` of
run 019, with its ``6_final.sdc`` and ``6_final.spef``, in an OpenROAD
session that read the flow's slow and fast Liberty, sourced
``setRC.tcl`` and ``flow/layer_rc.tcl`` and ran ``analyze_power_grid
-net VDD`` and ``-net VSS``. The results are given in the following table.
The session's script was not committed.

===========================================================  ========  ========  ========
Inputs in the session (slow corner, 0.63 V)                  Power     VDD       VSS
===========================================================  ========  ========  ========
As in the flow                                               162 mW    7.21%     8.25%
Workload activity of run 019's base sign-off run             24.0 mW   1.19%     1.26%
Workload activity and the sign-off's feed points             24.0 mW   1.25%     1.31%
===========================================================  ========  ========  ========

The activity thus accounts for almost all of the difference. The session
reported M8 and M9 at 0.336 and 0.356 ohm per square in the database once
``flow/layer_rc.tcl`` had run. The workload's power at the slow corner has
no SRAM figures of the specification added, so it lies below the
sign-off's 46.88 mW.

3. Scan
=======

Every flip-flop is swapped for an SDFH of the same drive and threshold after
floorplan, keeping its name, and each clock gate takes ``scan_en`` on its test
enable. The clock gates are split into local groups right after global
placement (section 5), and the chains are then stitched one set per clock,
with the flip-flops of one split gate kept together, as shown in the
following table.

=======  ===============  ==================================================
Chains   Clock            Order
=======  ===============  ==================================================
0 to 6   ``clk``          vertical stripes of gate groups, about equal count
7        ``s_axil_aclk``  one stripe over the whole register domain
=======  ===============  ==================================================

Each chain runs north through the west half of its stripe and back south
through the east half, so it starts and ends near the scan pins. Most hops
therefore share a leaf of the tree and need no hold buffer (1,709 hold
buffers in run 008 against 7,316 in run 006). Each scan input passes a
BUFx2 port buffer and an HB4xp67 delay cell before the first flip-flop, and
each scan output leaves through a BUFx2 port buffer. ASAP7 scan
flip-flops have only QN and the SI of each stage takes the QN of the one
before, so the data inverts at every stage of a chain.

4. Constraints
==============

The sign-off constraints are ``constraints/func.sdc`` and
``constraints/shift.sdc``, which share the port budgets, drivers and derates
of ``constraints/ports.sdc``. Times are in ps and loads in fF. Every port has
a BUFx4 driver or a 4 fF load. The port delays are given in the following
table.

====================================  ================  ==========  ==========
Ports                                 Clock             Input max   Output max
====================================  ================  ==========  ==========
``s_axis_*``, ``rst_n``               ``clk``           400         .
``m_axis_*``                          ``clk``           .           355
``s_axil_*``, ``s_axil_aresetn``      ``s_axil_aclk``   890         .
``s_axil_*`` outputs, ``irq``         ``s_axil_aclk``   .           890
``scan_en``, ``scan_in[0..6]``        ``clk``           400         .
``scan_out[0..6]``                    ``clk``           .           355
``scan_in[7]``                        ``s_axil_aclk``   400         .
``scan_out[7]``                       ``s_axil_aclk``   .           355
====================================  ================  ==========  ==========

Every minimum delay is 0. All delays count from the mean clock arrival at the
registers (``at_mean_arrival``). In the functional mode ``scan_en`` is held
low by case analysis. The flow's own constraints (``flow/prs_top.sdc``) leave
``scan_en`` free so that the shift paths get hold repair, drop the setup
paths from ``scan_en``, which is static in functional operation and shifts
at 10 ns, and add 100 ps of setup uncertainty until the clock tree is
built. The repair stage on the routed database reads ``flow/repair.sdc``,
which moves every minimum port delay by 40 ps, so that port hold holds
against a neighbour at either end of the 270 to 350 ps window (review S4,
checked by ``scripts/check_port_hold.tcl``).

5. Clock tree
=============

Synthesis gives one ICG to each enable, 305 in all, and some of them gate
over 250 flip-flops spread across the waist. The stock tree builder treats
gates as macro sinks and builds a second tree below each one, which gave a
mean insertion delay of 482 ps and a spread of 113 ps at the slow corner.
The tree is therefore built in the following steps (``flow/clock_gates.tcl``
after global placement, then ``flow/cts_pre.tcl``, ``flow/clock_branches.tcl``
and ``flow/cts.tcl``).

1. Each clock gate is cloned until every copy drives at most 12 flip-flops
   whose box measures at most 20 um in width plus height. The copies are
   ICGx2 RVT and drive their flip-flops directly. The gate of each SRAM
   wrapper becomes an ICGx5 SLVT, for the 25 fF macro clock pin, and
   stands outside the macro beside that pin.
2. Trees are built on the two root nets only, with SLVT BUFx16f, BUFx12 and
   BUFx6f and clock wires estimated on M5. The gates are sinks of the tree.
3. The builder stops its H-tree at regions of 15 clusters and drives the
   last level as one star of up to 17 leaf buffers, whose far leaves saw
   110 ps of wire. Every tree net with more than 8 buffer loads is split
   into local groups of at most 8 behind a branch buffer each.
4. The builder sizes every buffer for the tree's longest wire, so every
   leaf came out a BUFx16f for about a dozen clock pins (run 017: 7.11 mW
   of 9.50 mW in the tree's buffers). Split gates, leaves and branch
   buffers start at the smallest cell of their lists and are moved one size
   up, in rounds on a fresh parasitic estimate, while their output slew at
   SS exceeds 40 ps. Buffers run from BUFx4f to BUFx16f SLVT, gates from
   ICGx2 RVT to ICGx2, ICGx3 and ICGx4 SLVT. A gate of few flip-flops stays
   RVT and about 10 ps slower, nearer the gates of full groups.
5. Each SRAM gate is moved from its leaf net to the input net of its leaf
   buffer. The fakeram view has 50 ps of hold time on every input, and
   with the gate on the leaf the macro pin arrived one gate delay after
   the flip-flops that launch its inputs (run 007: 10,971 hold buffers).
   Where a macro pin then leads the mean arrival of clk by more than 30 ps
   at SS, its gate gets a delay buffer at its clock input.
6. Each clock pin gets a BUFx12 SLVT beside it, which takes the root wire
   off the outside driver. BUFx2 delay buffers are then added between the
   pin and that buffer until the mean arrival at the slow corner reaches
   310 ps for ``clk`` and the mean of ``clk`` for ``s_axil_aclk``.
7. The constraints are read again on the built tree, and setup and hold are
   repaired at both corners, with the kit's hold buffers allowed.

Gated flip-flops sit one gate deeper than free ones, which accounts for
most of the remaining spread. The target of 310 ps is the middle of the
arrival window of 270 to 350 ps.
