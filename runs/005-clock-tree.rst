.. ============================================================================
.. 005-clock-tree.rst : clock tree structure from trial trees
.. ============================================================================

=========================
005 Clock tree structure
=========================

The first tree was built on the placed database of the frozen netlist with
the stock builder, BUFx12 LVT buffers and clock wires estimated on M5. The
builder treated the 305 clock gates as macro sinks, clustered them in groups
of four within 168 um, built a tree of its own below every gate and then
balanced the free flip-flops to the gated ones:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 302 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 3697 sinks.
   [INFO CTS-0036]  inserted 97 delay buffers
   cts: mean arrival clk 481.7 ps, s_axil_aclk 158.1 ps

The worst path to a gated flip-flop ran through five tree levels, three
delay buffers, the gate and two more levels below it. The run was stopped
before repair. Trial trees were then built from the same placed database in
scratch sessions, with the slow corner alone, and measured as the mean of
early and late arrival at every flip-flop (SRAM pins left out). The
following table gives the steps that decided the structure.

================================================  =======  =======  =======  =======
Tree at ``clk``                                   min ps   mean ps  max ps   buffers
================================================  =======  =======  =======  =======
Stock builder, BUFx12 LVT                         433.5    482.8    546.0    1,970
Same with SLVT buffers                            366.3    409.7    455.3    1,956
Without insertion-delay balancing                 279.1    377.7    519.1    1,875
Gates split (16 flip-flops), trees on roots only  256.0    298.8    369.4    337
Gates split (12 within 20 um)                     277.3    316.5    365.6    412
Same with SLVT buffers and gates                  240.3    275.9    321.4    405
Same with wide tree nets split (8 loads)          245.3    275.1    295.4    405
================================================  =======  =======  =======  =======

The split gates drive their flip-flops directly, so only the two root nets
get a tree (``-clk_nets``), and the gates become its sinks. The remaining
spread came from the last level of the H-tree, which the builder drives as
one star of up to 17 leaf buffers (70 fF), whose far leaves saw 109 ps of
wire. Splitting every tree net with more than 8 buffer loads behind local
buffers took the spread from 81 to 50 ps. Repairing long clock wires with
``repair_clock_nets -max_wire_length 60`` instead gave 225 to 345 ps, and a
larger sink clustering diameter changed nothing.

The first flow run with this structure joined each SRAM clock pin to the
nearest leaf net. The project's clock script, run on that clock-tree
database with placement parasitics, found the flip-flops between 291 and
350 ps but the SRAMs up to 404 ps, because two line SRAMs were 47 and 62 um
from the nearest leaf:

.. code-block:: text

   374.0 ps  u_line_store/g_line[6].u_sram/u_macro/clk
   377.9 ps  u_line_store/g_line[5].u_sram/u_macro/clk
   404.3 ps  u_line_store/g_line[7].u_sram/u_macro/clk
   check_clock_tree: FAIL clk insertion 404.3 ps, limit <= 350.0 ps

Each SRAM now gets a BUFx12 SLVT at its pin, fed from the net that feeds
the nearest leaf buffer, and that run was stopped in global routing. The
same database showed setup at the slow corner met (WNS -0.2 ps after
repair, placement parasitics) and hold at the fast corner -52.9 ps at the
scan inputs, where the first flip-flop of a chain is clocked later than the
mean arrival that the input delay counts from.

Not checked here: routed parasitics, the fast corner of the trial trees,
and the SRAM pins in the trial table.
