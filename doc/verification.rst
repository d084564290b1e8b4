.. ============================================================================
.. verification.rst : Duisburg-PRS testbench and test plan
.. ============================================================================

===============================
Duisburg-PRS Verification
===============================

1. Testbench
============

The self-checking testbench ``prs_tb`` (``tb/prs_tb.sv``) drives ``prs_top``
at its ports only. It is written from the specification and the interface
description, not from the RTL. ``clk`` runs at the period given by
``+period_ns`` and ``s_axil_aclk`` at twice that period, with rising edges in
the same time step. Inputs change on the falling edge of ``clk``.

Input pixels are not stored. The testbench computes each one with an integer
function of the stripe's image kind, seed, row and column, and
``tb/gen_cases.py`` computes the same images in Python and passes them through
the reference model (``model/prs_model.py``). The generator writes three files
per run into ``tests/cases/``: the stripe records, the register sets and the
expected output pixels. Four image kinds are used: a portrait (skin ellipse
with pores, hair and background), uniform noise, saturated blocks, and a flat
field with impulses.

Each register set holds the six programmed registers and the 96 ring-table
entries. Before a stripe whose set differs from the committed one, the
testbench waits for the previous stripe's start and for COMMIT to read 0,
writes the fields that differ (tables into the idle bank) and sets COMMIT. A
stripe starts at its gap after the predecessor's last pixel, or later when
its commit needs time, which is reported as an error for a stripe whose gap
must be exact.

A scoreboard keeps a copy of every register and of both table banks. Every
write answered OKAY updates it, and every read answered OKAY must match it.
A read that overlaps a write of its address may return the old or the new
value, as section 4 of the Duisburg-PRS Interface allows. A core reset
clears every write taken before it ended, also one answered OKAY. A write
cut by the register interface reset may or may not have acted, so the word
keeps both values until a read settles it. An access is kept against the
word that holds its address, since address bits [1:0] select no register.
While a commit is pending the idle bank is not known, and a table read may
then return the entry of either bank.

Both SRAM macros are replaced by behavioural models (``tb/fakeram_256x64.sv``
and ``tb/fakeram_256x128.sv``). Read data is valid only in the cycle after a
read, and any other cycle returns noise.

2. Checks
=========

The following checks run in every run. Cycles are numbered by the rising edge
of ``clk`` that samples a signal, so a pixel presented on the pins is in the
cycle of the edge that samples it.

.. list-table:: Checks of every run.
   :header-rows: 1
   :widths: 28 50 22

   * - check
     - rule
     - source
   * - output pixels
     - Every output pixel equals the model, with ``m_axis_tuser`` at (0, 0) and
       ``m_axis_tlast`` at column W - 1.
     - spec 2, 3
   * - output timing
     - Pixel (r, c) appears exactly 24 cycles after its slot: input pixel
       (r + 14, c), or flush slot i at i + 1 cycles after the last input
       pixel. ``m_axis_tvalid`` is low in every other cycle, with data and
       side bands zero.
     - interface 2
   * - line-store overwrite
     - In every SRAM under ``u_line_store``, a word written before is read at
       least once before it is written again. The history is dropped while
       ``rst_n`` is asserted and for three cycles after.
     - spec 5.1, R3
   * - SRAM pins
     - ``ce_in`` is never unknown, nor ``we_in`` and ``addr_in`` while
       ``ce_in`` is asserted.
     - spec 5
   * - register scoreboard
     - Every read answered OKAY matches the scoreboard. Once COMMIT has read
       0, STATUS.BANK names the bank of the last commit. A STRIPE write
       answered OKAY leaves a valid size.
     - interface 3, 4
   * - one response per request
     - No B or R handshake without an outstanding write or read, and every
       request is answered within 4,000 cycles of ``s_axil_aclk``.
     - R1
   * - AXI4-Lite handshakes
     - ``bvalid`` and ``rvalid`` stay high with a stable payload until
       ready, and the testbench's own requests obey the same rule.
     - R1
   * - core reset
     - ``m_axis_tvalid`` is low from cycle k + 3 when ``rst_n`` is first
       sampled low in cycle k, and no output of a pixel taken before the
       reset appears after it. No AW, W or AR handshake is taken from cycle
       k + 2 through cycle e + 1, where e is the first cycle that samples
       ``rst_n`` high again. A transfer taken before cycle e whose response
       was not shown before cycle k ends SLVERR, or OKAY if that response is
       shown by cycle k + 6. In either case the reset clears its effect. A
       write counts as taken at its first handshake on AW or W, and one taken
       from cycle e on is served normally.
     - interface 5.1
   * - register interface reset
     - ``bvalid``, ``rvalid`` and ``irq`` are low from cycle j0 + 3 of
       ``s_axil_aclk`` through the first cycle after the reset, and nothing
       is taken in the cycle that first samples the reset high.
     - interface 5.2
   * - watchdog
     - A run ends with BENCH FAIL after 600,000 cycles of ``clk``.
     -

