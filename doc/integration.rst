.. ============================================================================
.. integration.rst : hand-off views and pins of prs_top
.. ============================================================================

=======================================
Duisburg-PRS Integration Notes
=======================================

1. Building the views
=====================

The hand-off views of a revision are taken from the final database of its
run (``6_final.odb`` and ``6_final.gds``) and written to
``build/views/RUN/``. The base revision is built with ``make views`` and the
changed revision with ``make views RUN=eco``. ``make handoff`` builds both
and runs ``make check-pin-order`` on each (section 2). Each view is made in
an OpenROAD session of its own, one after another, and make redoes a view
when its database, its constraints or its script change. The set of run 013
took 5 min 20 s, from the copy of the GDS to the last log.

Release 1.1 is commit dd93b4e, built by run 019 (the run record 019
Release 1.1): ``make signoff`` on a clean checkout, which wrote both sets
of views with ``make handoff``. Its base revision's final netlist and DEF
are equal to those of run 018. The figures of this document are run 019's
unless a section names another run. Release 1.0 (commit 4f17c2d, run 016)
had the same ports, pins, outline and register map, and a clock tree of
BUFx16f leaves that drew 53.96 mW.

The views are listed in the following table.

.. list-table:: Views of a revision.
   :header-rows: 1

   * - file
     - content
     - made by
     - corner
   * - ``prs_top.gds``
     - layout
     - copy of ``6_final.gds``
     - 
   * - ``prs_top.lef``
     - abstract
     - ``write_abstract_lef -bloat_occupied_layers`` (``flow/view_abstract.tcl``)
     - 
   * - ``prs_top.v``
     - netlist without supply pins, taps, fillers and decaps
     - ``write_verilog -remove_cells`` (``flow/view_abstract.tcl``)
     - 
   * - ``prs_top_SS.spef``, ``prs_top_FF.spef``, ``prs_top_TT.spef``
     - parasitics
     - ``extract_parasitics`` with the ASAP7 rules (``flow/view_extract.tcl``)
     - all
   * - ``prs_top_SS.lib``
     - timing model
     - ``write_timing_model`` (``flow/view_model.tcl``)
     - SS, 0.63 V, 100 C
   * - ``prs_top_FF.lib``
     - timing model
     - ``write_timing_model`` (``flow/view_model.tcl``)
     - FF, 0.77 V, 0 C
   * - ``prs_top_func.sdc``, ``prs_top_shift.sdc``
     - constraints of the functional and scan shift modes
     - ``write_sdc`` (``flow/view_sdc.tcl``)
     - SS

1.1 Abstract and netlist
------------------------

The abstract of run 019 has an outline of 182.952 x 228.150 um, as in
runs 009 and 013. It blocks every layer that holds a shape, M1 to M9 and the threshold layers, from
the south edge to 0.096 um above the north edge, because the pins of
``clk`` and ``s_axil_aclk`` stand out that far. A parent connects only at
the signal pins of section 2 and at the M9 supply straps. In run 013 the
abstract was identical to that of run 009, and in runs 013 and 019 the
netlist is identical to the flow's ``6_final.v`` of the same run.

1.2 Parasitics
--------------

ASAP7 ships one set of extraction rules, so one extraction gives the
parasitics of every corner and the three SPEF files have the same content.
For runs 013 and 019 they match the flow's ``6_final.spef`` apart from
the date line.

1.3 Constraints
---------------

Each mode's constraints (``constraints/func.sdc`` and
``constraints/shift.sdc``) are read on the final database with the slow
libraries and the SS parasitics, and written again by ``write_sdc``. The
written file contains only resolved values and sources nothing. The port
delays keep their ``-reference_pin``, the clock pin of the register nearest
the mean clock arrival at the slow corner, so a parent times the port
budgets from this block's own tree. The clocks are propagated.

Every written SDC is read back alone in a fresh OpenSTA session on
``prs_top.v`` with the slow libraries, and any message during that read
rejects the file. ``make views-sdc-test`` shows the rejection of a copy that
names a missing clock pin (``Warning 363 ... pin not found``).

1.4 Timing models
-----------------

Each Liberty model is written in a session that loads only the libraries
of its own corner, the SRAM views included, and that corner's SPEF. With
both corners loaded, ``write_timing_model`` takes the slow clock-to-output
delays for the fast model and hides hold at the parent. The models are made
from the written functional SDC without its ``set_driving_cell`` lines,
because ``write_timing_model`` adds the driving cell of the clock port into
every arc. The models are made with the derates of the functional mode in
place (5% on every cell and net, 10% on the SRAMs) and with scan enable held
low.

Every input has a setup and a hold arc and every output a clock-to-output
arc, except the pins that are unused or tied off in the base revision
(``s_axil_wdata[31:28]``, ``s_axil_rdata[31]``, ``s_axil_rdata[29]``,
``s_axil_bresp[0]``, ``s_axil_rresp[0]``) and ``scan_en``. This holds for
both models of both revisions in run 019.

The values below are read at 1.44 fF, the first index of the output
tables, so nothing is interpolated. Insertion is that of the rising clock
edge. Setup and hold are the larger of the rise and fall constraints, and
clock-to-output is the smaller of the rise and fall delays. The insertion
figures carry the derates, so they are not the arrivals that section 3.1
judges against the window. The following tables give a few values of
each revision's models in run 019, for a first comparison at the parent.
``make model-values`` (``scripts/model_values.py``) writes them from the
models of ``RUN``, and ``make model-values-test`` shows it failing on a
cut-off model and on one without its clock tree arcs.

