.. ============================================================================
.. 015-eco-round.rst : run 015, the ECO repaired on estimated wires
.. ============================================================================

==================================
015 ECO with estimated wires
==================================

Run 015 applies the MEAN_SHIFT change to run 013's routed database again,
with ``make signoff-eco`` at commit ed99d54 and 8 threads (``make -o
eco-synth``, since the patched RTL's netlist of run 014 was unchanged). It answers run
014, which missed setup by 31.4 ps and slew on 16 pins because its repair
timed the new nets without wire.

Changes
=======

* Each net whose pins the edits changed (385 nets, the new ones among
  them) is estimated from its placement before repair, and every other
  net keeps its extraction. Before routing, repair uses a setup margin of
  20 ps, below the base revision's own worst slack of +30.5 ps, so that no
  base path is touched. On run 014's routed change, a placement estimate
  of every net had read the worst slack as -17.7 ps against -31.4 ps from
  the extraction, and the margin covers that difference.
* After routing, the change is timed on its own extraction. If anything
  still misses, a second round repairs it with the extraction and routes
  again. In run 015 nothing missed, so the second round did not run.
* The register block's new logic takes the active-high core reset from
  the nearest leaf of its buffer tree (``u_regs/net15470``), where run
  014 tied it to the reset register's output.
* The routed database is written before extraction. Extraction drops the
  router's min-area patches, and a first run of this round, which wrote
  the database after it, failed routing (20,225 M2 min-area markers), DRC
  and LVS (15 wires missing from the GDS), while its timing and slew
  passed.

Two OpenROAD traps were met on the way. Repair stops with EST-0104
("inconsistent parasitics state") unless the incremental global route is
started before the first placement estimate, and again after the edits
unless the whole design is estimated and the extraction read once more.

Result
======

The stage log shows the repair and the count by kind:

.. code-block:: text

   eco: core reset for the register block from u_regs/net15470
   eco: 32 flip-flops and 225 gates added
   eco: 385 nets with changed pins timed with placement estimates
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 1 nets.
   [INFO RSZ-0040] Inserted 1 buffers.
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0033] No hold violations found.
   eco: routed
   worst slack max 4.8
   worst slack min 5.2
   eco: 0 misses
   eco: routed: cells added 261, removed 0, resized 0, moved 0, total 261

The slew repair buffered ``u_regs/rd_req``, whose output had gained the
new read decode (243 ps estimated). The one resized cell is new. The 261
instances are 32 SDFHx1 flip-flops, 4 buffers (3 BUFx3, 1 BUFx4f) and 225
gates, with no hold buffer and no base cell removed, resized or moved.

The sign-off of the changed revision (``signoff run
signoff/prs_top_eco.toml``) passed every check but the record, which
stood in ``signoff/pending`` because ``runs/signoff.csv`` had no row of
the changed revision yet:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 310 s
   PASS  electrical   13 of 13 items passed, 358 s
   PASS  slack        36 of 36 items passed, 365 s
   PASS  lvs          7 of 7 items passed, 513 s
   PASS  equiv        6 of 6 items passed, 756 s
   PASS  drc          3 of 3 items passed, 797 s
   PASS  routing      5 of 5 items passed, 892 s
   PASS  rtl          7 of 7 items passed, 1015 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN prs_top-eco (not signed off): 29 passed; open: record; not applicable: antenna, rebuilt, levels, faults

With the row removed, ``signoff run signoff/prs_top_eco.toml --record``
on the same database (at the commit that records run 015) passed:

.. code-block:: text

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prs_top-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +4.8 ps (func, SS), hold +5.2 ps (FF), shift setup
+6,301.7 ps, IR drop VDD 1.40% and VSS 1.42%, power 54.04 mW, 95,789
placed cells of 12,681 um2, 579,071 um of wire, the ECO goal at 261 of 300.

The worst path still runs from ``u_blend/mean_shift[1]`` through the
threshold sum and compare to ``u_blend/target[3]``, 19 levels, now with
4.8 ps to spare.

The own checks passed on the changed database (``build/own_checks_eco``):

.. code-block:: text

   clk              11112     296.4     320.2     346.9      50.5     374.6
   s_axil_aclk        162     306.3     310.2     317.3      10.9     340.6
   inputs        92       26.2         0  scan_in[3]
   outputs       59       28.2         0  s_axil_rdata[20]
   SLVT share, final          24.0%, 23015 of 95789              <= 35%       pass

Scan shift passed through all eight chains, with the new flip-flops in
chains 3, 4 and 6 (1,592, 1,590 and 1,583 flip-flops), and four-state
passed. The table gives the columns of the clock check as min, mean, max,
skew and late arrival in ps at SS, and the port hold lines at FF.

Comparison with run 014:

.. list-table:: Changed revision, runs 014 and 015.
   :header-rows: 1

   * - figure
     - run 014
     - run 015
   * - ECO instances
     - 263 (4 hold buffers)
     - 261 (4 buffers)
   * - setup, func SS
     - -31.4 ps on 9 endpoints
     - +4.8 ps
   * - hold, FF
     - +5.5 ps
     - +5.2 ps
   * - slew pins over 200 ps
     - 16
     - 0
   * - clk sinks at SS
     - 298.3 to 348.9 ps
     - 296.4 to 346.9 ps
   * - power
     - 54.04 mW
     - 54.04 mW

Release checks
==============

At commit 05a8040, ``signoff run --release`` was run on the databases of
run 013 (``signoff/prs_top.toml``) and run 015
(``signoff/prs_top_eco.toml``):

.. code-block:: text

   SIGNOFF PASS prs_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS prs_top-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

These runs are not the release, which needs ``make signoff`` from a clean
checkout with the ECO and hand-off steps in it. Run 015 was made in a
build folder that already held run 013 and run 014's synthesis of the
patched RTL.
Run 016 (the run record 016 Release 1.0) then made the release from a
clean checkout of commit 4f17c2d and gave the same changed database.

Not checked
===========

The 4.8 ps of setup slack is thin. It rests on one set of extraction
rules for every corner, as the base revision's does.
