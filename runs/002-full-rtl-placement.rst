.. ============================================================================
.. 002-full-rtl-placement.rst : first synthesis and placement of the full RTL
.. ============================================================================

======================================
002 First placement of the full design
======================================

The full RTL was synthesized twice while it was still changing, then placed
on an outline derived from the second netlist. The synthesis figures are
given in the following table.

==============================  ============  ============
Figure                          First netlist Second netlist
==============================  ============  ============
Standard cells                  94,379        86,340
Standard-cell area (um2)        11,852        10,726
Flip-flops                      12,047        10,915
Clock gates                     305           305
SLVT share of cells             19.8%         27.1%
Synthesis time                  13.6 min      7.3 min
==============================  ============  ============

The first placement stopped in the stitching hook on a bracket error, after
10 minutes of global placement. The second one placed, and the flow check
then stopped it::

    checks: FAIL supply pin place25233/VDD is not on a supply net
    checks: FAIL 21011 more supply pins are not on a supply net

The timing-driven pass of global placement had inserted about 10,500 repair
buffers with no supply connection. The stitching hook now ends with
``global_connect``, and the database of this run was mended by the same
command before the remaining checks. Both modes then passed the flow checks:
no unconstrained endpoint, no unmatched name, legal macros and a connected
grid.

Timing at the slow corner after global placement, with placement parasitics
and ideal clocks, is given in the following table. The flow's constraints add
100 ps of setup uncertainty, and leave ``scan_en`` free and still unbuffered
at this point, which gives most of their TNS.

==============================  ==============  ===================
Figure                          Flow constraints Sign-off, func mode
==============================  ==============  ===================
Setup WNS (ps)                  -332.7          -232.7
Setup TNS (ns)                  -864.4          -128.1
Hold WNS, fast corner (ps)      -12.8           -12.8
Hold TNS, fast corner (ns)      -3.0            -3.0
==============================  ==============  ===================

The worst path is in the base filter, from ``u_base_filter/index_pass[0]``
to ``u_base_filter/weight[0][49]``, with 1,053 ps of arrival against 820 ps
required. About 25 gates of table lookup and a fanout tree lie in one stage,
so the path must be split in the RTL.

Global placement took 573 s. The placed cell area grew from 12,100 to
13,531 um2 (+7.5% timing-driven, +4.3% routability inflation), and the final
weighted congestion estimate was 1.22.

``scripts/check_floorplan.tcl`` measured a utilization of 55.3% against 52%,
because the outline had been derived from an older netlist (10,914 um2). The
cell area at floorplan was 11,609 um2, which now sets the outline at
180.792 x 220.86 um. The same check, fed ``tests/cases/floorplan_bad_settings.mk``
(halo 2.16 um, routing up to M9), reported 24 findings and failed, as
``make check-floorplan-test`` expects.

``signoff run --early`` passed lock, placement (taps), exceptions and
constrained, and failed sdc only because the configuration has no
``[[timing.port]]`` entries for the driver, the load and the ports that the
locked limits leave out (``rst_n``, ``scan_*``, ``irq`` and the shift mode).

Not run: resizing, detailed placement, clock tree and routing.