.. list-table:: Model values of the base revision, run 019.
   :header-rows: 1

   * - arc
     - SS (ps)
     - FF (ps)
   * - ``clk`` insertion, least to most
     - 269.0 to 345.3
     - 177.4 to 229.3
   * - ``s_axil_aclk`` insertion, least to most
     - 295.1 to 329.3
     - 171.2 to 193.8
   * - ``s_axis_tvalid`` setup to ``clk``
     - 10.0
     - -56.6
   * - ``s_axis_tvalid`` hold to ``clk``
     - 63.2
     - 88.0
   * - ``clk`` to ``m_axis_tvalid``
     - 514.0
     - 306.0
   * - ``s_axil_aclk`` to ``s_axil_rvalid``
     - 448.4
     - 255.3

.. list-table:: Model values of the changed revision, run 019.
   :header-rows: 1

   * - arc
     - SS (ps)
     - FF (ps)
   * - ``clk`` insertion, least to most
     - 269.0 to 343.6
     - 177.4 to 229.3
   * - ``s_axil_aclk`` insertion, least to most
     - 295.2 to 329.5
     - 171.4 to 194.1
   * - ``s_axis_tvalid`` setup to ``clk``
     - 8.2
     - -57.3
   * - ``s_axis_tvalid`` hold to ``clk``
     - 65.4
     - 88.7
   * - ``clk`` to ``m_axis_tvalid``
     - 515.8
     - 307.2
   * - ``s_axil_aclk`` to ``s_axil_rvalid``
     - 450.8
     - 256.8

The two revisions' values differ by at most 2.4 ps (the ``s_axil_aclk``
to ``s_axil_rvalid`` delay at SS). Against release 1.0 (run 016) the
``clk`` insertion of the models spans 269.0 to 345.3 ps at SS, against
283.4 to 351.5 ps, with the wider spread of section 3.1, and ``clk`` to
``m_axis_tvalid`` is 65.6 ps longer at SS (514.0 against 448.4 ps).
Which arrival or cell moved each value was not traced.

1.5 Not checked
---------------

The views inherit the open items of their run. Both revisions of run 019
passed sign-off (SIGNOFF PASS) and the project's own checks, and what
their checks left out is given in section 10. The abstract has not been read by a router at a
parent, and the timing models have not been compared with a flat timing
run of the block at a parent. The SPEF files were compared only with the
flow's own extraction. No view was made for the typical corner apart from
its SPEF.

2. Pins
=======

The sides, layers and places of the signal pins are kept in
``flow/pin_order.txt``, which ``scripts/pin_order.tcl`` wrote from the final
database of run 009 (``make pin-order``). The floorplan places every pin
from that file and stops on a port that it does not list, so later runs
keep the pins of run 009. The two clocks are placed over the partial-sum
channel by the floorplan itself and must land on their entries.
``make check-pin-order`` reads a database (the run's ``6_final.odb`` by
default) and the abstract, and fails when a pin is
missing or extra, or when its side or its place in the order of its side
differs from the file. ``make check-pin-order-test`` swaps the first two
west pins in a copy of the file, and the check must name both pins in the
database and in the abstract.

The order counts from the south end of the west and east sides and from
the west end of the north and south sides. The positions are the pin
centres along the side, on a pitch of 0.096 um within each group. The
table was written for run 009 and holds for run 013. In the abstract of
run 013 all 162 signal pins have the side, layer, place in the order and
position given here, and ``make check-pin-order`` passed on its database
and abstract. The pins are listed by side in the following table.

