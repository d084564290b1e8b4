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
changed revision with ``make views RUN=eco``. Each view is made in an
OpenROAD session of its own, one after another, and make redoes a view when
its database, its constraints or its script change. The whole set of run 009
takes about five minutes.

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

The abstract blocks every layer that holds a shape, M1 to M9 and the
threshold layers, over the whole outline of 182.952 x 228.150 um. A parent
connects only at the signal pins of section 2 and at the M9 supply straps.
The netlist is identical to the flow's ``6_final.v`` of run 009.

1.2 Parasitics
--------------

ASAP7 ships one set of extraction rules, so one extraction gives the
parasitics of every corner and the three SPEF files have the same content.
For run 009 they match the flow's ``6_final.spef`` apart from the date line.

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
``s_axil_bresp[0]``, ``s_axil_rresp[0]``) and ``scan_en``. The table below
gives a few values of run 009 at a load of 1.44 fF, for a first comparison
at the parent.

.. list-table:: Model values of run 009.
   :header-rows: 1

   * - arc
     - SS (ps)
     - FF (ps)
   * - ``clk`` insertion, least to most
     - 238.4 to 326.0
     - 165.9 to 235.6
   * - ``s_axil_aclk`` insertion, least to most
     - 289.8 to 325.6
     - 171.2 to 190.9
   * - ``s_axis_tvalid`` setup to ``clk``
     - -0.2
     - -62.9
   * - ``s_axis_tvalid`` hold to ``clk``
     - 83.4
     - 96.2
   * - ``clk`` to ``m_axis_tvalid``
     - 428.6
     - 278.7
   * - ``s_axil_aclk`` to ``s_axil_rvalid``
     - 438.7
     - 254.4

1.5 Not checked
---------------

The views inherit the open items of their run. For run 009 these are the
setup, slew, routing, DRC and LVS figures listed in ``signoff/pending``, so
its GDS is not clean. The abstract has not been read by a router at a
parent, and the timing models have not been compared with a flat timing run
of the block at a parent. The SPEF files were compared only with the flow's
own extraction. No view was made for the typical corner apart from its SPEF.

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
centres along the side in run 009, on a pitch of 0.096 um within each
group. The pins are listed by side in the following table.

.. list-table:: Signal pins of run 009 by side, in order.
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
as given in the following table.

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
