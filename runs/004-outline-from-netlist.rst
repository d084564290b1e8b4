.. ============================================================================
.. 004-outline-from-netlist.rst : outline from the floorplan netlist
.. ============================================================================

======================================
004 Outline from the floorplan netlist
======================================

Run 002 had placed the design on an outline derived from an older netlist,
and ``scripts/check_floorplan.tcl`` measured 55.3% utilization against 52%.
The check now measures utilization on the floorplan database, before
placement adds its repair buffers, and ``PRS_CELL_AREA`` was set to the
11,609 um2 found there. The outline became 180.792 x 220.86 um (aspect 1.22,
waist 52.86 um). The stitching hook now ends with ``global_connect``.

The RTL changed again before this run, so the netlist differs from run 002,
as shown in the following table.

=====================================  ==========  ==========
Figure                                 Run 002     Run 004
=====================================  ==========  ==========
Standard cells after synthesis         86,340      91,672
Standard-cell area after synthesis     10,726      11,197
Flip-flops                             10,915      11,284
SLVT share of cells                    27.1%       30.4%
Cell area at floorplan (um2)           11,609      12,108
Utilization at floorplan               55.3%       54.1%
Setup WNS, sign-off func (ps)          -232.7      +27.1
Setup TNS, sign-off func (ns)          -128.1      0.0
Setup WNS, flow constraints (ps)       -332.7      -135.8
Hold WNS, fast corner (ps)             -12.8       -12.6
Global placement overflow              0.0985      0.0995
Global placement time (s)              573         517
=====================================  ==========  ==========

Timing is taken after global placement, at the slow corner for setup and the
fast one for hold, with placement parasitics and ideal clocks. The flow's
constraints carry 100 ps more setup uncertainty and time ``scan_en``, whose
11,000 loads are not buffered until resizing.

Both modes passed the flow checks after floorplan and after placement. The
floorplan check passed, with eight chains (seven of 1,564 or 1,565
flip-flops on ``clk`` and one of 162 on ``s_axil_aclk``). ``make
check-floorplan-test`` failed the check as intended, with 24 findings on
the wrong halo and top layer. ``signoff run --early`` ended in SIGNOFF
PARTIAL, with lock, placement, exceptions, constrained and sdc passed.

``make place`` took 32 minutes, of which 6.4 for synthesis and 8.6 for
global placement. The netlist at floorplan already sits 2.1 points above the
target, so the outline must be derived again at RTL freeze.

Not run: resizing, detailed placement, clock tree and routing.