.. list-table:: Signal pins of runs 009 and 013 by side, in order.
   :header-rows: 1
   :widths: 8 6 10 18 58

   * - side
     - layer
     - order
     - along (um)
     - pins
   * - West
     - M4
     - 1 to 10
     - 113.100 to 113.964
     - ``s_axis_tdata[12]``, ``s_axis_tdata[4]``, ``s_axis_tuser``, ``s_axis_tdata[1]``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tdata[8]``, ``s_axis_tdata[14]``, ``s_axis_tdata[17]``, ``s_axis_tdata[13]``
   * - 
     - M4
     - 11 to 20
     - 114.060 to 114.924
     - ``s_axis_tdata[0]``, ``s_axis_tdata[10]``, ``s_axis_tdata[11]``, ``s_axis_tdata[5]``, ``s_axis_tdata[6]``, ``s_axis_tdata[15]``, ``s_axis_tdata[16]``, ``s_axis_tdata[2]``, ``s_axis_tdata[3]``, ``s_axis_tdata[7]``
   * - 
     - M4
     - 21 to 22
     - 115.020 to 115.116
     - ``s_axis_tdata[9]``, ``rst_n``
   * - East
     - M4
     - 1 to 10
     - 113.484 to 114.348
     - ``m_axis_tdata[0]``, ``m_axis_tdata[8]``, ``m_axis_tdata[6]``, ``m_axis_tlast``, ``m_axis_tdata[5]``, ``m_axis_tdata[2]``, ``m_axis_tdata[1]``, ``m_axis_tvalid``, ``m_axis_tdata[7]``, ``m_axis_tdata[9]``
   * - 
     - M4
     - 11 to 13
     - 114.444 to 114.636
     - ``m_axis_tdata[3]``, ``m_axis_tuser``, ``m_axis_tdata[4]``
   * - North
     - M5
     - 1
     - 75.444
     - ``clk``
   * - 
     - M5
     - 2
     - 75.636
     - ``s_axil_aclk``
   * - 
     - M5
     - 3 to 12
     - 80.268 to 81.132
     - ``s_axil_wdata[31]``, ``s_axil_wdata[30]``, ``s_axil_wdata[29]``, ``s_axil_wdata[28]``, ``irq``, ``s_axil_aresetn``, ``s_axil_awaddr[4]``, ``s_axil_wstrb[0]``, ``s_axil_rdata[23]``, ``s_axil_bvalid``
   * - 
     - M5
     - 13 to 22
     - 81.228 to 82.092
     - ``s_axil_awaddr[8]``, ``s_axil_araddr[5]``, ``s_axil_wstrb[3]``, ``s_axil_wdata[23]``, ``s_axil_wdata[16]``, ``s_axil_rresp[0]``, ``s_axil_rdata[13]``, ``s_axil_rdata[0]``, ``s_axil_awready``, ``s_axil_awaddr[5]``
   * - 
     - M5
     - 23 to 32
     - 82.188 to 83.052
     - ``s_axil_awaddr[1]``, ``s_axil_arready``, ``s_axil_araddr[7]``, ``s_axil_araddr[3]``, ``s_axil_araddr[10]``, ``s_axil_wstrb[2]``, ``s_axil_wdata[9]``, ``s_axil_wdata[5]``, ``s_axil_wdata[27]``, ``s_axil_rresp[1]``
   * - 
     - M5
     - 33 to 42
     - 83.148 to 84.012
     - ``s_axil_wdata[1]``, ``s_axil_rdata[3]``, ``s_axil_wdata[12]``, ``s_axil_rvalid``, ``s_axil_rdata[9]``, ``s_axil_rdata[6]``, ``s_axil_rdata[28]``, ``s_axil_rdata[2]``, ``s_axil_rdata[27]``, ``s_axil_rdata[24]``
   * - 
     - M5
     - 43 to 52
     - 84.108 to 84.972
     - ``s_axil_rdata[21]``, ``s_axil_rdata[19]``, ``s_axil_rdata[16]``, ``s_axil_araddr[1]``, ``s_axil_rdata[10]``, ``s_axil_bresp[1]``, ``s_axil_awvalid``, ``s_axil_wdata[19]``, ``s_axil_wdata[26]``, ``s_axil_awaddr[2]``
   * - 
     - M5
     - 53 to 62
     - 85.068 to 85.932
     - ``s_axil_awaddr[10]``, ``s_axil_wdata[17]``, ``s_axil_araddr[8]``, ``s_axil_rdata[29]``, ``s_axil_araddr[2]``, ``s_axil_rdata[8]``, ``s_axil_wvalid``, ``s_axil_rdata[31]``, ``s_axil_awaddr[6]``, ``s_axil_rdata[26]``
   * - 
     - M5
     - 63 to 72
     - 86.028 to 86.892
     - ``s_axil_wdata[7]``, ``s_axil_rdata[20]``, ``s_axil_wdata[3]``, ``s_axil_rdata[15]``, ``s_axil_wdata[25]``, ``s_axil_wdata[11]``, ``s_axil_wdata[21]``, ``s_axil_rdata[7]``, ``s_axil_wdata[18]``, ``s_axil_awaddr[9]``
   * - 
     - M5
     - 73 to 82
     - 86.988 to 87.852
     - ``s_axil_wdata[14]``, ``s_axil_awaddr[0]``, ``s_axil_wdata[10]``, ``s_axil_rdata[11]``, ``s_axil_wdata[15]``, ``s_axil_araddr[4]``, ``s_axil_rdata[1]``, ``s_axil_rdata[5]``, ``s_axil_wready``, ``s_axil_rdata[30]``
   * - 
     - M5
     - 83 to 92
     - 87.948 to 88.812
     - ``s_axil_rdata[18]``, ``s_axil_bready``, ``s_axil_rdata[25]``, ``s_axil_rdata[22]``, ``s_axil_arvalid``, ``s_axil_awaddr[11]``, ``s_axil_wdata[22]``, ``s_axil_rdata[14]``, ``s_axil_rdata[12]``, ``s_axil_wdata[4]``
   * - 
     - M5
     - 93 to 102
     - 88.908 to 89.772
     - ``s_axil_wdata[6]``, ``s_axil_awaddr[7]``, ``s_axil_bresp[0]``, ``s_axil_araddr[11]``, ``s_axil_araddr[0]``, ``s_axil_araddr[9]``, ``s_axil_wdata[13]``, ``s_axil_awaddr[3]``, ``s_axil_wdata[8]``, ``s_axil_wstrb[1]``
   * - 
     - M5
     - 103 to 110
     - 89.868 to 90.540
     - ``s_axil_araddr[6]``, ``s_axil_wdata[20]``, ``s_axil_rready``, ``s_axil_wdata[2]``, ``s_axil_wdata[24]``, ``s_axil_rdata[4]``, ``s_axil_rdata[17]``, ``s_axil_wdata[0]``
   * - South
     - M5
     - 1 to 8
     - 52.812 to 53.484
     - ``scan_in[0]``, ``scan_in[1]``, ``scan_in[2]``, ``scan_in[3]``, ``scan_in[4]``, ``scan_in[5]``, ``scan_in[6]``, ``scan_in[7]``
   * - 
     - M5
     - 9 to 17
     - 79.788 to 80.556
     - ``scan_en``, ``scan_out[7]``, ``scan_out[6]``, ``scan_out[5]``, ``scan_out[4]``, ``scan_out[3]``, ``scan_out[2]``, ``scan_out[1]``, ``scan_out[0]``

