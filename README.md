# Duisburg-PRS

Duisburg-PRS is the portrait retouch smoother of a phone ISP. It takes 10-bit
luma and an 8-bit skin-mask confidence at one pixel per clock, in vertical
stripes of up to 1,536 pixels, smooths skin at quarter scale with a guided
mask and a range-weighted base filter, and blends the result back at full
resolution with a variance test that keeps pores. It is one flat block,
`prs_top`, in ASAP7 with 21 fakeram macros, at 1.125 GHz.

![prs_top after routing (run 013)](doc/layout.png)

The picture shows the base revision after routing and fill (drawn from
run 013, whose layout run 016 rebuilt exactly): the two macro tiers with
the grid's straps and vias over the SRAMs, the channels between the SRAM
pin faces and the logic waist.

**Release 1.0 is commit 4f17c2d.** Run 016 (`runs/016-release.rst`) is
`make signoff` on a clean clone of that commit with an empty build
folder: both revisions to GDS, the ECO included, both sign-off
configurations, the own checks on both databases and the hand-off views
of both. `signoff run --release` then passed on both configurations in
the same checkout.

**The base revision is signed off: SIGNOFF PASS on run 016** (29 checks,
and 29 with `--release`). Its final netlist and DEF are equal to those of
run 013, the first clean rebuild, so every base figure below is run 013's
and run 016's alike.

**The changed revision is signed off: SIGNOFF PASS on run 016** (30
checks, and 30 with `--release`). The MEAN_SHIFT change is an ECO of 261
instances (at most 300) on the routed base database: 32 flip-flops, 225
gates and 4 buffers, with no base cell resized, moved or removed. Its
final netlist and DEF are equal to those of run 015, where the ECO was
first closed.

## Targets and results

The base figures come from run 016 (`runs/016-release.rst`), `make
signoff` on a clean clone of commit 4f17c2d (release 1.0), and are equal
to those of run 013 (`runs/013-clean-rebuild.rst`, a clean clone of
commit 62d9372), which built the same final netlist and DEF. "Sign-off"
is `signoff run signoff/prs_top.toml` on the final database, and the own
checks are the make targets named in the source column, run on the same
database.

| target | specification | base revision, runs 013 and 016 | source | status |
|---|---|---|---|---|
| throughput | 1 pixel per clock | 1.0000 pixels per clock over 4 back-to-back stripes | bench, workload | met |
| setup at 888.9 ps | slack not negative at SS, 5% OCV, 27 ps uncertainty | +30.5 ps | sign-off | met |
| hold | slack not negative at every corner, 8 ps uncertainty | +9.2 ps at FF | sign-off | met |
| shift mode | timed at 10 ns | setup +6,298 ps, hold +9.2 ps | sign-off | met |
| clock insertion | at most 350 ps on both clocks | clk 347.0 ps, s_axil_aclk 317.3 ps at SS | `make check-clock-tree` | met |
| clock skew | at most 80 ps, within and across clocks | clk 50.6 ps, s_axil_aclk 11.2 ps | `make check-clock-tree` | met |
| arrival window | 270 to 350 ps (review S4) | every sink inside (296.4 to 347.0 ps, mean 319.6 ps) | `make check-clock-tree` | met |
| port hold against the window | neighbours at 270 and 350 ps, both corners | inputs +23.0 ps, outputs +27.7 ps at FF | `make check-port-hold` | met |
| slew, capacitance, port buffers | Liberty and 200 ps, a buffer at every port | no pin over its limit, a buffer at every port | sign-off | met |
| utilization at start | 52% | 51.8% (12,068 um2 of cells) | `make check-cells` | met |
| aspect ratio | at most 1.3 | 1.25 (core 180.792 x 225.990 um) | `make check-cells` | met |
| die area | at most 41,741 um2 | 41,740 um2 (182.952 x 228.150 um) | sign-off | met |
| SLVT share | at most 35% of cells | 23.9% (22,809 of 95,528) | `make check-cells` | met |
| cell count | about 92,000, at most 184,000 | 91,174 after synthesis, 86,997 counted by sign-off | sign-off | met |
| hold buffers | fewer than run 006's 7,316 | 612 at the tree and 260 in the repair | flow logs | met |
| signal layers | M1 to M7 | M2 to M7 used, nothing above M7 | sign-off | met |
| routing | no marker | no marker | sign-off | met |
| DRC and LVS | no class of error beyond a stock block's | no marker, every wire in the GDS | sign-off | met |
| power | | 53.96 mW (115.4 mW in run 006) | sign-off | report |
| static IR drop | at most 3% per rail | VDD 1.40%, VSS 1.42% | sign-off | met |
| equivalence, netlist | final netlist equal to synthesis | proved | sign-off | met |
| RTL against netlist | proof or random cycles | 7 of 7 items | sign-off | met |
| gate-level bench | every run on both netlists | 24 of 24 | sign-off | met |
| scan | every chain shifts | 8 of 8 chains (1,573 to 1,586 and 162 flip-flops) | `make scan-shift` | met |
| reset | no control output unknown after reset | 12 of 12 outputs known | `make four-state` | met |
| coverage | 90% of lines and branches | 99.9% lines, 99.4% branches | sign-off | met |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | sign-off | met; one survivor listed below |

