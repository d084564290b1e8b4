.. ============================================================================
.. design_review.rst : Duisburg-PRS review findings and their cover
.. ============================================================================

==============================
Duisburg-PRS Design Review
==============================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through
it. Each row below gives the failing case, its severity, the fix and the test
or run that covers it. Rows R1 to R13 come from the review of the plan, rows
S1 to S4 from a second reading of the plan against the requirements, and
rows D1 to D4 from the review of the plan's revision after the first full
pass (run 006). Row S5 is a case of the second reading that the table
lacked. Rows P1 to P3 come from the review of the power change of release
1.1 (load enables in the quarter-scale units and a tree sized for its
loads), worked on the placed and clock-tree database of that change (run
018 at its first tree). Every P figure is a placement estimate. Rows M1 to
M3 come from the review of the spare pool and the metal-only change in the
plan, and rows M4 to M10 from the review of their derivation in the
specification (section 9.1 and 9.2) and the pool table of
``flow/spare_pool.tcl``. Rows M11 to M13 are faults of the metal-only
change that its equivalence check found on the edited, unrouted database
of run 021, fixed in the same run. Rows M14 and M15 were found on run
021's final database when its build was resumed (run 022), and row M16
on the change's routes of runs 022 and 023.

.. list-table:: Review findings.
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - With ``bready`` registered at the pin, a master that holds ready high
       takes two write responses for one write, and one that raises ready a
       cycle late can lose a pulsed response (same for R).
     - high
     - ``bready`` and ``rready`` feed the next state of ``bvalid`` and
       ``rvalid`` directly.
     - bench: ready tied high, ready one cycle late, random stalls, one
       response per request assertion
   * - R2
     - Stripes sent back to back lose every second stripe when a vertical
       gap of D rows is required, and the rate falls to 0.53 pixel per clock
       for 64 x 16 stripes.
     - high
     - The flush runs with the next stripe's first rows, each pipeline
       section carries its own context, and only a narrower stripe needs a
       gap (spec 2.2).
     - bench: workload of equal stripes with no gap (pixels_per_clock),
       narrower stripe at the minimum gap and one cycle short
   * - R3
     - The taps were stated as rows r + D - 2 to r + D + 2, which are not yet
       received, and the sharing of one SRAM by the arriving row and row
       r - 2 was not ruled.
     - medium
     - Taps r - 2 to r + 2, D = 14, and read-before-write proved in spec 5.1.
     - bench: overwrite assertion in the line SRAM model
   * - R4
     - The west column of the floorplan needed 210 um in a core at most
       200.8 um tall.
     - high
     - Two 84 um tiers with a waist, partial-sum SRAM in the north tier.
     - floorplan derivation, placement of the full design
   * - R5
     - Rows were 68% full before halos and scan, 76% with scan, leaving no
       ECO room.
     - high
     - Utilization on the scan netlist over rows left after halos, logic in
       the channels of its SRAMs, 100 um2 held below 60% for the ECO.
     - floorplan check script, global-route overflow
   * - R6
     - Line channels were sized for 520 nets at their mouths, not the 320
       left once write data and address are shared.
     - medium
     - Channel width from 320 nets and the tracks of M3, M5 and M7.
     - global-route congestion per channel
   * - R7
     - A 700 ps stage budget assumed ideal clocks.
     - medium
     - Stages of about 590 ps, 100 ps of extra setup margin before the tree.
     - placed slack at the slow corner
   * - R8
     - Clock pins on opposite edges gave about 200 ps between the trees at
       the 2:1 transfers.
     - medium
     - Both clock pins side by side at the north edge, ``s_axil_aclk`` root
       delayed to the mean arrival of ``clk``, skew measured across clocks.
     - clock script on the routed database
   * - R9
     - A ``tuser`` pixel in the first cycle after reset met a sequencer still
       in reset and was lost.
     - medium
     - Reset tree as deep as the input registers (two stages), first
       accepted cycle stated in interface 5.1.
     - bench: transfer in the first cycle after each reset
   * - R10
     - Inferred clock gates dropped a synchronous reset whose register's
       enable was low.
     - medium
     - A gated register's reset is in its gate's enable.
     - bench: each reset with enables low, gate-level simulation,
       equivalence
   * - R11
     - A stripe start during the flush reloaded the active registers under
       the old stripe, and separate register writes could fall on either
       side of a stripe start.
     - medium
     - Per-section contexts and a commit bit.
     - bench: commit before a stripe, writes without commit, stripe start
       during the flush
   * - R12
     - The functional change needs six flip-flops, not three.
     - medium
     - Plan restated, trial patch counted.
     - trial patch count
   * - R13
     - With stripes back to back the block is never idle, so tables could
       never be written.
     - medium
     - Fixed reciprocal ROM, two ring-table banks, commit switches the bank.
     - bench: table writes during a stripe, commit at the next start
   * - S1
     - With the flush free-running and the next stripe one cycle late, a
       read and a write meet on one line SRAM at every word, and the two
       stripes need the quarter window at once.
     - high
     - Memory ports with fixed priority (reads first, writes queued), jobs
       with their own contexts and timers, and the first job of a stripe in
       row 9. The new stripe never overtakes the flush (spec 5.4).
     - bench: stripe starts at every gap modulo 24 and source pauses during
       the flush
   * - S2
     - The host could write the idle bank while the predecessor's flush
       still used it for its last quarter rows.
     - medium
     - COMMIT reads 1 until an overlapped flush ends, and table writes are
       refused with SLVERR meanwhile.
     - bench: table write while COMMIT reads 1
   * - S3
     - Row r in SRAM r mod 16 overwrote unread rows when the height was not
       a multiple of 16.
     - high
     - Row and quarter-row rings continue across stripes (spec 5.5).
     - bench: back-to-back stripes of heights 16, 20, 24 and 28
   * - S4
     - With only an upper limit on insertion delay, a tree of 150 ps changes
       the output 200 ps before a 350 ps neighbour captures it, and output
       hold fails.
     - medium
     - Open on the window: the tree targets a mean arrival of 310 ps and
       the clock script judges the window. Run 009 has 205 sinks below
       270 ps (mean 293.4 ps on the routed tree). Port hold against a
       neighbour at either end of the window is repaired with
       ``flow/repair.sdc`` and passes in run 009 at both corners (inputs
       +29.2 ps, outputs +25.6 ps at FF, ``make check-port-hold``).
     - clock script and port hold at both corners, after the tree
   * - S5
     - A STRIPE height that is not a multiple of 4 would leave a partial
       quarter row that no job completes.
     - medium
     - STRIPE writes with such a height are refused with SLVERR and leave
       the register unchanged (interface 3).
     - bench: registers runs write height 18 as a whole word and height 19
       through the height's byte strobe alone
   * - D1
     - Stripes A and B arrive back to back with bank Y committed. If COMMIT
       cleared at B's first pixel, a host that polls it and writes the idle
       bank X for stripe C would change the weights of A's last quarter
       rows, which are filtered during B's first rows.
     - high
     - COMMIT reads 1, and table and field writes are refused, until the
       last section that uses the old bank has switched (S2).
     - bench: the commit run's six back-to-back stripes, with the host
       writing the idle bank and COMMIT as soon as COMMIT reads 0
   * - D2
     - With only a programmed and an active copy, the new MEAN_SHIFT field
       of a stripe followed with no gap is applied to the predecessor's
       last rows, or the successor runs with a value written for the
       stripe after it.
     - high
     - The field has a copy in each stripe context up to the blend, like
       every blend field, at about twelve flip-flops.
     - bench of the changed revision: MEAN_SHIFT changed at every
       back-to-back stripe start, and the ECO's instance count
   * - D3
     - A tree aimed at a mean of 300 ps sits 10 ps below the centre of the
       270 to 350 ps window, so a spread of 76 ps that is within the skew
       limit still falls under the floor.
     - medium
     - The trees aim at a mean of 310 ps at the slow corner, and each run
       record gives the earliest and latest sink of each clock.
     - clock script on every routed run
   * - D4
     - Chains stitched by clock gate before the gates are split into local
       groups cross leaves of the tree again, so the hops need hold
       buffers.
     - low
     - The gates are split right after global placement, and the chains
       are then stitched group by group in the order of the split gates.
     - hold-buffer count of the closure runs against run 006's 7,316
   * - P1
     - With split gates and leaves slower than the SRAM gates, which skip
       the leaf, nine SRAM pins arrived at 255.9 to 266.9 ps and sixteen
       gated flip-flops at 264.0 to 270.0 ps at SS, under the window's
       floor. At SS the SRAM pins led the gated flip-flops by 35.4 ps on
       average, against 10.4 ps in release 1.0.
     - high
     - Split gates are sized from an RVT ICGx2 to SLVT ICGx2 to ICGx4 for
       40 ps of output slew, so a gate of a full group is no longer the
       slowest stage. An SRAM gate whose pin leads the mean of clk by more
       than 30 ps at SS gets a delay buffer at its clock input, one a
       round, so that the macro inputs keep their hold margin.
     - clock script at SS on the tree of run 018 (276.1 to 340.0 ps, no
       sink outside the window, no SRAM delay needed) and on the routed
       database; hold at the SRAM inputs at FF
   * - P2
     - Swapping a cell drops the wire of the nets on its pins, so the
       first sizing read every branch slew without wire: one branch read
       33.0 ps as sized and 69.3 ps on a fresh estimate, and 23 of 28
       branch buffers ended above the 40 ps target. The tree's skew was
       87.6 ps.
     - high
     - The sizing runs in rounds. Each round reads every slew on a fresh
       estimate before it swaps anything, and moves each cell over the
       target one size up. The stage log prints the worst slew of each
       round.
     - ``cts: sizing round`` lines of the stage log (40.0 ps after six
       rounds in run 018) and the clock script's skew (63.9 ps)
   * - P3
     - The clock-pin slew at TT behind RVT split gates was 55.0 ps at
       placement against the limit of 60 ps. Routing added about 8% in
       release 1.0, which would give about 59.5 ps.
     - low
     - None beyond the gate sizing of P1, which brings the gates of full
       groups to SLVT.
     - sign-off clocks check on the routed database

   * - M1
     - Release 1.1's thinnest threshold path met by +22.9 ps over about 19
       cells, mostly SLVT and placed beside their flip-flops. RVT spares
       (8 ps slower each at SS) placed at a unit's centroid would add
       140 to 170 ps, and a metal-only change can neither swap Vt nor
       resize.
     - high
     - Targeted spares are SLVT in the types that the change maps onto,
       placed beside the registers it touches, found by name. The change
       is mapped onto the placed pool and timed at SS before the base is
       routed, and the pool is moved or resized until the paths meet. The
       comparison is made beside its sources in the waist and one
       buffered net takes its result to a NOR2 beside each target
       flip-flop in the south tier.
     - ``make spare-trial`` on the clock-tree database; the changed
       revision's sign-off setup into ``u_blend/target`` and
       ``u_regs/rd_value``
   * - M2
     - SDFHx1 has only QN, so a recirculating AO22 inverts a held 1 every
       cycle. In release 1.1, 29 of the 32 new flip-flops took their load
       enables from gated leaves, which ungated spares do not have.
     - medium
     - A copy behind a gated group takes D from an AOI22 of the group's
       clock-gate enable with the source's QN and of the inverted enable
       with its own QN. The reserve is sized from the mapping with those
       muxes.
     - equivalence of the changed revision against the patched RTL
   * - M3
     - Tying every spare input ties a flip-flop's clock, scan enable and
       scan input as well, which leaves it unusable under a frozen tree
       and frozen chains, and a leaf does not exist before the tree is
       built.
     - low
     - Spare clock pins join the ungated net of their clock before the
       tree, QN drives the next scan input, and only the other inputs are
       tied.
     - ``make check-floorplan`` (every spare flip-flop on an ungated
       clock, on ``scan_en`` and in a chain, every other input tied);
       scan shift through every chain
   * - M4
     - The plan builds a register with a reset from NOR2 and AO22, while
       the specification copies the next-state gates of the context
       siblings (an inverter, OA21 and AO21 per bit), and the context
       islands hold only those. The copy is right only if the siblings are
       ungated and their gates take the load and reset from nets that the
       copy can share.
     - medium
     - The context copies follow ``act_gain_shift[0]`` and
       ``out_gain_shift[0]``, which are not gated, and whose next state is
       OA21 of the source, the shared load net and AO21 of the own value
       with the shared hold and reset nets. The ECO script stops if a
       sibling is gated. NOR2 and AO22 apply only to a gated register with
       a reset, which this change has none of.
     - equivalence of the changed revision
   * - M5
     - The 32 new registers are spares under pool names, so a check that
       pairs registers by name cannot prove ``target[8:0]`` or
       ``rd_value[10:8]``. Renamed spares would count as 32 removed and
       32 added cells in the frozen placement.
     - medium
     - Spares keep their names, so the frozen kinds see no cell change.
       Equivalence pairs renamed registers by their next-state functions,
       and the ECO log lists each RTL register with its spare.
     - equivalence and ``frozen`` of the changed revision's sign-off
   * - M6
     - The fallback of the plan is the all-layer script, which added 261
       instances in release 1.1, so it cannot pass the change's frozen
       placement and base layers with no exception for cells.
     - medium
     - A fallback runs with release 1.1's frozen table (ports, pins, pin
       order, outline, clock tree, placement with the new registers
       excepted) in a configuration of its own, and the metal-only item
       stays open.
     - none unless the fallback is used
   * - M7
     - The pool reopens the signed-off base after netlist freeze: 1,337
       spares as built (1,352 when the row was written) and their ties,
       113 more sinks of the tree, and a base
       re-closed from +17.6 ps of setup and +6.2 ps of hold. Until a later
       change uses them, the spares serve no function.
     - medium
     - The pool is recorded as a change after freeze, with its reason (a
       change after the base layers are released must go in by metal
       alone), and the base is closed and signed off again with the pool.
     - base revision's sign-off with the pool
   * - M8
     - Sixteen tied inputs to a TIELO were given as about 10 fF. At SS the
       heaviest sixteen of a general island are 22.1 fF of pins, which
       breaks the 23 fF limit with about 7 um of wire.
     - medium
     - At most ten inputs to a tie cell, 14 fF for the heaviest ten.
     - ``make check-floorplan`` (tie loads); sign-off capacitance on the
       base
   * - M9
     - The specification gave 1,335 spare cells, while the table sums to
       452 targeted and 900 general, 1,352, and the register region's
       logic to 52, not 50.
     - low
     - Figures corrected. The pool as built (437 targeted and 900
       general, 1,337) gives its count once, in section 9.1 of the
       specification.
     - ``spares:`` line of the placement log
   * - M10
     - The specification timed the change at the clock tree with placement
       estimates and gave no hold check, and paths that start at
       ``var_thresh`` and ``spread`` gain nothing from the SLVT spare
       flip-flops.
     - low
     - The trial reports every path into the touched endpoints, from any
       start, at SS and hold at FF, and the metal-only script times the
       change again on the routed base at both corners before its result
       is written.
     - ``make spare-trial``; the changed revision's sign-off
   * - M11
     - The MEAN_SHIFT write copies the next-state gates of
       ``prog_gain_shift[0]``, which loads under ``wr_strb_core[0]``. The
       patched RTL loads ``prog_mean_shift`` under ``wr_strb_core[1]``, so
       the copy writes the field with the wrong byte strobe. Found by
       equivalence on the edited database of run 021 (three spares differ).
     - high
     - Fixed: ``wr_strb_core[1]`` is a key of the copied cone in place of
       ``wr_strb_core[0]``.
     - equivalence of the changed revision on ``spare_trial.odb`` (run
       021: PASS, 6 of 6)
   * - M12
     - The read-back ORs the field into the D input of ``rd_value[10:8]``,
       whose next state is the read word only when ``rd_do`` is set and
       0 in reset. The OR also acts while the register holds and in reset.
       Found by the same run (``rd_value[10:8]`` differ).
     - high
     - Fixed: ``rd_do`` and the reset are found as the nets that the
       next-state gates of ``rd_ack`` and ``rd_value`` share, and each
       AO21 ORs the gated field only under ``rd_do & !reset``.
     - equivalence of the changed revision on ``spare_trial.odb`` (run
       021: PASS, 6 of 6)
   * - M13
     - Equivalence cannot pair the changed revision's registers by name.
       Synthesis of the base RTL merges ``sum1_column`` and
       ``sum2_column`` into one wide word and that of the changed RTL does
       not, and 22 spares standing for new registers are left unpaired.
       With ``eco/reference_names.py`` every register pairs, but 64 points
       of ``u_blend`` and one of ``u_mask_refiner`` stay undecided, which
       fails the check.
     - high
     - Fixed: ``make eco-reference`` (part of ``make eco``) writes the
       reference with the layout's names, and the sign-off reads it. With
       M11 and M12 fixed no point was undecided; why the column sums and
       squares of ``u_blend`` were undecided beside the faults was not
       traced.
     - equivalence of the changed revision on ``spare_trial.odb`` (run
       021: PASS, 6 of 6); ``make eco-reference-test``
   * - M14
     - The metal-only script's hold rounds took ``PRS_ECO_HOLD_MARGIN``
       (2) divided by 1,000 as the margin, as if OpenSTA read nanoseconds.
       The Liberty's time unit is the picosecond, so the margin was
       0.002 ps, and a rewired endpoint at +1 ps of hold would have
       passed. Its one detailed route costs as long as the base's, so a
       hold round after it doubles the change's run. Found by reading the
       script against a report of run 021's database.
     - medium
     - Fixed: the margins are given in ps. Hold is mended before the
       detailed route on the base extraction, with the new and rewired
       nets at their pins' load, which errs to the short side, for every
       rewired endpoint under ``PRS_ECO_PREROUTE_HOLD_MARGIN`` (10 ps)
       with 80 ps of setup slack; rounds after the route remain for what
       is still under 2 ps.
     - the ``eco:`` lines of the change's log (run 022: 8 spare delay
       cells before the route, endpoints at +2.5 to +9.9 ps)
   * - M15
     - The repair stage runs hold repair after ``repair_design``, so a
       hold buffer that it adds is not held to the slew limit. In run 021
       ``u_line_store/g_line[0].u_sram/hold19006`` (HB4xp67, RVT) drove
       an SRAM data pin at 265.4 ps against 200 ps, and the sign-off's
       electrical check failed on it in both modes.
     - medium
     - Fixed by the swap stage (``flow/swap.tcl``): a faster flavour of
       the same cell, with no move and no new wire, checked against hold
       and setup; the stage stops if a miss remains.
     - the sign-off's electrical check (run 022: 13 of 13);
       ``make swap-test``

   * - M16
     - The metal-only change's detailed route took every net with a guide
       through its passes and could move the neighbours of the nets it
       routed, so "only the nets whose pins changed are routed again" did
       not hold by construction. In run 022 that route stopped on nets the
       change had not touched: DRT-1231 at an island's tie net and
       DRT-0206 at the s_axil_aclk port net, and rerouting them went
       against the plan.
     - high
     - ``flow/eco_route.py``: every other signal net is held for the
       route as special wires of its own shapes (segments, vias and
       patches) and gets its wire object back afterwards, compared opcode
       by opcode. A held net that the router cannot pass is released and
       routed again inside its guides, and listed.
     - the ``eco_route:`` lines of the change's log (run 023);
       ``make eco-route-test``; the frozen check of the changed
       revision's sign-off

2. Power change, cases found consistent
=======================================

The review of the power change also worked the following cases on the
same database and found no fault. Hold at the SRAM inputs was +10.1 ps at
FF (release 1.0: +1.9 ps) and setup into them +171.4 ps at SS. Every
clock gate's test enable traces to ``scan_en``, so every newly gated
flip-flop shifts, and shift-mode hold at FF was +8.2 ps. None of the newly
enabled registers has a reset. The ``$_SDFFCE_`` cells among them load a
constant inside the enable, which matches the RTL, and Yosys's clock gating
leaves the ``$_SDFFE_`` cells (``word_pending``, ``pass_index``), whose
reset overrides the enable, ungated. The coefficient store takes the
``ab``, ``mean`` and ``base`` outputs only under their valids, and no
other module reads them. The power goal itself, port hold against the
window and anything routed were not part of that review.