The pixel input enters the west side and the pixel output leaves the east
side, both in the waist between the macro tiers. The clocks and the
AXI4-Lite port stand on the north side over the partial-sum channel, and the
scan ports on the south side under the logic bay.

The supplies have no pins at the edges. They are reached on the M9 mesh,
as given in the following table for runs 009 and 013.

.. list-table:: Supply pins.
   :header-rows: 1

   * - pin
     - layer
     - straps
     - width (um)
     - pitch (um)
     - first strap at x (um)
     - extent in y (um)
   * - ``VDD``
     - M9
     - 30
     - 1.8
     - 6.0
     - 4.18
     - 1.071 to 227.079
   * - ``VSS``
     - M9
     - 30
     - 1.8
     - 6.0
     - 1.18
     - 1.071 to 227.079

3. Clocks
=========

The block has two clocks from one ISP source and no asynchronous clock.
``s_axil_aclk`` runs at half the frequency of ``clk`` with rising edges
aligned, and both are timed together in one SDC without clock groups.
Register requests pass from ``s_axil_aclk`` to ``clk`` by a four-phase
handshake on levels (Duisburg-PRS Portrait Retouch Smoother specification,
section 7). The periods of each mode are given in the following table.

===============  ===========  ===========  ====================================
Clock            Functional   Scan shift   Ports timed on it
===============  ===========  ===========  ====================================
``clk``          888.9 ps     10,000 ps    pixel ports, scan chains 0 to 6
``s_axil_aclk``  1,777.8 ps   10,000 ps    AXI4-Lite ports, ``irq``, scan chain 7
===============  ===========  ===========  ====================================

Both modes use a setup uncertainty of 27 ps, a hold uncertainty of 8 ps and
a derate of 5% early and late on every cell and net. The SRAM macros carry
10% instead (section 9).

3.1 Insertion delay
-------------------

The neighbouring ISP stages take the stream without synchronizers and are
balanced to the same insertion delay. Every sink of both trees must
therefore arrive inside the window of 270 to 350 ps at the slow corner, and
the skew must stay within 80 ps inside each clock and across the two
(Duisburg-PRS Portrait Retouch Smoother specification, section 9).

The measured figures of sections 3 to 9 come from run 019, which is
``make signoff`` on a clean checkout of commit dd93b4e and is described in
the run record 019 Release 1.1. The arrivals of the base revision are
given in the following table, as measured by ``make check-clock-tree`` on
its final database with extracted parasitics. Each arrival is taken midway
between the early and the late derate, as the port budgets take the mean.

======  ===============  ======  ========  =======  ========  =======  ===========
Corner  Clock            Sinks   Earliest  Mean     Latest    Skew     Latest,
                                 (ps)      (ps)     (ps)      (ps)     late (ps)
======  ===============  ======  ========  =======  ========  =======  ===========
SS      ``clk``          11,080  280.5     312.8    341.4     60.9     368.4
SS      ``s_axil_aclk``  162     308.1     321.0    328.4     20.3     352.0
SS      both             11,242  280.5              341.4     60.9
FF      ``clk``          11,080  183.4     207.0    225.5     42.0     243.2
FF      ``s_axil_aclk``  162     176.9     186.9    193.3     16.4     206.1
FF      both             11,242  176.9              225.5     48.6
======  ===============  ======  ========  =======  ========  =======  ===========

At the slow corner every sink lies inside the window, and insertion and
skew pass on both clocks. The limits are judged at the slow corner only,
so the fast-corner rows are a report. The earliest ``clk`` sinks are the
SRAM clock pins behind their wrapper gates (``u_decimator/u_psum_sram``
at 280.5 ps), and the latest are flip-flops of ``u_line_store`` at
341.4 ps. With the late derate alone, the latest ``clk`` sink arrives at
368.4 ps. The window is judged on the mean of the two derates. In release
1.0 (run 013) ``clk`` spanned 296.4 to 347.0 ps with 50.6 ps of skew and
``s_axil_aclk`` 306.1 to 317.3 ps. The sized leaves and split gates of
release 1.1 spread the arrivals further, within the same limits.

3.2 What the parent provides
----------------------------

The block's timing holds only if the parent and the neighbouring stages
provide the following:

* ``clk`` and ``s_axil_aclk`` from one source at 2:1, with their rising
  edges at the two clock pins together. The constraints define both clocks
  at the pins without source latency, so an offset between the pins is not
  covered by the block's timing.
* The same edge at the clock pins of the neighbouring stages as at this
  block's pins, and their port registers clocked inside the window of 270
  to 350 ps at the slow corner. The port hold figures of section 5.3 rest
  on this.
* Running clocks while either reset is asserted, because both resets are
  synchronous (section 4).