The changed revision's figures come from run 016, whose `make signoff`
made the ECO on its own base database, with `signoff run
signoff/prs_top_eco.toml` and the own checks on the changed database.
They are equal to those of run 015 (`runs/015-eco-round.rst`, `make
signoff-eco` at commit ed99d54 on run 013's database), which built the
same final netlist and DEF. Run 014 (`runs/014-eco.rst`), the first ECO,
missed setup by 31.4 ps and slew on 16 pins, because its repair timed the
new nets without wire.

| target | specification | changed revision, runs 015 and 016 | source | status |
|---|---|---|---|---|
| ECO size | at most 300 instances added, removed, resized or moved | 261 added (32 flip-flops, 225 gates, 4 buffers), 0 removed, resized or moved | sign-off goal | met |
| frozen layout | tree, macros, pins, pin order, outline | 7 of 7 items; 32 new clock sinks listed by name | sign-off | met |
| equivalence | changed database equal to the patched RTL's netlist | proved (6 of 6 items) | sign-off | met |
| RTL against netlist | proof or random cycles | 7 of 7 items | sign-off | met |
| bench of the changed revision | every run, MEAN_SHIFT 0 to 7 | 16 of 16 items, gate level 24 of 24 | sign-off | met |
| setup at 888.9 ps | slack not negative at SS | +4.8 ps (new detail test) | sign-off | met |
| hold | slack not negative at every corner | +5.2 ps at FF | sign-off | met |
| slew | 200 ps | no pin over | sign-off | met |
| clock insertion, skew, window | 350 ps, 80 ps, 270 to 350 ps | clk 296.4 to 346.9 ps (skew 50.5), s_axil_aclk 306.3 to 317.3 ps | `make check-clock-tree` | met |
| port hold against the window | both corners | inputs +26.2 ps, outputs +28.2 ps at FF | `make check-port-hold` | met |
| scan | every chain shifts, new flip-flops in them | 8 of 8 chains (1,576 to 1,592 and 162) | `make scan-shift` | met |
| reset | no control output unknown | 12 of 12 outputs known | `make four-state` | met |
| SLVT share | at most 35% | 24.0% (23,015 of 95,789) | `make check-cells` | met |
| routing, DRC, LVS | no marker | no marker | sign-off | met |
| static IR drop | at most 3% per rail | VDD 1.40%, VSS 1.42% | sign-off | met |
| power | | 54.04 mW | sign-off | report |
| record | figures in `runs/signoff.csv` | recorded with `--record` in run 015, equal in run 016 | sign-off | met |

## RTL freeze and outline

The RTL was frozen at commit 79dbc25. The outline was then fixed at 52%
utilization of the frozen netlist (12,108 um2 of cells, scan flip-flops and
taps at floorplan), with `PRS_CELL_AREA` in `flow/config.mk`, and it is now
a goal of the limits:

| outline | width x height (um) | area (um2) |
|---|---|---|
| die | 182.952 x 228.150 | 41,740 |
| core | 180.792 x 225.990 | 40,857 |
| macros | 17 x 16.72 x 42, 4 x 16.72 x 84 | 17,556 |

The RTL changed after the freeze only where a report called for it:

| commit | change | report |
|---|---|---|
| 191b6b6 | register-table write in two core cycles, entry select and value from flip-flops | run 006 setup, -34.4 ps over 22 levels from `wr_addr_core` to the banks |
| 191b6b6 | each SRAM wrapper gates its macro clock with its chip enable (test enable `scan_en`) | run 006 power, 63.6 mW of fakeram clock-pin power on every cycle |
| 17889b5 | ring of each base filter tap from a constant table | the rtl check's Yosys killed at 35 to 41 GB; 2.5 GB after it |
| 62d9372 | sequencer gap test and last-column and last-row flags formed from registers, with `commit_pending` and `accept_start` only selecting | run 012 setup, -16.7 ps on 4 endpoints from `u_regs/commit_pending` through some twenty gates to split clock-gate enables in `u_seq` |

The register arrays of the base filter's taps and adder tree, the mask
refiner's column tags and box windows, the quarter-row read words and the
line store's tap banks were later declared as packed arrays, with the same
indexing and function. Synthesis had mapped the unpacked arrays as memories
and merged their words, so the rtl check could not pair their registers
with the RTL's element and bit. The check on run 009 reported:

```
registers: 584 of 11365 registers' next states differ from the RTL: u_base_filter.index_value[1][0], ...
```

Both sides now name one flat vector (`index_value[13]`). On a floorplan
database of the new netlist the check reports:

```
registers: 11540 of 11646 registers' next states proved equal to the RTL
random: 0 differences from the RTL in 64 random runs of 20000 cycles
```

The 106 registers left to the random runs are mostly sums and sums of
squares in the blend and bits of the quarter-row write words. The
check's pending row, which described run 012 and its earlier RTL, was
removed when run 013 passed the check; on run 016's final database it
left 109 of 36,156 compare points to the random runs.

The sequencer change answers run 012's sign-off setup report, whose four
failing paths all run from the commit flag through the gap comparator and
the last-column compare into the enables of split clock gates:

```
Startpoint: u_regs/commit_pending$_SDFFE_PP0P_
Endpoint: u_seq/_4709__split3
          (rising clock gating-check end-point clocked by clk)
                                       -0.0167   slack (VIOLATED)
```

The module keeps its registers. A Yosys `equiv_make` and `equiv_induct`
of the earlier module against the new one proves all outputs and register
next states equal. The one wire left unproven is `in_job_arrival`, which
now reads `pos_row` and only matters when a job starts.

## What is closed and what is open

Closed: the specification, interface and review table (rows D1 to D4 and
S5 added), the bit-exact model, the RTL, and the self-checking testbench,
whose twelve runs pass with a register scoreboard, the commit race of
review D1, coverage and mutants at their bars. `make signoff` takes the
base revision from a clean checkout through synthesis, the floorplan with
stacked SRAMs 0.240 um apart, scan insertion, placement with the clock
gates split before the chains and the pins from `flow/pin_order.txt`, the
clock tree with the SRAM gates one level above their leaves, routing, the
repair stage on the routed database and GDS, and signs it off. The own
checks for scan shift, four-state, clock insertion, skew and window, port
hold against the neighbours' window, utilization, aspect and SLVT pass on
it, which closes review S4.

Closed as well: the changed revision. The ECO times the nets whose pins
it changed with placement estimates and the rest with the base
extraction, repairs with a setup margin below the base revision's worst
slack, routes, and would repair once more on its own extraction if
anything still missed (nothing did). Its sign-off and own checks pass.

Closed: release 1.0, commit 4f17c2d. Run 016 built both revisions, their
sign-offs, own checks and views in one `make signoff` from a clean clone,
and `signoff run --release` passed on both configurations
(`runs/016-release.rst`). `signoff/pending` is empty.

Open, and not a sign-off miss:

- The changed revision's setup slack is thin: +4.8 ps at SS, on the path
  from `u_blend/mean_shift[1]` through the threshold sum to
  `u_blend/target[3]`.
- What the checks leave out is listed in section 10 of
  `doc/integration.rst`: the DRC deck's windows, LVS without a device
  deck, static IR drop only, SRAM views at the typical corner only, 109
  compare points of the rtl check left to random runs, no test patterns
  or fault coverage, and no timing of the views at a parent.

CI (`make ci`) runs the function checks and the changed revision's bench
beside the flow through global placement. On a clean clone of commit
937014d with an empty HOME, `.ci/run` passed in about 15 minutes.

The mutation check leaves one survivor: bit 10 of the partial product
7 x 1024 x sum in the mask refiner's division of sum a by 9, stuck at 0.
An exhaustive script over all 16,384 values of the 14-bit sum found that the
lowered bit never carries into the bits kept (the smallest low remainder is
1,822, against the 1,024 that the mutant subtracts), so no input can show it.
The tool did not prove this within its time limit, and it stays a listed
survivor.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, SRAM models, scan and four-state testbenches |
| `tests/cases/` | generated expected outputs (from `tb/gen_cases.py`, and `tb/gen_eco_cases.py` in `eco/`) and the failing inputs of the own checks |
| `tests/unit/` | unit testbenches of the line store, blend and quarter path |
| `model/` | bit-exact reference model and its self-checks |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Tcl flow library on OpenROAD flow scripts, settings by stage |
| `scripts/` | the project's own checks, and the reader of the timing-model values |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `eco/` | the functional change as a patch on the RTL, and the changed revision's design description |
| `doc/` | specification, interface, unit interfaces, review, floorplan and clock tree, verification |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed tools: the `signoff` command (the project's
sign-off, which judges what the flow built), OpenROAD flow scripts with the
ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and GNU make.

## Commands

```
make ci
```

This is the test command. It runs two branches side by side. One runs
the model's self-checks, `signoff run signoff/prs_top.toml --only
lock,design,bench,mutants,coverage` and the changed revision's bench
(`make eco-bench`, through `signoff/prs_top_eco.toml`). The other runs the
flow through global placement of `prs_top` (which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), the floorplan check and its failing case,
the four-state check on the synthesized netlist and its failing case, and
`signoff run --early` on the placed database. `.ci/run` calls it on a clean
checkout.

The flow stages are `make synth floorplan place cts grt route repair
finish`, each redone when the content of its inputs changes. `repair`
repairs slew, setup and hold on the routed database with extracted
parasitics and `flow/repair.sdc`, centres the clk window with a delay
buffer at the clk root, gives new global routes to the touched nets only,
and routes every signal wire again inside its guides.

`make signoff` builds every stage to GDS, runs `signoff run
signoff/prs_top.toml` and then the own checks (`scan-shift`, `four-state`,
`check-clock-tree`, `check-port-hold`, `check-cells`), each of which must
pass or stand in `signoff/pending`. It then makes `signoff-eco` (the
changed revision, below) and `handoff` (the views of both revisions, each
checked against the pin order). It took 3 h 51 min at 8 threads in run
016 and runs outside CI. Each own check has a `-test` target that must see it fail on a broken
input.

`make views` writes the hand-off views of a run's final database into
`build/views/RUN/`: GDS, LEF abstract, final netlist, SPEF, one standalone
SDC per mode, and Liberty models at SS and FF, each written in a session
with only its corner loaded and from an SDC without `set_driving_cell`.
`make check-pin-order` checks the database and the LEF against
`flow/pin_order.txt` (with `check-pin-order-test` as its failing case).
`doc/integration.rst` describes the views and the pins. `make
model-values` prints the timing-model values of its section 1.4 from a
run's models (`model-values-test` is its failing case). `make handoff`
builds the views of both revisions and checks their pins; it is not part
of CI.

`make eco-patch`, `eco-cases`, `eco-bench` and `eco-synth` apply
`eco/mean_threshold.patch` to a copy under `build/eco`, write the changed
revision's cases, run its bench and synthesize it. `make eco` applies the
change to a copy of the base revision's routed database with
`flow/eco.tcl`: the edits of `flow/eco_edits.tcl` find every cell and net
by register name, the new logic comes from `eco/mean_delta.sv` mapped by
`make eco-delta`, only new cells are legalised, the changed nets are timed
with placement estimates and the rest with the base extraction, repair
keeps the base cells, a second round repairs on the routed change's own
extraction if anything still misses, and the result goes to GDS in
`build/flow/eco`. `make signoff-eco` then runs `signoff run
signoff/prs_top_eco.toml` and the own checks on the changed database.