3. Runs
=======

The sign-off command runs the bench once for each of the following plusargs.
Each run ends with a line that gives the pixels checked and the transfers
answered, then ``BENCH PASS``. The workload run prints
``FIGURE pixels_per_clock``, the output pixels divided by the cycles from the
first output pixel to the last, inclusive, and gives the activity for power.

.. list-table:: Runs.
   :header-rows: 1
   :widths: 22 56 22

   * - plusargs
     - content
     - cover
   * - ``+test=workload``
     - Four portrait stripes of 1,536 x 16 sent back to back with no gap.
     - R2, throughput
   * - ``+test=edges``
     - Stripes of 64 x 16, 20, 24 and 28 back to back, where the 20-row
       stripe (odd quarter-row count) has a smooth image so that its flush
       rows depend on the coefficient SRAM choice; 1,536 x 16 after 64
       with no gap; 64 x 16 after 1,536 at exactly the minimum gap; pauses
       inside rows and between rows; 64 after 128 at the minimum gap and one
       cycle short of it (refused, GAP_ERR, the predecessor's flush still
       checked); recovery after the refused stripe.
     - R2, S3, spec 2.2
   * - ``+test=framing``
     - ``tuser`` inside a stripe, ``tlast`` early and missing, a pixel
       without ``tuser`` during a flush and while idle, ``tuser`` inside a
       stripe while a commit is pending (not taken), a refused stripe
       followed by its own pixels up to the next ``tuser``. STATUS and
       ``irq`` are read after each case and cleared.
     - spec 2.3
   * - ``+test=overlap``
     - Stripe starts during the flush at gaps 0 to 23 (every residue modulo
       24), at 100 and 450, at the last flush slot and right after the
       flush, wider stripes during the flush, and source pauses in the new
       stripe's first rows. A 72 x 16 stripe after 64 with no gap and a
       120 x 16 stripe after 128 at the minimum gap receive their rows 3
       and 7 while the flush's own-timer jobs run.
     - S1, R11, spec 5.4
   * - ``+test=commit``
     - Table and register writes to the idle bank during a stripe with no
       effect on it or on the next one; COMMIT during a stripe taken by the
       next start; writes refused with SLVERR while COMMIT reads 1; COMMIT
       held until the overlapped predecessor's flush ends; BANK, FLUSH and
       RECEIVING; a commit while idle taken by the next start; every entry of
       the idle bank written with distinct values, read back and used by a
       stripe. Then six stripes of 64 x 16, the last five back to back,
       each with ring tables of its own. The host polls COMMIT from each
       start and, as soon as it reads 0, writes three entries of the idle
       bank and COMMIT, two at a time with the second write offered as soon
       as the first is accepted. COMMIT must read 1 until the predecessor's
       flush ends, each COMMIT write must be answered before the start that
       takes it, and STATUS.BANK must then name the bank just written.
     - R11, R13, S2, D1, spec 6
   * - ``+test=random``
     - Ten stripes of random size with random registers and tables (zero,
       full, sparse and falling tables), ENABLE = 0 once, each committed
       during its predecessor; random ready stalls and address/data skew.
     - spec 3
   * - ``+test=registers +ready=N``
     - Reset values, the read-only ID, every register by word and by byte
       strobes, reserved SHIFTS bits, invalid and extreme STRIPE values,
       a STRIPE height of 19 written through its byte strobe, unmapped
       addresses, the byte addresses of section 3.1, COMMIT written with 0,
       reads and writes together on one address and on two, STATUS and
       ``irq``, writes without commit during a stripe. Twelve write pairs,
       in which the second write is offered as soon as the first is
       accepted, change a byte of the entry just written, STRIPE by halves,
       and a field and then an entry, and each is read back. Every entry of each bank is written with distinct values
       and read back, and a stripe runs on each bank with exactly those
       tables. N = 0 ties the ready inputs high, 1
       raises them one cycle after valid, 2 stalls them at random.
     - R1, interface 3, 4
   * - ``+test=reset_core``
     - ``rst_n`` at its minimum length in mid-traffic with a write under way
       and ``tuser`` pixels on the input, a default stripe starting in the
       first cycle ``rst_n`` is sampled high and a read offered right away;
       random starts and lengths with reads under way; a reset with every
       enable low after setting STATUS, ``irq``, a pending commit and the
       other bank; ``rst_n`` swept over every cycle of a write and of a
       read; the requests held across ``rst_n`` of section 3.1.
     - R9, R10, interface 5.1
   * - ``+test=reset_axi``
     - ``s_axil_aresetn`` in mid-traffic with a write under way (all or
       nothing, no response), the core running on, STATUS and IRQ_ENABLE
       kept and ``irq`` restored; minimum length; a request offered in the
       first cycle after the reset, taken exactly one cycle later; the reset
       swept over every cycle of a write and of a read; random starts.
     - R9, R10, interface 5.2
   * - ``+test=reset_both``
     - Both resets at their minimum length in mid-traffic; ending in either
       order, each followed by a stripe in the first cycle and a request
       right away; both swept over every cycle of a write; random start.
     - R9, R10, interface 5.3

