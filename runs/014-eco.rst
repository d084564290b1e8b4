.. ============================================================================
.. 014-eco.rst : run 014, the functional change as an ECO on run 013
.. ============================================================================

==================================
014 Functional change by ECO
==================================

Run 014 applies the MEAN_SHIFT change (specification section 8) to run
013's routed database with ``make signoff-eco`` (``flow/eco.tcl`` and
``flow/eco_edits.tcl`` at commit c137143), at 8 threads. The base
database is copied into ``build/flow/eco`` first, so run 013 stays as it
was. The patched RTL was synthesized by ``make eco-synth`` into the
netlist that equivalence compares against.

Method
======

No tool computes the functional patch, so the edits are written by
register name. Every cell and net is found by query in the base database.

* 32 scan flip-flops are added with the RTL's register names: MEAN_SHIFT
  in the register block (``prog_mean_shift``), its active and
  output-context copies in the sequencer, and the blend unit's copy, the
  local mean at stage 9 and 10 (``mean_s9``, ``mean_s10``). Each sits on
  the clock leaf of the nearest register of its enable group (for example
  ``mean_s9`` on a split gate of ``square_sum1``), so the clock tree gains
  sinks and no cells.
* The sequencer's new registers load exactly when bit 0 of the gain shift
  does. Their next-state gates are copied from that bit's, with its
  registers swapped for the new ones, and the enable and reset nets are
  shared.
* The detail test with the mean term, the nine next targets, and the
  MEAN_SHIFT write and read come from ``eco/mean_delta.sv``, mapped to
  SLVT cells by ``make eco-delta``. The old test's gates stay in place
  without loads, so that no start cell is removed.
* The new flip-flops go into the scan chains just ahead of a reference
  register of their group.

Only new cells are legalised, with every start cell locked. Repair then
runs with no setup margin, without buffer removal or cloning, so that the
base revision's cells keep their sizes and places.

Trials
======

The script was tried through placement on run 012's database. Its
equivalence with the patched netlist of the RTL of that run passed
(``signoff run signoff/prs_top_eco.toml --only equiv,frozen``, 6 of 6 and
7 of 7 items), and scan shift passed through every chain with the new
flip-flops in it. Two faults of the first trials were fixed on the way:

* A full-adder mapping of the threshold sum saved 13 cells but built a
  ripple chain of 17 adders, 126 ps short of setup. ABC's own mapping is
  kept.
* The test, mapped to RVT cells, came to 770 ps at the slow corner against
  some 650 ps of room. In SLVT cells it takes 465 ps.

On run 013's database the old test's gates had another shape (two shared
nets into an AOI21 per bit, where run 012 had one net into an AND2), so
the edits no longer reuse them and the delta module gives the next
targets itself.

The first detailed route of the run kept every untouched wire and routed
the 391 nets with changed pins. The router took all nets through track
assignment and reported 2.2 million violations in its first pass, and the
run was stopped. The stage now routes every signal wire again inside its
guides, as the repair stage does, and only the touched nets get new
guides.

Result
======

The change came to the following instances, as the script counts them
against the base database (``eco:`` lines of the stage log):

.. code-block:: text

   eco: 32 flip-flops and 227 gates added
   eco: cells added 263, removed 0, resized 0, moved 0, total 263
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 4 hold buffers.

The full detailed route took 45 minutes and ended with no violation. The
stage's own timing on the routed database, with extracted parasitics, and
sign-off agree:

.. code-block:: text

   eco: routed
   worst slack max -31.4
   worst slack min 5.5
   tns max -80.8
   FAIL  slack        35 of 36 items passed, 402 s
           fail setup/func/SS: -0.031371 ns (at least 0), u_blend/mean_shift[0]$_DFFE_PP_/QN to u_blend/target[3]$_SDFFCE_PN0P_/D; 9 of 25021 endpoints miss, by 0.08081 ns in all
   FAIL  electrical   9 of 13 items passed, 389 s
           fail slew/func/SS: 16 pins over; worst eco_cell_473/A 0.3243 ns (at most 0.2), eco_cell_461/C 0.3208 ns (at most 0.2)
   SIGNOFF FAIL prs_top-eco (not signed off): 27 passed; failed: slack, electrical, record

The worst path leaves ``u_blend/mean_shift[0]``, whose output drives 14
loads and an inverter of 15, with 138 and 144 ps of slew once routed, and
runs 19 levels through the threshold sum and compare. The repair before
routing timed the new nets without wire, so it found no setup violation
and no slew pin. The slew pins are all on new nets. One is the core reset
register's output, to which the MEAN_SHIFT logic was tied at the root of
the reset tree, far from its loads. The third failure, ``record``, is the
missing row of the changed revision in ``runs/signoff.csv``.

Everything else passed: the frozen layout (7 of 7 items, with the 32 new
clock sinks listed by name), equivalence with the patched RTL's netlist
and the rtl check, LVS, DRC, routing, the bench and gate-level runs, IR
drop (VDD 1.40%, VSS 1.42%) and power (54.04 mW). The own checks passed
on the changed database:

.. code-block:: text

   clock            sinks    min ps   mean ps    max ps   skew ps   late ps
   clk              11112     298.3     321.4     348.9      50.6     376.5
   s_axil_aclk        162     307.2     310.9     317.9      10.7     341.3
   inputs        92       23.6         0  scan_in[3]
   outputs       59       27.4         0  s_axil_rdata[20]
   SLVT share, final          24.0%, 23018 of 95791              <= 35%       pass

Scan shift passed through all eight chains, the new flip-flops in chains
3, 4 and 6 (1,592, 1,590 and 1,583 flip-flops). Four-state passed.

The full reroute moved the clk tree's latest sink from 347.0 to 348.9 ps,
1.1 ps inside the window.

Next round
==========

The misses need a second ECO round, which was not run:

* give each new net a wire load from its placed length before repair, so
  that repair sees the slew and delay that routing brings;
* take the core reset from a leaf of its buffer tree near the new logic;
* repair once more on the routed database with extracted parasitics, and
  route again.

The disturbance budget leaves 37 instances for that round.

The round was run as run 015 (``runs/015-eco-round.rst``).
