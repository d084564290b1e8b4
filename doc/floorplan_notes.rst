.. ============================================================================
.. floorplan_notes.rst : floorplan, grid, scan and constraints of prs_top
.. ============================================================================

==============================
Duisburg-PRS Floorplan Notes
==============================

1. Floorplan
============

The 21 macros stand in two tiers of 84 um, flush with the north and south
core edges, with a horizontal waist of logic between them. Every fakeram has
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

The pins are placed in the floorplan by region, as shown in the following
table.

=====================================  ======  ============================================
Ports                                  Edge    Region
=====================================  ======  ============================================
``s_axis_*``, ``rst_n``                West    waist, 1 um inside each tier
``m_axis_*``                           East    waist, 1 um inside each tier
``s_axil_*``, ``irq``                  North   30 um centred on the partial-sum channel
``clk``, ``s_axil_aclk``               North   centre of that channel, 0.192 um apart (M5)
``scan_en``, ``scan_in*``, ``scan_out*``  South   under the logic bay
=====================================  ======  ============================================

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
Signal routing uses M2 to M7.

=====  ==========  ==========  ==========  ====================================
Layer  Width (um)  Pitch (um)  Direction   Use
=====  ==========  ==========  ==========  ====================================
M1     0.018       0.54        rows        rails
M2     0.018       0.54        rows        rails
M5     0.12        5.4         vertical    straps, over the macros too
M6     0.288       5.4         horizontal  straps
M7     0.544       10.8        vertical    mesh
M8     1.6         25.0        horizontal  mesh
M9     1.6         25.0        vertical    mesh, block pins
=====  ==========  ==========  ==========  ====================================

The fakeram supply pins are horizontal M4 bars, which the M5 straps reach by
a via at every crossing. The M6 to M7 vias use a cut pitch of 0.34 x 0.08 um
and the M8 to M9 vias 0.114 um, because the default via arrays break the
spacing rules of the DRC deck. M8 and M9 get a resistance of 8.4 and
8.9 mohm per square for the flow's own drop analysis.

3. Scan
=======

Every flip-flop is swapped for an SDFH of the same drive and threshold after
floorplan, keeping its name, and each clock gate takes ``scan_en`` on its test
enable. The chains are stitched by location after global placement, one set
per clock, as shown in the following table.

=======  ===============  ==============================================
Chains   Clock            Order
=======  ===============  ==============================================
0 to 6   ``clk``          vertical stripes of equal count, west to east
7        ``s_axil_aclk``  one stripe over the whole register domain
=======  ===============  ==============================================

Each chain runs north through the west half of its stripe and back south
through the east half, so it starts and ends near the scan pins. ASAP7 scan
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
``scan_en`` free so that the shift paths get hold repair, and add 100 ps of
setup uncertainty until the clock tree is built.

5. Clock tree
=============

Synthesis gives one ICG to each enable, 305 in all, and some of them gate
over 250 flip-flops spread across the waist. The stock tree builder treats
gates as macro sinks and builds a second tree below each one, which gave a
mean insertion delay of 482 ps and a spread of 113 ps at the slow corner.
The tree is therefore built in the following steps (``flow/cts_pre.tcl``,
``flow/clock_gates.tcl``, ``flow/clock_branches.tcl`` and ``flow/cts.tcl``).

1. Each clock gate is cloned until every copy drives at most 12 flip-flops
   whose box measures at most 20 um in width plus height. The copies are
   ICGx2 SLVT and drive their flip-flops directly.
2. The SRAM clock pins are taken off the net, so that the builder does not
   put them on a macro tree of their own.
3. Trees are built on the two root nets only, with SLVT BUFx16f, BUFx12 and
   BUFx6f and clock wires estimated on M5. The gates are sinks of the tree.
4. The builder stops its H-tree at regions of 15 clusters and drives the
   last level as one star of up to 17 leaf buffers, whose far leaves saw
   110 ps of wire. Every tree net with more than 8 buffer loads is split
   into local groups of at most 8 behind an SLVT BUFx16f each.
5. Each SRAM clock pin joins the nearest leaf net of the ungated tree.
6. Each clock pin gets a BUFx12 SLVT beside it, which takes the root wire
   off the outside driver. BUFx2 delay buffers are then added between the
   pin and that buffer until the mean arrival at the slow corner reaches
   310 ps for ``clk`` and the mean of ``clk`` for ``s_axil_aclk``.
7. The constraints are read again on the built tree, and setup and hold are
   repaired at both corners.

Gated flip-flops sit one gate deeper than free ones, which accounts for
most of the remaining spread. The target of 310 ps is the middle of the
arrival window of 270 to 350 ps.