The generator refuses a set of commit stripes in which any back-to-back
stripe differs in fewer than 32 output pixels from the same stripe run with
the set that it replaces in the idle bank or with its predecessor's set, or
in which the last eight rows of the stripe two earlier, whose flush still
reads that bank, differ in fewer than 32 pixels when run with the new set.
So a stale bank, a commit taken one start late and a write during the flush
each change the checked output.

A STRIPE height that is not a multiple of 4 is refused in every registers
run: as a whole word (0x0012_0040, height 18, among the invalid sizes) and
through the byte strobe of the height alone.

After a core reset the STRIPE register holds 1,536 x 1,080, and nothing can
be programmed before the first cycle after it. Those stripes are sent for 16
rows only, which settle output rows 0 and 1, because output row r depends on
input rows up to r + 13.

3.1 Byte addresses and requests across a core reset
---------------------------------------------------

Two parts of the runs above test the register interface at addresses with
bits [1:0] set and with requests held in the engine across ``rst_n``. The
design description allows twelve runs and holds twelve, so ``unaligned``
runs inside every registers run and ``reset_edges`` at the end of
``reset_core``. Each also runs alone after a power-up, with the plusargs
``+test=unaligned`` or ``+test=reset_edges``. In the following table k and
e are the cycles of the core reset check in section 2.