4. Resets
=========

Both resets are active low and synchronous, and act only on clock edges.
Neither passes a synchronizer inside the block, because there are no
asynchronous clocks. Each is registered at the boundary and timed as a data
input of its own clock with the budgets of section 5, so the parent must
assert and release it synchronously to that clock. The resets are given in
the following table.

==================  ===============  =====================================  ========================
Reset               Clock            Registers in the block                 Minimum asserted length
==================  ===============  =====================================  ========================
``rst_n``           ``clk``          one at the pin, then one per unit      2 ``clk`` cycles
``s_axil_aresetn``  ``s_axil_aclk``  one at the pin                         1 ``s_axil_aclk`` cycle
==================  ===============  =====================================  ========================

``rst_n`` resets the whole ``clk`` domain, and ``s_axil_aresetn`` only the
AXI4-Lite engine and ``irq``. The outputs during each reset are given in
the following table. The cycle-exact rules, and what happens to a transfer
that meets a reset, are given in the Duisburg-PRS Interface, section 5.

.. list-table:: Outputs during each reset.
   :header-rows: 1
   :widths: 20 40 40

   * - reset
     - outputs
     - after release
   * - ``rst_n``
     - ``m_axis_tvalid`` is low, with data and side bands zero. The
       AXI4-Lite engine accepts no transfer.
     - The first pixel accepted is the one presented in the first cycle in
       which ``rst_n`` is sampled high, and it must carry ``s_axis_tuser``.
   * - ``s_axil_aresetn``
     - ``s_axil_bvalid``, ``s_axil_rvalid`` and ``irq`` are low. The core
       keeps processing with its current registers.
     - ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are
       first asserted in the second ``s_axil_aclk`` cycle after the reset is
       first sampled high.

Both resets together give the power-up state, and they can end in either
order. The four-state check of run 019 (``make four-state`` on its final
netlist) started every flip-flop unknown and applied both resets at their
minimum lengths. None of the 12 control and data outputs was unknown in the
400 ``clk`` cycles that followed. ``scan_out`` is not defined in the
functional mode and was not checked.

5. Port timing
==============

5.1 Budgets
-----------

Every port of the pixel, register and interrupt groups is registered at
the boundary, except ``s_axil_bready`` and ``s_axil_rready`` (Duisburg-PRS
Interface, section 1). An input delay is the time from the neighbour's
clock to the pin, and an output delay is the time that the neighbour needs
from the pin to its capture register, setup included. Both count from this
block's mean clock arrival, so the neighbour's register clock is taken to
arrive at that mean. The budgets of ``constraints/ports.sdc`` and of the
sign-off configuration are given in the following table.

================  ==========================================  ===============  ==========  ==========
Interface         Ports                                       Clock            Input max   Output max
                                                                               (ps)        (ps)
================  ==========================================  ===============  ==========  ==========
Pixel input       ``s_axis_*``, ``rst_n``                     ``clk``          400
Pixel output      ``m_axis_*``                                ``clk``                      355
Register input    ``s_axil_*`` inputs, ``s_axil_aresetn``     ``s_axil_aclk``  890
Register output   ``s_axil_*`` outputs, ``irq``               ``s_axil_aclk``              890
Scan, ``clk``     ``scan_en``, ``scan_in[0..6]``,             ``clk``          400         355
                  ``scan_out[0..6]``
Scan, register    ``scan_in[7]``, ``scan_out[7]``             ``s_axil_aclk``  400         355
================  ==========================================  ===============  ==========  ==========

Every minimum delay is 0. The shift mode keeps the same budgets at its
period of 10 ns. ``scan_en`` is held low by case analysis in the functional
mode and is free in the shift mode. Every input, the clock pins included,
is driven by a ``BUFx4_ASAP7_75t_R``, and every output drives 4 fF. The
transition limit is 200 ps on every pin.

5.2 Slack at the ports
----------------------

The worst port slacks of run 019's base revision in its sign-off timing
of the functional mode are given in the following table, setup at the slow
corner and hold at the fast corner, both against the budgets of section
5.1. ``scripts/port_slack.py`` reads them from the sign-off's timing facts
(``python3 scripts/port_slack.py build/signoff/prs_top-base``).

================  =========  =====================  =========  =====================
Interface         Setup SS   Port                   Hold FF    Port
                  (ps)                              (ps)
================  =========  =====================  =========  =====================
Pixel input       37.2       ``s_axis_tdata[4]``    56.1       ``s_axis_tdata[1]``
Pixel output      265.8      ``m_axis_tlast``       49.1       ``m_axis_tdata[5]``
Register input    432.5      ``s_axil_bready``      59.9       ``s_axil_wstrb[1]``
Register output   694.0      ``s_axil_rdata[9]``    50.4       ``s_axil_rdata[6]``
Scan input        40.5       ``scan_in[2]``         57.3       ``scan_in[5]``
Scan output       210.6      ``scan_out[4]``        50.6       ``scan_out[3]``
================  =========  =====================  =========  =====================

The ``clk`` outputs have about 95 ps less setup slack than in release 1.0
(run 013: 359.5 ps at ``m_axis_tdata[3]`` and 308.5 ps at
``scan_out[4]``). Repair added hold buffers on some of these output paths
for the port hold of section 5.3 (an ``HB4xp67`` of 113.5 ps at SS on
``m_axis_tlast``), and the remaining setup slack is still well above zero.

