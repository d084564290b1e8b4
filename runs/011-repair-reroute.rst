.. ============================================================================
.. 011-repair-reroute.rst : runs 010 to 012, repair and reroute of run 009
.. ============================================================================

==============================
011 Repair and reroute
==============================

Runs 010, 011 and 012 repeat only the repair stage of run 009, on its
routed database (``5_2_detail.odb``), with the RTL of commit 17889b5 and
the flow of run 009 up to detailed routing. Each was built with
``make finish RUN=r0NN`` from a copy of run 009's folder, at 8 threads.
Run 009's misses after its repair were setup -15.8 ps, 37 slew pins, and
the routing, DRC and LVS markers of the router patches that the stage
lost by extracting before it wrote its database.

Run 010
=======

Run 010 wrote the database before extracting (commit f4b0f4d) and raised
the setup margin to 25 ps. Repair reached +28.5 ps with extracted
parasitics, and the stage then destroyed every signal wire and ran a new
global route and a full detailed route. Sign-off
(``build/signoff/r010_full``) found routing, DRC and LVS clean, so the
patch loss was the only cause of those rows, but setup read -56.9 ps
(TNS -308.8 ps) and 22 pins broke the slew limit. Run 010 is not in
``runs/signoff.csv``.

Run 011
=======

The new global route of every net in run 010 gave many untouched nets
other paths, so the stage now opens an incremental global route before
the repair, gives new guides only to the nets that repair touched
(``global_route -end_incremental``), and routes every signal wire again
inside its guides. The same stage recentres the clk window: one delay
buffer on the clk root, its flavour chosen for the routed mean.

.. code-block:: text

   repair: mean arrival of clk 291.5 ps, target 315.0 ps
   repair: mean arrival of clk 308.6 ps, target 315.0 ps
   repair: last clk delay buffer BUFx2_ASAP7_75t_R, mean arrival 313.0 ps
   [INFO RSZ-0038] Inserted 123 buffers in 78 nets.
   [INFO RSZ-0032] Inserted 247 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.

With the neighbours locked, the new delay buffer stayed off the site grid
(DPL-0006), so a second legalization pass without locks follows when
``check_placement`` fails. It moved cells by 4.2 um in all.

The detailed route ended clean in 42 minutes, and LVS then passed in
sign-off. The clock window closed:

.. code-block:: text

   clock            sinks    min ps   mean ps    max ps   skew ps   late ps
   clk              11080     273.7     315.5     341.6      67.8     367.2
   s_axil_aclk        162     294.5     307.7     316.7      22.3     340.2
   arrival window           0 outside      270.0 to 350.0 ps  pass

Setup got worse, to -63.1 ps in the stage's own report and -63.1 ps in
sign-off (13 endpoints), with 31 slew pins at SS. The worst path runs
through ``u_regs/wire19141``, an HB1xp67 delay cell of 141 ps with 288 ps
of output slew, which ``repair_design`` had used as a wire buffer. The
stage freed the kit's hold buffers before ``repair_design`` (as in runs
009 and 010), so the slew repair took them as buffers. Run 010's loss
after the reroute has the same part in it. The hold buffers are now freed
only for ``repair_timing -hold``.

The sign-off of run 011 was stopped after its timing, electrical, LVS and
structural checks, to leave memory for run 012's detailed route.

.. list-table:: Repair stage runs on run 009's routed database.
   :header-rows: 1

   * - run
     - reroute
     - setup (ps)
     - slew pins at SS
     - routing, DRC, LVS
     - clk window (ps)
   * - 009
     - new global route, patches lost
     - -15.8
     - 37
     - 6,801 routing markers
     - 251.9 to 325.2
   * - 010
     - new global route
     - -56.9
     - 22
     - clean
     - 174.0 to 228.2 at FF (SS not read)
   * - 011
     - old guides, hold buffers as wire buffers
     - -63.1
     - 31
     - LVS clean (routing and DRC not run)
     - 273.7 to 341.6

Run 012
=======

Run 012 repeats run 011 with the hold cells freed only for hold repair
(commit e83bcd6). Repair added the same clk delay buffer, 123 slew
buffers in 78 nets and 247 hold buffers, and resized 15 cells. The
detailed route ended clean in 44 minutes (peak 33.2 GB). The stage's own
report after the reroute, and sign-off on the final database:

.. code-block:: text

   repair: after
   worst slack max -16.7
   worst slack min 5.1
   tns max -61.0

   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.016727 ns (at least 0), u_regs/commit_pending$_SDFFE_PP0P_/QN
         to u_seq/_4709__split3/ENA; 4 of 24949 endpoints miss, by 0.06103 ns in all

The slew limit, LVS and the clk window now pass. The four missing paths
are the ones of run 009: ``commit_pending`` launches at 333 ps, fans out
through a BUFx10 to 29 loads, and passes some twenty gates of the
sequencer's gate-enable logic before the clock-gating check of a split
gate. The repair stage cannot gain the last 17 ps on them without new
logic, so the next step is in the RTL: register the commit decision one
cycle earlier or take the gate enable from a flip-flop.

Own checks on run 012, run with ``RUN=r012 scripts/own_checks.sh ...``:

.. code-block:: text

   clock            sinks    min ps   mean ps    max ps   skew ps   late ps
   clk              11080     273.4     315.4     340.6      67.2     367.4
   s_axil_aclk        162     294.6     307.8     316.5      21.9     339.9
   both             11242     273.4               340.6      67.2