.. list-table:: Tests of byte addresses and of requests across a core reset.
   :header-rows: 1
   :widths: 16 62 22

   * - part
     - content
     - cover
   * - ``unaligned``
     - Reads of 0x001, 0x019 and 0x025 return ID, STRENGTH and SHIFTS with
       OKAY, and a write of 0x500 to 0x025 with strobes 0010 answers OKAY
       and leaves SHIFTS unchanged. Every byte address of every register is
       read. Each programmed register is written at byte offsets 1 to 3 with
       random strobes of that lane and above, and STRIPE sizes that such a
       write leaves invalid are refused. Writes above byte 0 of IRQ_ENABLE and
       COMMIT change nothing, one of STATUS answers OKAY and one of ID
       answers SLVERR.
     - interface 3
   * - ``unaligned``
     - Table reads of 0x401 to 0x403 return entry 0 and 0x57F entry 95. A
       write to 0x405 with strobes 0010 sets bit 8 of entry 1, and twelve
       random entries are written and read back at byte addresses. Reads
       and writes at eight byte addresses outside every register and entry
       answer SLVERR, and the reads return zero.
     - interface 3
   * - ``reset_edges``
     - A write and a read of STRENGTH are offered with valid held, and a
       12-cycle ``rst_n`` starts at each of 22 offsets from 8 cycles before
       the offer to 13 after it, so in both ``s_axil_aclk`` phases. STRENGTH
       then holds its reset value unless the write was taken from cycle e
       on.
     - interface 5.1
   * - ``reset_edges``
     - A write of VAR_THRESH is offered at cycle k + 1 of a 2-cycle
       ``rst_n``, then at cycle k, each with either phase of the idle ready
       signals. VAR_THRESH then reads 200 unless the write was taken from
       cycle e on.
     - interface 5.1
   * - ``reset_edges``
     - With ``bready`` low, a write of STRENGTH is answered and held, a
       write of 0x84DB to VAR_THRESH is taken, and an 8-cycle ``rst_n``
       follows, in both phases. The first write must end OKAY, and both
       registers then read their reset values.
     - interface 5.1
   * - ``reset_edges``
     - With ``rready`` low, a read of VAR_THRESH is answered and held, a
       read of STRENGTH is taken, and an 8-cycle ``rst_n`` follows, in both
       phases. The first read must end OKAY with the value written before.
     - interface 5.1
   * - ``reset_edges``
     - A write of 0x1A5 to 0x494 (ring 2, entry 5) has its AW taken before an
       8-cycle ``rst_n`` and its W about 70 cycles after it, then its W
       before and its AW after. The entry then reads its reset value.
     - interface 5.1

The second transfer of the last three cases is answered long after cycle
k + 6, so the core reset check allows it SLVERR alone.

4. Running
==========

``tb/run_bench.sh`` builds the testbench with Verilator under ``build/tb``,
or under ``$BENCH_BUILD`` when it is set, and makes every run of the bench
entry in ``design.json`` (or in the file that ``$DESIGN`` names), or the runs
given as arguments, printing the result and time of each. ``+trace`` prints stripe
starts, commits and resets. ``tb/gen_cases.py`` rewrites ``tests/cases/``
and must be run after a change of the model or of a case.

5. Results
==========

All runs pass on the full RTL. The following table gives each run's size
with the default seed and its time on one core of the development machine,
built with Verilator 5.046 at -O1. Together the runs take about 3.7 s.

.. list-table:: Runs on the full RTL.
   :header-rows: 1
   :widths: 30 18 18 18 16

   * - run
     - cycles of clk
     - pixels checked
     - AXI4-Lite transfers
     - seconds
   * - workload
     - 119,933
     - 98,304
     - 4
     - 0.70
   * - edges
     - 63,955
     - 38,656
     - 481
     - 0.37
   * - framing
     - 26,531
     - 16,640
     - 101
     - 0.16
   * - overlap
     - 98,197
     - 68,608
     - 213
     - 0.57
   * - commit
     - 24,873
     - 15,104
     - 1,148
     - 0.15
   * - random
     - 45,783
     - 30,464
     - 1,273
     - 0.27
   * - registers (each of three)
     - 19,129 to 25,555
     - 3,072
     - 1,049 to 1,050
     - 0.11 to 0.15
   * - reset_core
     - 74,431
     - 12,807
     - 1,120
     - 0.45
   * - reset_axi
     - 17,625
     - 8,192
     - 424
     - 0.12
   * - reset_both
     - 87,799
     - 13,568
     - 583
     - 0.51

The workload gives ``FIGURE pixels_per_clock 1.0000``: 98,304 output pixels
in 98,304 cycles.

5.1 Checks shown failing
------------------------

Each check added for the commit race and the order of register writes was
run on a copy of ``prs_regs`` and ``prs_stripe_seq`` with faults that
plusargs of the copy switch on, built with ``RTL`` set to the copy and
``BENCH_BUILD`` to a folder of its own. The copy is not kept. Every run
passes on it with no fault switched on. The following table gives the
fault, the run and the line of the check.