5.3 Port hold against the window
--------------------------------

A neighbour at the early end of the window launches its data 40 ps before
the window centre, and one at the late end captures 40 ps after it.
``make check-port-hold`` moves every minimum input and output delay by that
offset, scaled at each corner by the ratio of this block's mean arrival to
the window centre of 310 ps, and times hold on every port path. The results
of run 019's base revision are given in the following table.

======  ===========  ===============  ============  ====================  ============  =======================
Corner  ``clk``      ``s_axil_aclk``  Inputs        Worst input           Outputs       Worst output
        offset (ps)  offset (ps)      worst (ps)                          worst (ps)
======  ===========  ===============  ============  ====================  ============  =======================
SS      40.4         41.4             74.8          ``scan_in[7]``        61.3          ``s_axil_rdata[6]``
FF      26.7         24.1             29.4          ``s_axis_tdata[1]``   22.4          ``m_axis_tdata[5]``
======  ===========  ===============  ============  ====================  ============  =======================

None of the 92 input and 59 output paths misses at either corner. At the
fast corner the window is taken to shrink with this block's own tree, to
180.3 to 233.7 ps for ``clk``. A neighbour whose fast-corner arrivals fall
outside that range is not covered by this check.

6. Registers
============

6.1 Base revision
-----------------

The register map of the base revision is given in the Duisburg-PRS
Interface, section 3. The ID register reads 0x5052_5301.

6.2 Changed revision
--------------------

The changed revision raises the variance threshold of the detail test with
the local mean luma (Duisburg-PRS Portrait Retouch Smoother specification,
section 8) and adds one programmed field for it. Every other register,
field, reset value and access rule is that of the base revision, ID
included. The field that differs is given in the following table.

=======  ========  ========  =================================  =================================
Address  Register  Bits      Base revision                      Changed revision
=======  ========  ========  =================================  =================================
0x024    SHIFTS    [2:0]     RANGE_SHIFT, RW, P, reset 2        RANGE_SHIFT, RW, P, reset 2
0x024    SHIFTS    [6:4]     GAIN_SHIFT, RW, P, reset 2         GAIN_SHIFT, RW, P, reset 2
0x024    SHIFTS    [10:8]    reserved, reads zero               MEAN_SHIFT, RW, P, reset 0
=======  ========  ========  =================================  =================================

MEAN_SHIFT is written through byte strobe 1. Like every programmed field,
it takes effect at the next accepted stripe start after a commit, and a
write is refused with SLVERR while COMMIT reads 1. A non-zero MEAN_SHIFT
that is written and read back tells the revisions apart, because ID is the
same in both.

6.3 Layout of the changed revision
----------------------------------

The changed revision's layout is made by an ECO script on the routed
database of the base revision, not by a new implementation. Its sign-off
configuration holds the ports, pins, pin order, outline, clock tree and
placement to those of the base revision, apart from the 32 flip-flops
that carry MEAN_SHIFT and the mean term, and allows at most 300 added,
removed, resized or moved instances. The new flip-flops join existing clock
leaves and scan chains, so the pins of section 2 are kept in both
revisions, and three chains of section 8 grow.

The changed revision of run 019 adds 261 instances to the base revision
of the same run (32 flip-flops, 222 gates, 4 buffers and 3 hold buffers)
and passed its own sign-off and the project's own checks. Its figures that
differ from the base revision's are given in the following table. Every
other figure of this document holds for both revisions.

.. list-table:: Figures of the changed revision, run 019.
   :header-rows: 1

   * - figure
     - base
     - changed
   * - setup slack, func SS
     - +17.6 ps
     - +22.6 ps
   * - hold slack, FF
     - +6.2 ps
     - +6.0 ps
   * - ``clk`` sinks at SS
     - 280.5 to 341.4 ps, mean 312.8 ps
     - 280.5 to 339.8 ps, mean 312.5 ps
   * - ``s_axil_aclk`` sinks at SS
     - 308.1 to 328.4 ps
     - 308.3 to 328.7 ps
   * - port hold against the window, FF
     - inputs +29.4 ps, outputs +22.4 ps
     - inputs +29.2 ps, outputs +24.2 ps
   * - power, typical corner
     - 46.88 mW
     - 46.96 mW
   * - static IR drop, VDD and VSS
     - 1.29% and 1.34%
     - 1.29% and 1.33%

The changed revision's worst setup path is a path of the base logic
(``u_regs/rd_addr_core[5]`` to ``u_regs/rd_value[5]``). The base
revision's worst path (``u_blend/slot_first_col[4]`` to
``u_blend/left_b[14]``, +17.6 ps) reads more than +22.6 ps in the changed
database, and the cause of that difference was not traced.

6.4 Spare pool
--------------

From release 1.2 the base revision carries 1,337 spare cells in 46 fixed
islands for changes in metal and vias alone (specification, section 9.1).
A later change takes a spare by moving its inputs from the island's TIELO
nets to the new signals. Spare flip-flops already sit on the ungated root
of their clock and in the scan chains, so they need no change to the tree or
the chains. ``make spare-report`` prints the islands and what is left in
each. The islands of run 020 stand as the following table shows (centres
in um, fixed from placement on).

