.. ============================================================================
.. 024-release-1.2.rst : run 024, register interface mend and release 1.2
.. ============================================================================

================================================================
024 Release 1.2: register interface mended, both revisions again
================================================================

Three faults of ``prs_regs`` changed the RTL of both revisions, so the base
revision was laid out again and the changed revision made again on it. Run
024 is ``make finish NUM_CORES=8`` on a clean clone of commit b841aed (the
RTL mend) with an empty build folder, beside the locked files, on a machine
of 15 cores and 47 GB, followed in the same folder by the later commits of
this record (testbench, documents, flow and the stage ``sinks``) and
``make signoff NUM_CORES=8``. None of the later commits changes the RTL or
an input of a stage up to ``swap``, so their stamps kept those stages.

Register interface
==================

The readies of the AXI4-Lite engine were gated by the core reset sampled on
``s_axil_aclk``, two ``clk`` registers and one ``s_axil_aclk`` register
after the pin, so handshakes were taken up to five cycles into ``rst_n``
while the register block was already in reset from cycle k + 2. A
transfer held in the engine (AW without W, or a request behind a response
that ``bready`` or ``rready`` held) kept its state through the reset and was
served OKAY after it. The register decodes compared all twelve address
bits, so a register address with bits [1:0] set answered SLVERR, while the
table decode ignored them.