.. list-table:: Faults and the checks that find them.
   :header-rows: 1
   :widths: 26 30 44

   * - fault
     - plusargs
     - failing line
   * - COMMIT ignores the bank hold, so it reads 0 at an overlapped start
     - ``+test=commit +fault_lock``
     - ``COMMIT read 0 at cycle 17961, before the hold for stripe 8 ended
       at 18822``, then pixels of stripe 7 from row 6 on
   * - starts from cycle 18,000 on keep the old bank
     - ``+test=commit +fault_bank_from=18000``
     - ``stripe 8 started with STATUS.BANK 1, its tables are in bank 0``,
       then pixels of stripe 8
   * - no start switches the bank
     - ``+test=commit +fault_bank_from=0``
     - ``STATUS.BANK 0 after the last commit cleared, expected 1``
   * - a table entry is written 11 cycles after the acknowledge
     - ``+test=registers +ready=N +fault_late=11``, N = 0, 1, 2
     - ``read of 420 returned 00000078, the scoreboard holds 00000178``
       (N = 0), after a write pair that changes one byte of the entry
   * - STRENGTH reads the field of 13 cycles earlier
     - ``+test=registers +ready=0 +fault_stale=13``
     - ``read of 018 returned 00000100, the scoreboard holds 000000af``
   * - the height of STRIPE is not checked for a multiple of 4
     - ``+test=registers +ready=0 +fault_height``
     - ``write 00120040 strobes 1111 to 014: response 00, expected 10``,
       and for the height of 19 by strobe ``write 00130000 strobes 0100
       to STRIPE answered OKAY, leaving 00130040``

With ``+fault_late=10`` and ``+fault_stale=12`` every registers run passes,
because a request that follows the response is decoded only after that delay.

6. Netlist checks
=================

Two scripts check what the testbench cannot see on the netlist. Each has a
test that builds a broken netlist from the good one and must see it fail.

.. list-table:: Netlist checks.
   :header-rows: 1
   :widths: 22 50 28

   * - check
     - rule
     - failing case
   * - ``make scan-shift``
     - The chains are traced from ``scan_in[n]`` to ``scan_out[n]``, and
       every scan flip-flop must lie in one chain of its own clock. With
       ``scan_en`` high and both resets released, a pseudo-random sequence
       twice the longest chain is shifted through all eight chains in
       Verilator, and each output must follow with the traced length and
       polarity.
     - ``make scan-shift-test``: a clock gate of chain 2 loses ``scan_en``
       and ``scan_in[5]`` is left open
   * - ``make four-state``
     - In Icarus, with every flip-flop starting unknown, both resets are
       applied for their minimum length with ``scan_en`` low. No control
       output and no output data is unknown at any ``clk`` edge of the
       400 idle cycles that follow.
     - ``make four-state-test``: the ``s_axil_bvalid`` register loses its
       reset

7. Limits
=========

Write ordering is judged at the ports only, because the testbench does not
reach inside the design and the same runs are repeated on netlists. A write
whose table entry or field changes after its response but before the next
request is decoded cannot be seen there. With the fastest master that is
about ten ``clk`` cycles after the acknowledge (section 5.1).

Verilator simulates two states, so the checks for unknown values act only
in a four-state simulator and in gate-level runs with random initial values.
The overwrite rule is applied by instance name, so a netlist that loses the
name ``u_line_store`` is not checked for it. Scan is not exercised by this
testbench, only by the scan shift check, which simulates two states and so
finds an open chain input as a mismatch, not as an unknown.

Known survivor
--------------

``signoff run signoff/prs_top.toml --only mutants`` catches 29 of the 30
mutants drawn over all modules, with one more proved equivalent and one set
aside, and 20 of the 20 in control logic, with two proved equivalent. The
one survivor is bit 1 of ``mean_p_lower_4`` in ``prs_mask_refiner`` stuck
at 1, in the register's next value, so the bit reads 1 from the first
clock on.