.. list-table:: Spare islands of run 020.
   :header-rows: 1

   * - region
     - islands and centres
     - cells in each region
   * - threshold
     - 9, at x 94.3 to 104.4, y 102.9 to 113.7 (waist, beside the
       detail test)
     - 268, of 36 SLVT types with 20 SDFHx1 on ``clk``
   * - target
     - 1, at 80.2, 40.7 (south tier, beside ``u_blend/target``)
     - 19: 14 NOR2x1, 2 BUFx4f, 3 HB4xp67
   * - mean
     - 1, at 169.6, 98.7
     - 35: 15 SDFHx1, 15 AOI22x1, 2 INVx1, 3 HB4xp67
   * - context
     - 2, at 84.4, 107.5 and 81.9, 104.8
     - 47: 9 SDFHx1, 18 INVx1, 9 OA21x2, 9 AO21x1, 2 HB4xp67
   * - register
     - 3, at 79.1, 211.7 (address registers), 84.2, 134.2
       (programmed shifts) and 78.5, 176.1 (read value)
     - 68, with 5 SDFHx1 on ``clk`` and 4 on ``s_axil_aclk``
   * - general
     - 30, on a 29 um grid from 18.1 to 163.1 in x and 15.4 to 218.7 in y
     - 900, each island 2 SDFHx1, 6 INVx1, 4 NAND2x1, 4 NOR2x1,
       3 AOI22x1, 3 OAI22x1, XOR2x1, XNOR2x1, FAx1, 2 BUFx2, BUFx4f,
       HB1xp67, HB4xp67, in the flavour of the logic around it

7. Power
========

7.1 Supplies and bumps
----------------------

The block has two supply pins, ``VDD`` and ``VSS``, each reached on 30
straps of the M9 mesh (section 2). The nominal supply is 0.7 V. The static
drop is computed for supplies that enter from above through one bump per
rail every 50 um, each on a pad of 16 um square (Duisburg-PRS Portrait
Retouch Smoother specification, section 9, and Duisburg-PRS Floorplan
Notes, section 2.2). The bump centres behind the ``[power]`` sources of the
sign-off configuration are given in the following table, in the block's
coordinates.

=====  ====================================  ===========================================  =====  ===========
Rail   Columns at x (um)                     Rows at y (um)                               Bumps  Feed points
=====  ====================================  ===========================================  =====  ===========
VDD    3.976, 53.976, 103.976, 153.976       14.075, 64.075, 114.075, 164.075, 214.075    20     130
VSS    28.976, 78.976, 128.976, 178.976      14.075, 64.075, 114.075, 164.075, 214.075    20     126
=====  ====================================  ===========================================  =====  ===========

Each bump feeds its rail at every crossing of that rail's M9 and M8 straps
under its pad, and the solver takes these points as ideal supplies. The
pads of the west and east columns stand partly outside the core and have
fewer feed points. A parent that places its bumps elsewhere must repeat the
analysis.

7.2 Power
---------

The sign-off of run 019 measured 46.88 mW for the base revision and
46.96 mW for the changed revision at the typical corner, with the activity
of the workload run of the testbench in the functional mode. ``make
power-breakdown`` splits the base revision's figure by part from the
sign-off's own per-instance report, as given in the following table.

=========================================  ==========  ==========
Part                                       Release     Release
                                           1.1 (mW)    1.0 (mW)
=========================================  ==========  ==========
Clock port buffers and root delay chains   0.04        0.04
Clock H-tree buffers                       0.77        1.43
Clock branch buffers                       0.39        0.93
Clock leaf buffers and leaf nets           4.32        7.11
Split and SRAM clock gates                 1.77        1.36
Flip-flops, clock pins                     3.02        5.69
Flip-flops, data                           1.80        2.25
Logic, data buffers, inverters             5.85        6.24
SRAM macros, from their Liberty views      7.22        7.22
SRAM macros, added per macro               21.70       21.70
Total                                      46.88       53.96
=========================================  ==========  ==========

The release 1.0 column is run 017, a rebuild of release 1.0 that gave the
53.957 mW of run 016. The added macro power is the specification's 0.9 mW
for each of the 17 256x64 macros and 1.6 mW for each of the four 256x128
macros. Standard-cell leakage is 0.31 mW of the total.

7.3 Static drop
---------------

The specification limits the static drop to 3% of 0.7 V (21 mV) per rail.
The drop counts from the bump feed points, so whatever the package and the
chip's own supply network lose above them adds to it. Because the drops of
the levels add, the limit is the budget of the whole supply path. The drop
of run 019's base revision at its measured power, and the share of that
budget that it takes, are given in the following table.

=====  =========  ===========  ============  ===================  ==================================================
Rail   Drop (mV)  Share of     Share of the  Left above the       Worst load, at x, y (um)
                  0.7 V        budget        bumps (mV)
=====  =========  ===========  ============  ===================  ==================================================
VDD    9.03       1.29%        43%           12.0                 ``clkbuf_4_5__f_clk`` (113.724, 24.57)
VSS    9.34       1.34%        44%           11.7                 ``clkbuf_4_5__f_clk`` (113.724, 24.84)
=====  =========  ===========  ============  ===================  ==================================================

Release 1.0 (run 013) dropped 9.78 and 9.92 mV at 53.96 mW.
The split of the drop by layer is given in the Duisburg-PRS Floorplan
Notes, section 2.3.

