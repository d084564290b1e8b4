.. ============================================================================
.. 013-clean-rebuild.rst : run 013, the base revision from a clean checkout
.. ============================================================================

=====================================
013 Clean rebuild of the base revision
=====================================

Run 013 is ``make signoff`` on a fresh clone of commit 62d9372 with an
empty build folder, at 8 threads. It is the first run of the packed
register arrays, the pin order file and the sequencer change of 62d9372
through layout, and the first run of the whole flow in one go since run
009. It took 163 minutes, 139 of them to GDS.

The sequencer change answers run 012's only real setup miss (-16.7 ps on
four split clock-gate enables, from ``u_regs/commit_pending``). The gap
test now compares the flush count with both widths in parallel and the
commit flag only selects, and the last-column and last-row flags are
formed from registers with ``accept_start`` only selecting.

Flow
====

The stage times are given in the following table, from the stage logs.

.. list-table:: Stages of run 013.
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 1 min 36 s
     - 91,174 cells
   * - floorplan
     - 1 min 16 s
     - 51.8% of the core in cells (12,068 um2)
   * - global and detailed placement
     - 10 min 20 s
     - flow setup slack -23.3 ps (run 009: -50.3 ps)
   * - clock tree
     - 11 min 20 s
     - 612 hold buffers (run 009: 1,709)
   * - global route
     - 7 min 3 s
     - no overflow, flow setup slack -4.0 ps, TNS -12.3 ps
   * - detailed route
     - 42 min 2 s
     - 0 violations, 31.7 GB peak
   * - repair and reroute
     - 50 min
     - 0 violations
   * - finish and GDS
     - 6 min
     -

The repair stage read the routed database as follows:

.. code-block:: text

   repair: before
   worst slack max -18.3
   worst slack min -31.5
   repair: mean arrival of clk 286.8 ps, target 315.0 ps
   repair: mean arrival of clk 304.0 ps, target 315.0 ps
   repair: mean arrival of clk 320.5 ps, target 315.0 ps
   repair: last clk delay buffer BUFx2_ASAP7_75t_SL, mean arrival 317.4 ps
   [INFO RSZ-0038] Inserted 97 buffers in 63 nets.
   [INFO RSZ-0032] Inserted 260 hold buffers.
   repair: after
   worst slack max 30.5
   worst slack min 9.2
   tns max 0.0

The routed clk tree came out 28 ps early against its target this time
(run 009: 17 ps), so two delay buffers went on the clk root.

Sign-off
========

Sign-off in the same run passed 26 checks. It failed three, and none of
them on the design:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 280 s
           fail pending/setup/func/SS: nothing fails under the pending row prs_top:slack:setup/func/SS: remove the row
   FAIL  rtl          7 of 8 items passed, 1027 s
           fail pending/*: nothing fails under the pending row prs_top:rtl: remove the row
   FAIL  record       13 of 15 items passed, 0 s
           fail setup_slack_ns: 0.030515, recorded as -0.016727 (within 0.0178)
           fail wire_length_um: 5.7541e+05, recorded as 5.886e+05 (within 1.18e+04)

Setup and the rtl check are closed, so both pending rows were removed.
``runs/signoff.csv`` held run 012's figures. A second sign-off of the same
database, with the rows removed and ``--record``, wrote run 013's figures
(see the README for its verdict).

The measured figures are given in the following table, against run 012.

.. list-table:: Run 013 against run 012.
   :header-rows: 1

   * - figure
     - run 012
     - run 013
   * - setup slack, func SS
     - -16.7 ps (4 endpoints)
     - +30.5 ps
   * - hold slack, FF
     - +5.1 ps
     - +9.2 ps
   * - static IR drop, VDD and VSS
     - 1.44% and 1.31%
     - 1.40% and 1.42%
   * - power
     - 53.9 mW
     - 53.96 mW
   * - cells after synthesis, placed
     - 92,422 and 96,952
     - 91,174 and 95,528
   * - cell area
     - 12,801 um2
     - 12,647 um2
   * - wire length
     - 588,602 um
     - 575,407 um
   * - routing, DRC, LVS
     - clean
     - clean
   * - rtl check
     - 584 registers unpaired
     - pass

Own checks
==========

All five passed (``build/own_checks``):

.. code-block:: text

   clock            sinks    min ps   mean ps    max ps   skew ps   late ps
   clk              11080     296.4     319.6     347.0      50.6     374.6
   s_axil_aclk        162     306.1     310.3     317.3      11.2     340.7
   arrival window           0 outside      270.0 to 350.0 ps  pass
   inputs        92       23.0         0  scan_in[3]
   outputs       59       27.7         0  s_axil_rdata[20]
   check_port_hold: PASS at the fast corner
   utilization, floorplan     51.8% of 12068 um2                 52% target   report
   utilization, final         55.1% of 12834 um2                              report
   core aspect ratio          1.250                              <= 1.3       pass
   SLVT share, final          23.9%, 22809 of 95528              <= 35%       pass

Scan shift passed through all eight chains: seven on clk with 1,573 to
1,586 flip-flops and one of 162 on s_axil_aclk. Four-state passed.

The latest clk sink sits 3.0 ps inside the window's 350 ps edge, against
9.4 ps in run 012. The mean came out at 319.6 ps, 4.6 ps above the repair
stage's 315 ps target, where the second delay buffer left it. The window
passes, with little room at its top.