For the box sum S (``sum_p_3``) the register holds 32,768 + 2S - 16S and
``mean_p_upper_4`` holds 8,192S - 1,024S + 128S = 7,296S, both modulo
2^26. Every term of the upper value is shifted by 7 or more, so its bits 0
to 6 are 0 after every load, and ``mean_p_5`` takes the sum only in the
cycle after both registers load. Bits 0 to 6 of ``mean_p_sum`` are then
those of ``mean_p_lower_4``, and no carry leaves them. Forcing bit 1 to 1
changes bit 1 of the sum at most, while ``mean_p_5`` keeps bits 16 to 23
and nothing else reads the register. The mutant therefore equals the design
for every S. The sign-off command's proof did not settle it in its time, so
the check counts it as a survivor. No test can catch it, and it is listed
rather than answered.

The survivor of release 1.0 was bit 10 of (sum_a << 13) - (sum_a << 10),
also an equivalent bit of the division by 9. The load enables changed the
text of the mask refiner, from which the draw is taken, so it is no longer
drawn.

8. Changed revision
===================

The changed revision adds the mean term of specification section 8 and the
field MEAN_SHIFT (SHIFTS[10:8]). Its RTL and testbench changes are kept in
``eco/mean_threshold.patch``. ``make eco-patch`` copies ``rtl/`` and ``tb/``
to ``build/eco``, applies the patch with no fuzz and fails when any hunk
does not apply, so the base revision always builds from its own sources.
It then writes ``build/eco/design.json`` with ``eco/design_json.py``.
``make eco-bench`` runs the sign-off checks lock, design and bench on
``signoff/prs_top_eco.toml``, as CI does for the base revision.
``tb/run_bench.sh`` with ``DESIGN=build/eco/design.json`` gives the time of
each run.
``make eco-cases`` rewrites ``tests/cases/eco`` and must be run after a
change of the model or of a case. ``make eco-synth`` synthesizes the
patched RTL with the flow settings of the base revision into
``build/flow/eco``, which gives the netlist that the ECO is proved against.

8.1 Design description
----------------------

The changed revision has a design description of its own, because the
description names the RTL and testbench files, the case folder and at most
twelve runs, and the base one already holds twelve. The file is generated
from ``design.json``, so that both revisions keep the same clocks, resets,
macros and flow settings, and only the files, the data folder
(``tests/cases/eco``) and the runs differ. ``signoff/prs_top_eco.toml``
reads it.

8.2 Testbench changes
---------------------

The patched testbench reads its cases from ``tests/cases/eco``. SHIFTS
has the mask 0x777 in the scoreboard and in the register mirror, so every
read of SHIFTS checks MEAN_SHIFT. The registers run writes 0xFFFF to SHIFTS
and reads 0x777 back, then writes MEAN_SHIFT alone through byte strobe 1.
Through the same mask, the write of 0x500 to 0x025 in ``unaligned`` must
set MEAN_SHIFT to 5.
Image kind 4 is a highlight: luma from 697 to 1,015 in steps of 5 along
rows and columns, one pixel in 32 a pore whose depth is spread from 2 to
480 on a log scale, and mask 200 to 231.

``tb/gen_eco_cases.py`` writes the cases again with the model of the
changed revision. Every register set but the reset one gets a MEAN_SHIFT
from 1 to 7, and sets with equal registers keep equal values, so the commit
race still changes the tables alone. The run ``mean_shift`` is added. The
generator refuses it when a stripe changes in fewer than 32 output pixels
with the value of the stripe before or after it, or when output rows 0 and
1 of the stripe after the core reset change in fewer than 32 pixels with
any value from 1 to 7.

The following table gives the runs of the changed revision.