The readies now take the ``rst_n`` pin directly, so none is high at an
``s_axil_aclk`` edge from cycle k + 2 on. A transfer held in the engine
while the reset is seen on ``s_axil_aclk`` (the pin sampled there, or the
register block's reset level) is marked aborted and ends SLVERR without a
request to the core. The register decodes compare bits [11:2], so
``s_axil_awaddr[1:0]`` and ``s_axil_araddr[1:0]`` are unread and listed
under ``allow`` in both sign-off configurations.

The testbench's core reset check no longer allows handshakes until the
sixth cycle, nor OKAY for a write taken during ``rst_n``, and two new parts
(``unaligned`` and ``reset_edges``, Duisburg-PRS Verification, section 3.1)
run inside existing runs, since the design description allows twelve runs
and holds twelve. On the RTL of commit 75cc542 (the two files of
``prs_regs`` and ``prs_top`` named through ``RTL``) they gave the following
first failing lines. A run stops after 20 errors, so the lines of the later
cases came from a copy of the testbench with a higher error limit, which is
not kept. Every case passes on the mended RTL.

.. list-table:: Register interface tests on the RTL of commit 75cc542.
   :header-rows: 1
   :widths: 30 70

   * - case
     - failing line
   * - ``reset_core``, ``rst_n`` swept over a write
     - ``AXI4-Lite handshake (aw 1 w 1 ar 0) at cycle k + 2 of rst_n,
       sampled low from 66445 to 66446``, then ``write taken at 66475
       answered OKAY at 66485, after rst_n sampled low from 66474 to 66475;
       expected SLVERR``
   * - ``reset_edges``, 12-cycle ``rst_n``
     - ``AXI4-Lite handshake (aw 1 w 1 ar 1) at cycle k + 2 of rst_n,
       sampled low from 335``, and at k + 3 and k + 4 for later offsets
   * - ``reset_edges``, write as a 2-cycle ``rst_n`` starts
     - ``write taken at 883 answered OKAY at 893, after rst_n sampled low
       from 883 to 884; expected SLVERR``, and VAR_THRESH then reads 0x84DB
   * - ``reset_edges``, write held by ``bready``
     - ``write taken at 1019 answered OKAY at 1065, after rst_n sampled low
       from 1024 to 1031; expected SLVERR``, and VAR_THRESH then reads
       0x84DB
   * - ``reset_edges``, read held by ``rready``
     - ``read taken at 1241 answered OKAY at 1285, after rst_n sampled low
       from 1246 to 1253; expected SLVERR``, with the data 0x100 of after
       the reset
   * - ``reset_edges``, write split by ``rst_n``
     - ``write taken at 1389 answered OKAY at 1491, after rst_n sampled low
       from 1394 to 1401; expected SLVERR``, and entry 37 then reads 0x1A5,
       in both orders
   * - ``unaligned``, registers
     - ``read of 001: response 10, expected 00``, and the same for every
       byte address of a register, read or written
   * - ``unaligned``, tables
     - none, because that RTL already decoded table entries on the word
       address

With the mend the bench passes 16 of 16, line coverage is 99.88% and
branch coverage 99.42%, and 29 of 30 mutants and 20 of 20 control mutants
are caught (the survivor is the known bit of ``mean_p_lower_4``). In a
copy of the testbench that printed every handshake, a write and a read
offered with valid held through ``rst_n`` were taken 6 or 7 ``clk`` cycles
after cycle e, so the readies rise 4 or 5 cycles after it, as Interface
5.1 states.

Base revision
=============

The stages to GDS took 2 h 24 min, as in run 023:

.. list-table:: Base stages of run 024 (from the results' times; start 13:16:36).
   :header-rows: 1

   * - stage
     - ended
     - result
   * - synthesis
     - 13:17:49
     - 91,214 cells
   * - placement with the pool
     - 13:34:22
     - 46 islands, 1,337 spares
   * - clock tree
     - 13:45:49
     - no setup violation after the tree's repair
   * - global route
     - 13:53:38
     - no overflow
   * - detailed route
     - 14:44:49
     - 45 min 26 s, 31.0 GB peak; 20,417 violations after the first
       iteration, 0 at the end
   * - repair
     - 15:32:12
     - +18.8 / -28.7 ps before, +28.2 / +0.5 ps after
   * - swap
     - 15:35:03
     - no slew miss, no cell swapped
   * - finish (GDS)
     - 15:40:09
     -

The first sign-off of this database (inside ``make signoff``) passed 28
checks and failed ``clocks``:

.. code-block:: text

   slew/func/TT   fail  77.722 ps (at most 60), spare_register1_SDFHx1_2/CLK; 3 of 11325 pins over
   SIGNOFF FAIL prs_top-base (not signed off): 28 passed; failed: clocks

and ``make check-clock-tree`` failed on ``clk``:

.. code-block:: text

   clk              11185     259.4     309.6     341.3      81.9     368.4
   check_clock_tree: FAIL clk skew 81.9 ps, limit <= 80.0 ps, from u_base_filter/full_product[30]$_DFFE_PP_/CLK to u_regs/bank0[95][3]$_SDFFCE_PN0P_/CLK
   check_clock_tree: FAIL arrival window 10 outside, limit 270.0 to 350.0 ps

The three slow clock pins are spare flip-flops of ``s_axil_aclk`` (77.7,
68.3 and 68.2 ps at the typical corner) that the tree builder had hung on
the branch net ``clknet_3_2_0_s_axil_aclk_regs`` with seven ``wdata_q``
registers, 66 to 96 um from its BUFx12f; the next flip-flop in distance,
at 44 um, had 53.9 ps. The ten early sinks are every flip-flop behind one
split gate of ``u_base_filter`` (``full_product[25:33]`` and
``full_exponent[1]``), 259.4 to 259.9 ps at SS, 25 ps before the next
flip-flop. Run 023 had neither: its placement differed, and its window was
274.2 to 335.3 ps.

The stage ``sinks`` (``flow/clock_sinks.tcl``) mends both on the swapped
database: a BUFx4f at the centre of the three far flip-flops, and a
BUFx4f ahead of the ten early ones in the fastest flavour that brought
the earliest to 275 ps on the repair stage's extraction (SLVT 267.9 ps,
LVT 271.4 ps, RVT 277.3 ps, so RVT). Its first form routed only the two
nets at each buffer, with every other wire kept; after 109 and 82
violations in its first two iterations (about 10 min each) the router
stopped with ``[ERROR DRT-1231] Pin
u_mask_refiner/window_square\[0\]\[8\]$_DFFE_PP_/SI does not have access
point``, a net that the stage had not touched. The second form repairs
hold to the repair margin (13 hold buffers) and routes every signal wire
again inside its guides, as the repair stage does. It added 15 cells and
routed to no violation in seven iterations (20,646, 2,477, 1,593, 48, 2,
2 and 0); the stage took 44 min. Its own figures on its extraction:

.. code-block:: text

   spare_register1_SDFHx1_2/CLK ^ 14.84:26.63 v 14.28:23.05
   clock_sinks: flip-flops of u_base_filter/_27896__split1 from 278.0 ps at SS
   worst slack max 29.7
   worst slack min 8.2

The slew is in ps at the fast and slow corners; the same pin had 77.7 ps
at the typical corner before. The own checks then passed on the final
database, the clock tree as follows:

.. code-block:: text

   clock            sinks    min ps   mean ps    max ps   skew ps   late ps
   clk              11185     278.0     309.5     341.6      63.6     369.3
   s_axil_aclk        161     307.1     313.2     347.2      40.1     371.5
   arrival window           0 outside      270.0 to 350.0 ps  pass

The leaf buffer of the three far flip-flops makes them the latest sinks of
``s_axil_aclk``, at 347.2 ps against the limit of 350 ps; before it they
were at 326.6 ps. The worst input of the port hold check at FF is now
``rst_n`` (+25.1 ps), whose pin the AXI4-Lite readies take.

A second fault showed in the same run. ``make route`` copies the routed
database to ``5_2_detail.odb`` with ``cp -p`` when the route's log is newer
than the copy; the log is written a few seconds after the database, so the
second ``make`` in the folder (``make signoff`` after ``make finish``) took
the swapped database for a new route and started the repair again. It was
stopped before it wrote a database, and the copy now takes the log's time
(commit 3f8c0e2). The repair stage's log of the first run was overwritten
by that start, so its counts of added and resized cells are not at hand;
its slacks above are from the log before it was overwritten.

Changed revision
================

The all-layer ECO ran first on the database before the stage ``sinks``
and was stopped in its route to free memory for that stage. Its edits
ran unchanged on that base (with the register model on address bits
[11:2]), and again on the final base, from 17:38:

.. code-block:: text

   eco: 32 flip-flops and 227 gates added
   eco: placed: cells added 263, removed 0, resized 2, moved 0, total 265
   eco: 388 nets with changed pins get new guides
   eco: routed
   worst slack max 22.3
   worst slack min 7.9
   eco: 6 misses

The six misses of the first round were slews over the SDC's 200 ps on new
nets (``eco_cell_149/C`` at 208.9 ps the worst, and ``u_blend/mean_s9[2]``
at 202.1 ps), so the script's second round repaired and routed the change
again (391 nets).

.. code-block:: text

   eco: routed again
   worst slack max 22.9
   worst slack min 7.7
   eco: 0 misses
   eco: routed: cells added 265, removed 0, resized 1, moved 0, total 266

Each round's route takes every signal wire again inside its guides, as the
repair stage does, about 40 minutes here (the first round from 17:52 to
18:30, the second from 18:36 to 19:16).


Sign-off and own checks
=======================

The remaining steps of ``make signoff`` ran by hand in the same folder at
a93d3d4 (``scripts/spare_report.tcl`` at a76294c), side by side to save
time, each with the command that ``make signoff`` gives it. A first run of
``signoff run signoff/prs_top.toml`` beside the change's route was stopped
at 17:51 by a memory guard of the session, to keep the router alive, after
its timing, clock and LVS checks had passed. The sign-off of each revision
is then ``signoff run --release`` into ``build/signoff/prs_top-base`` and
``build/signoff/prs_top-eco``:

.. code-block:: text

   figures: bench_pixels_per_clock=1 synth_cells=91214 die_area_um2=41740 core_area_um2=40857
            cell_area_um2=12886 wire_length_um=5.8992e+05 power_mw=47.346 period_ns=0.8889
            setup_slack_ns=0.029653 hold_slack_ns=0.008212 timed_endpoints=63518 exceptions=1
            excepted_endpoints=0
   SIGNOFF PASS prs_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The changed revision's first ``--release`` run (at a76294c) failed two
checks:

.. code-block:: text

   equiv registers 1 of 11318 registers' next states differ from the synthesised netlist: u_line_store._15022_
   record synth_cells 86321, recorded as 91067 (within 1.82e+03)
   SIGNOFF FAIL prs_top-eco (not signed off): 28 passed; failed: equiv, record

``u_line_store/_15022_`` is a flip-flop that keeps no RTL name; synthesis
of the changed RTL numbered it ``_15034_``. From a7c8e4e the reference
netlist gives a module's one numbered flip-flop the base's number. The
reference is the flattened netlist, whose 86,321 cells differ from the
91,067 of release 1.1's hierarchical reference, so that figure was renewed
with ``signoff run --only size,record --record`` (90f265c); the other
figures of the changed revision's record are still release 1.1's, within
2% of these. The second run, at 90f265c, paired that register and passed the record,
but left eight registers undecided:

.. code-block:: text

   equiv registers 8 of 11315 registers' next states are undecided: u_blend.low_sum_s6[10],
                   u_blend.low_sum_s6[11], u_blend.low_sum_s6[12], u_blend.low_sum_s6[13],
                   u_blend.low_sum_s6[6] and 3 more
   figures: bench_pixels_per_clock=1 synth_cells=86321 die_area_um2=41740 core_area_um2=40857
            cell_area_um2=12921 wire_length_um=5.9455e+05 power_mw=47.427 period_ns=0.8889
            setup_slack_ns=0.022862 hold_slack_ns=0.00765 timed_endpoints=63678 exceptions=1
            excepted_endpoints=0 eco_disturbance=266
   SIGNOFF FAIL prs_top-eco (not signed off): 29 passed; failed: equiv

Whether the first run had decided them is not known: its item named only
the register that differed. The miss stands in ``signoff/pending``, and the
changed revision of release 1.2 is not signed off. The proof was not run
again with more time (``patience``), for lack of time in the session.


The own checks of both revisions pass, and the views of both with their
pin order check (162 pins). ``make spare-report`` stopped with ``Invalid
method`` on the changed database, since the database's Tcl interface has
no ``getShapes`` on a wire; from a76294c it compares the wires entry by
entry, and it reports 0 of 1,337 spares used and 48,855 nets with changed
wires, since the all-layer change routes every signal wire again.

.. list-table:: Release 1.2 against the base revision of run 023.
   :header-rows: 1

   * - figure
     - run 023 base
     - run 024 base
     - run 024 changed
   * - setup at SS
     - +0.6 ps
     - +29.7 ps
     - +22.9 ps
   * - hold
     - +8.2 ps
     - +8.2 ps
     - +7.7 ps
   * - power
     - 47.249 mW
     - 47.346 mW
     - 47.427 mW
   * - cell area
     - 12,852 um2
     - 12,886 um2
     - 12,921 um2
   * - clk window, skew
     - 274.2 to 335.3 ps, 61.1 ps
     - 278.0 to 341.6 ps, 63.6 ps
     - 279.0 to 342.3 ps, 63.3 ps
   * - s_axil_aclk latest, skew
     - 330.6 ps, 19.4 ps
     - 347.2 ps, 40.1 ps
     - 349.7 ps, 42.9 ps

The base's worst setup path of run 023 (``u_regs/rd_addr_core[5]`` to
``rd_value[5]``, +0.6 ps) is gone with the new placement. The changed
revision's latest ``s_axil_aclk`` sink is 0.3 ps inside the limit of
350 ps, at the spare flip-flops behind the new leaf buffer.

Failed or not run
=================

- ``make rtl-compare`` fails since b841aed: the readies of release 1.0's
  RTL and of this one differ in the first cycles of each core reset, by
  design, in all 12 runs (60 differences on ``s_axil_awready``,
  ``wready`` and ``arready``). The comparison has not been made to leave
  those cycles out.
- The metal-only change (``make eco``) was not run: its detailed route
  did not close in run 023, and ``make signoff`` builds the all-layer
  change.
- ``make threshold-slack``, ``make power-breakdown`` and ``make
  eco-route-test`` were not run.
- Release 1.2 was not built by one ``make signoff`` from an empty folder
  (``doc/flow.rst`` section 5.1).
- The changed revision's equivalence: eight registers undecided, as
  above.