8. Scan
=======

The block has eight scan chains and one scan enable, with every scan port
on the south edge (section 2). The chains of run 019's base revision,
traced on its final netlist and shifted by ``make scan-shift``, are given
in the following table.

=====  ===============  ================  ===============  ===========  ========
Chain  Input            Output            Clock            Flip-flops   Inverts
=====  ===============  ================  ===============  ===========  ========
0      ``scan_in[0]``   ``scan_out[0]``   ``clk``          1,581        yes
1      ``scan_in[1]``   ``scan_out[1]``   ``clk``          1,579        yes
2      ``scan_in[2]``   ``scan_out[2]``   ``clk``          1,581        yes
3      ``scan_in[3]``   ``scan_out[3]``   ``clk``          1,582        no
4      ``scan_in[4]``   ``scan_out[4]``   ``clk``          1,583        yes
5      ``scan_in[5]``   ``scan_out[5]``   ``clk``          1,585        yes
6      ``scan_in[6]``   ``scan_out[6]``   ``clk``          1,568        no
7      ``scan_in[7]``   ``scan_out[7]``   ``s_axil_aclk``  162          no
=====  ===============  ================  ===============  ===========  ========

In the changed revision of run 019 the 32 new flip-flops join chains 3, 4
and 6, which then hold 1,594, 1,593 and 1,578 flip-flops with the same
polarity as before. Its other chains are those of the base revision.

ASAP7 scan flip-flops have only an inverting output, so a chain with an odd
number of flip-flops inverts its data. The check shifted a pseudo-random sequence through all eight chains for 3,234
cycles at 10 ns on both clocks,
with both resets released, and every output followed with the traced
length and polarity.

``scan_en`` is high during shift and must be low in functional operation.
It also drives the test enable of every clock gate, the SRAM wrapper gates
included, so every gated clock runs while it is high. In the shift mode
both clocks come from the tester at 10 ns with aligned edges, and the port
budgets of section 5.1 apply. No capture or at-speed test mode is
constrained apart from the functional mode. In the shift mode the sign-off
of run 019 found a smallest setup slack of 6,278 ps (``scan_en`` to a
clock gate at the slow corner) and a smallest hold slack of 6.2 ps at the
fast corner. In the functional mode ``scan_out`` follows the last
flip-flop of each chain and carries no defined value.

9. SRAM views
=============

The 21 macros are ASAP7 fakeram macros, 17 ``fakeram_256x64`` and four
``fakeram_256x128``. Their views are an abstract (LEF) and a Liberty model
at the typical corner only, and they have no layout. Every figure that
rests on them is an estimate, as given in the following table.

.. list-table:: Figures that rest on the SRAM views.
   :header-rows: 1
   :widths: 22 48 30

   * - figure
     - what the view contributes
     - estimate in run 019
   * - macro timing
     - The typical delays and checks are used at every corner, with a
       derate of 10% each way. Every input carries the view's hold time of
       50 ps.
     - every setup and hold slack of a path to or from a macro, and the
       macro clock period checks
   * - clock tree
     - The 21 macro clock pins are sinks with the pin load of the view.
     - the ``clk`` arrivals of section 3.1
   * - macro power
     - The Liberty view gives 7.22 mW, and the specification adds 0.9 mW
       per 256x64 and 1.6 mW per 256x128 macro.
     - 28.92 of the 46.88 mW of section 7.2
   * - macro IR drop
     - The macro currents follow the power above. The solver joins all
       supply bars of a macro at its pin, so no drop is computed inside a
       macro.
     - VDD 1.29% and VSS 1.34% of section 7.3
   * - DRC and LVS
     - Each macro is a black box, taken as its LEF pins.
     - no marker inside a macro can be seen
   * - simulation
     - The testbench and the scan shift check use behavioural models of the
       macros.
     - the bench and scan results

The port timing of section 5 passes through no macro, because every port
is registered at the boundary.

10. Not checked
===============

Both revisions of run 019, release 1.1, passed sign-off (SIGNOFF PASS)
and the project's own checks in ``make signoff``, and passed ``signoff run
--release``. So did both revisions of run 016, release 1.0. The following
items are open or were not checked. What was not checked on the views
themselves is given in section 1.5.

* No earlier set of views exists for the layout of release 1.1, so the
  views of run 019 were compared with none.
* The neighbours' real arrivals at the fast corner are not known to the
  block. Section 5.3 assumes that their window shrinks with this block's
  tree.
* The drop is static only, with ideal supplies at the bump feed points. No
  package, no dynamic drop and no electromigration limit was checked.
* The power is taken at the typical corner from a simulation without cell
  delays, so glitch power is left out.
* The DRC deck ran on 88 of the die's 437 windows, and 53,509 markers in 17
  rules that stock blocks break too were not judged (base revision of run
  019). ASAP7 has no LVS deck, so LVS traced the metal and vias of the GDS
  to the cell pins and extracted no device. The kit has no antenna rules.
* Equivalence and the rtl check compare with ``scan_en`` at 0 and leave the
  scan outputs out. On the base revision of run 019 the rtl check proved
  36,090 of its 36,207 compare points, and the other 117 rest on 64 random
  runs of 20,000 cycles, which found no difference. Scan was checked by
  shift simulation only. No test patterns were generated and no fault
  coverage was measured.
