.. ============================================================================
.. 006-first-full-pass.rst : first pass from RTL freeze to GDS
.. ============================================================================

======================
006 First full pass
======================

Run 006 takes the frozen RTL (79dbc25) through every stage to GDS, with
the outline fixed at 52% utilization and the clock structure of run 005.
Synthesis, floorplan and placement repeat run 004 on the new outline of
180.792 x 225.99 um. ``make place`` took 22 minutes.

Clock tree
==========

The clock gates were split into 859 (305 from synthesis and 554 copies),
16 wide tree nets got 33 branch buffers, and both roots were delayed:

.. code-block:: text

   clock_branches: 16 wide tree nets, 33 branch buffers
   cts: mean arrival of clk 262.5 ps, target 310.0 ps
   cts: 3 delay buffers on the clk root
   cts: 12 delay buffers on the s_axil_aclk root
   [INFO RSZ-0032] Inserted 7316 hold buffers.

Repair after the tree met setup at the slow corner with placement
parasitics (WNS +0.9 ps, sign-off func constraints). Hold at the fast
corner stayed at -52.9 ps, on the scan inputs, where the first flip-flop
of a chain is clocked later than the mean arrival that the input delay
counts from, and which the repair did not buffer. Almost every scan hop
needed a hold buffer, because SI takes QN of the neighbour directly and
the 5% derates and 8 ps of uncertainty exceed the clock-to-output time at
FF. The first tree of this run, before the branch split, had needed
11,796.

Global route
============

The first global route had no overflow on any layer (24.9% of 4.2 M
resources used, M3 the fullest at 47.9%). The repair after it then ended
the stage:

.. code-block:: text

   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 17%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Its setup repair had spent 160 iterations on the test enables of clock
gates, which the flow constraints leave free (``scan_en``) at the 888.9 ps
period. Incremental repair at global route was switched off
(``SKIP_INCREMENTAL_REPAIR``) and the stage ran again, with the same
route. With global-route parasitics and the flow constraints, the worst
setup path was -51.1 ps (``u_blend/slot_first_col`` to ``u_blend/left_b``),
with its clock arriving at 357 ps.

Detailed route
==============

Detailed routing took 70 minutes on 8 threads (30 GB at peak). The
violations fell from 19,811 after the first pass to 8 by the sixth
iteration, and the last 58 iterations left those 8:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: inst:u_line_store/g_line\[5\].u_sram/u_macro net:u_line_store/g_line\[4\].rdata\[0\]
   	bbox = (148.9280, 185.0160) - (148.9520, 185.0640) on Layer M4

Each is the M4 access of ``rdata[0]`` at the lower end of a line SRAM,
against the obstruction of the SRAM stacked below it, at the four stack
joints of each tier. The stacked macros must stand a few tracks apart.
Signal wires total 606,647 um (M3 234,473, M2 115,602, M5 96,004, M4
85,317, M6 49,819, M7 25,430), with 978,372 vias.

With the flow constraints, which leave ``scan_en`` free, the final report
gives a setup WNS of -34.4 ps and TNS of -7.8 ns at the slow corner.

The first SRAM clock buffers had been given the name of their own output
net, which Verilator and Icarus reject in the netlist. The 21 nets were
renamed on the final database by ``flow/rename_nets.tcl`` (``make
rename-nets``), which writes the netlist and parasitics again, and
``flow/cts.tcl`` now names the nets apart.

Sign-off
========

The full ``signoff run signoff/prs_top.toml -j 11 --record`` on the final
database took 16 minutes and ended in SIGNOFF FAIL, with 22 checks passed
and rtl, structure, routing, ir, slack and electrical failed:

.. code-block:: text

   fail setup/func/SS: -0.034375 ns (at least 0), u_regs/wr_addr_core[2]$_DFF_P_/QN to u_regs/bank0[5][4]$_SDFFCE_PN1P_/D; 307 of 24729 endpoints miss
   fail hold/func/FF: -0.040745 ns (at least 0), scan_in[2] to u_blend/coef_bank[1][0]$_DFFE_PP_/SI; 555 of 24729 endpoints miss
   fail slew/func/SS: 596 pins over; worst u_blend/_32685__split17/ENA 0.747 ns (at most 0.2)
   fail drop/VDD: 9.8891 % (at most 3), 69.2 mV at u_line_store/g_line[14].u_sram/u_macro
   fail rules/Metal_Spacing/M4: 8 in routing/violations.txt
   error run: read_slang: yosys exited with -9: no output

The setup misses are in the register-table write decode, a path of 22
levels from the core-side write address to the bank flip-flops, and the
hold misses at the scan inputs, whose first flip-flops are clocked up to
60 ps after the mean arrival that the input delay counts from. The slew
misses are on the enables of the split clock gates, which carry up to
ten times their former load and got no repair_design after the split.
The IR drop is judged at 115.4 mW, 89.6 mW of it in the macros (Liberty
power plus the 0.9 and 1.6 mW each of the limits). The rtl check's Yosys
grew to 35 GB and was ended by the kernel while ten other jobs ran, and
again at 41 GB in a run of its own (``--only rtl``). The structure check failed on four constant and
four unread AXI4-Lite bits, which are now listed under ``[[allow]]``; a
run of its own then passed.

DRC (88 of 437 windows, no judged marker), LVS, equivalence, crossings,
clocks (skew over the flip-flops 56.2 ps, latency 316 ps, port skew
29.9 ps), constraints, exceptions, power, gatesim (24 of 24), mutants and
coverage passed. The own checks on the same database gave the following
results.

=========================  ============================================  ======
Check                      Figure                                        Result
=========================  ============================================  ======
``make check-cells``       utilization 52.0% at floorplan, aspect 1.25,  pass
                           SLVT 24.6% of 106,818 cells
``make check-clock-tree``  clk 272.0 to 352.2 ps, skew 80.3 ps at SS;    fail
                           s_axil_aclk 308 to 332.3 ps; FF reported
``make scan-shift``        8 of 8 chains, 122 s                          pass
``make four-state``        12 of 12 outputs known, 34 s                  pass
=========================  ============================================  ======

``make own-checks`` then gave PASS for scan_shift, four_state and cells and
OPEN for clock_tree, which stands in ``signoff/pending``. On the same
database ``make scan-shift-test``, ``make check-clock-tree-test`` and
``make check-cells-test`` saw their checks fail on the broken inputs, as
did ``scripts/own_checks.sh`` on a target that does not exist.

The figures before and after the clock work, on the database that each
stage wrote, are given in the following table.

=================================  =============  =============
Figure                             Run 004        Run 006
=================================  =============  =============
Cells placed                       91,672 (GP)    106,818
Setup WNS, sign-off func SS (ps)   +27.1 (GP)     -34.4 (routed)
Hold WNS (ps)                      -12.6 (GP)     -45.8 (routed)
Clock latency, slow (ps)           ideal          316 (mean)
Global route overflow              .              0
Router markers                     .              8
=================================  =============  =============

With the pending list in place, ``signoff run --only
slack,electrical,ir,routing,structure`` on the same database gave the
same figures, with structure passing and the other four OPEN.

Not run: repair on the routed database, which is the next step for setup,
hold and slew, the functional change, and the hand-off views.
