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