.. list-table:: Runs of the changed revision.
   :header-rows: 1
   :widths: 30 48 22

   * - plusargs
     - content
     - cover
   * - ``+test=workload`` to ``+test=random``, ``+test=reset_core``,
       ``+test=reset_axi``, ``+test=reset_both``
     - As in section 3, with the expected outputs of the changed revision
       and MEAN_SHIFT set with the other fields.
     - spec 8
   * - ``+test=registers +ready=N``, N = 0 and 2
     - As in section 3, with MEAN_SHIFT read back and written by its byte
       strobe. N = 1 is left out, because the patch does not change the
       AXI4-Lite engine.
     - spec 8
   * - ``+test=mean_shift``
     - Reset value of SHIFTS. Ten highlight stripes of 128 x 16 with
       MEAN_SHIFT 0, 7, 1, 6, 2, 5, 3, 4, 4 and 1, the first eight with a
       new value at every start and back to back from the second on. The
       host writes 1 without a commit during the flush of the eighth, reads
       it back, and the ninth stripe keeps 4. The tenth takes 1 by a commit
       alone. After a core reset a highlight stripe on the reset registers
       (1,536 wide, 16 rows sent) shows the reset value 0.
     - spec 8, D2

8.3 Results
-----------

All twelve runs pass on the patched RTL. In ``make eco-bench`` they take
4.9 s, and the bench check with its build 92 s. The following table gives
the run that the base revision does not have.

.. list-table:: Run of the changed revision alone.
   :header-rows: 1
   :widths: 30 18 18 18 16

   * - run
     - cycles of clk
     - pixels checked
     - AXI4-Lite transfers
     - seconds
   * - mean_shift
     - 47,455
     - 23,552
     - 827
     - 0.3

8.4 Checks shown failing
------------------------

The run ``mean_shift`` was made on a copy of the patched RTL with faults
that plusargs of the copy switch on, built as in section 5.1. The copy is
not kept, and the run passes on it with no fault switched on. The
following table gives each fault and the first failing line.

.. list-table:: Faults of the changed revision and the lines that find them.
   :header-rows: 1
   :widths: 40 60

   * - fault
     - failing line
   * - the detail test reads the active copy, with no output-context copy
       and no copy in ``u_blend`` (review D2)
     - ``stripe 0 pixel (1, 125): expected 306 ... seen 309``
   * - the detail test reads the programmed copy
     - ``stripe 0 pixel (0, 11): expected 347 ... seen 34c``
   * - the active and output-context copies reset to 4
     - ``stripe 10 pixel (0, 91): expected 2e8 ... seen 2e9``
   * - the threshold takes the mean one stage early
     - ``stripe 2 pixel (0, 35): expected 336 ... seen 332``
   * - the write of SHIFTS clears MEAN_SHIFT bit 0
     - ``stripe 1 pixel (0, 69): expected 327 ... seen 323``, and in
       ``registers +ready=0`` ``read of 024 returned 00000205, the
       scoreboard holds 00000305``

The output-context copy alone cannot be seen at the ports. ``u_blend``
loads its own copy in the first output slot of a stripe, when the active
and output-context copies are equal, so a design that reads the active copy
there passes every run. The same holds for the other blend fields.

9. Core reset probe
===================

A reset does not clear the SRAM macros, which hold arbitrary contents
after power-up. The core reset probe shows that after a core reset in the
middle of a stripe none of those contents reach a port or a stored result.
``tests/reset_probe/reset_probe_tb.cpp`` runs two Verilator models of
``prs_top`` side by side with the same inputs. Each model starts
from its own random flip-flop and SRAM contents (Verilator random reset,
seeds 7s + 1 and 13s + 5 for case seed s), because the SRAM models of
``probe_cells.sv`` have no initial contents. ``probe_top.sv`` brings out the
mask refiner's means, the job row and result flag of ``u_quarter_rows`` and
the coefficients that ``u_blend`` interpolates.

9.1 Cases
---------

Both resets are held for 8 cycles and the models are compared from the
first cycle after. A first stripe of 64 rows is sent up to half of input
row C, ``rst_n`` is held low for its minimum of two cycles, and a second
stripe of 32 rows is programmed again (the reset restores 1,536 x 1,080),
sent whole and followed by 14 W + 4,000 idle cycles. Row 7 comes before
the first own-timer job, row 9 cuts job 1, and row 19 cuts the arrival of
job 4. Here job n is the quarter job with ``ctx_row`` n, so job 1 computes
a and b of quarter row 0 and job 2 stores the first results. The following
table gives the cases, each run with seeds 1 and 2.

.. list-table:: Cases of the reset probe.
   :header-rows: 1
   :widths: 20 40 40

   * - case
     - first and second stripe width
     - cut row C
   * - narrower
     - 1,536 then 256
     - 7, 9, 19
   * - same
     - 1,536 then 1,536
     - 7, 9, 19
   * - wider
     - 512 then 1,536
     - 7, 9, 19

9.2 Verdict
-----------

``tests/reset_probe/run.sh`` builds the models and runs the 18 cases. It
ends with status 0 only when every case passes. The following table gives
what ends a case with a failure and the status that the script returns.

.. list-table:: Verdict of the reset probe.
   :header-rows: 1
   :widths: 70 30

   * - condition
     - status
   * - any output port differs at either ``clk`` edge
     - 1
   * - a mean of a job that stores its results (``ctx_do_result`` high)
       differs, or ``mean_valid`` differs
     - 1
   * - an RTL assertion fires after the power-up reset
     - 1
   * - a tool is missing, the build fails, a register write is refused,
       the second stripe gives fewer than W x 32 pixels, no mean is seen
       or a case runs past 300 s
     - 2

Means of job 1 that differ are counted and printed, but they do not fail
the probe. ``make reset-probe`` runs the probe on ``rtl/`` into
``build/reset_probe/head``. It is not part of CI, and neither is the fault
test of section 9.4.

9.3 Results
-----------

All 18 cases pass on the RTL of this revision. No port differs in any
cycle, no stored mean differs, and the interpolated coefficients are equal
in every case. Of 52,006 means compared, 6,488 differ, all of them in job 1.
The following table gives the means of job 1 that differ, before and after
the core reset. Seeds 1 and 2 give the same counts.

.. list-table:: Job 1 means that differ between two random starts.
   :header-rows: 1
   :widths: 20 20 30 30

   * - case
     - cut row C
     - means compared
     - job 1 means differing
   * - narrower
     - 7, 9, 19
     - 576, 761, 1,912
     - 64, 249, 384
   * - same
     - 7, 9, 19
     - 3,456, 3,641, 4,792
     - 384, 569, 384
   * - wider
     - 7, 9, 19
     - 3,456, 3,513, 3,896
     - 384, 441, 385

With Verilator 5.046 and the model compiled at -O2 with two jobs, the
build takes 21 s and each case about one second. ``make reset-probe``
takes 27 s and peaks at 0.38 GB.

9.4 Fault test
--------------

``make reset-probe-test`` copies ``rtl/`` to
``build/reset_probe/fault_rtl``, applies
``tests/reset_probe/job2_row_rule.patch`` with no fuzz and runs the probe
on the copy. The patch removes the ``ctx_row == 2`` rule of
``prs_mask_refiner``, so job 2 takes the word read for row -1 instead of
row 0. The target passes only when the probe ends with status 1 and
reports stored means that differ. On the faulted copy all 18 cases fail,
with 5,634 stored means and 3,954 cycles with a port differing in total.
The first port difference of case same, row 9, seed 1 is at cycle 36,229,
with ``m_axis_tdata`` 0x14 against 0x0.

9.5 Cause
---------

Job 1 reads the coefficient SRAM words of quarter rows -2 and -1 to form
its box means. Words that no stripe has written since power-up hold
different contents in the two models, so these means differ. Words written
by the first stripe are equal in both models, which is why the wider case
cut at row 19 differs after the reset only from quarter column 127 on.
Job 1 never stores its means (``ctx_do_result`` is low), and job 2 takes
row 0 for row -1, so the power-up contents reach no stored result and no
port. In a copy of the probe whose SRAM models start with equal contents
and ignore writes in the first four cycles, while the random state is
flushed, all 18 cases pass with no mean differing, so no flip-flop without
a reset is involved. That copy is not kept.

A change of ``prs_mask_refiner`` that gives job 1 row 0 for rows -2 and
-1 (``ctx_row == 1``) would remove these differences. It is not applied to
``rtl/``. On a copy with the change, the testbench passes all twelve runs
and the probe passes all 18 cases with no mean of job 1 differing.
Synthesis, equivalence, the flow and sign-off were not run with it.
