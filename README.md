# Duisburg-PRS

Duisburg-PRS is the portrait retouch smoother of a phone ISP. It takes 10-bit
luma and an 8-bit skin-mask confidence at one pixel per clock, in vertical
stripes of up to 1,536 pixels, smooths skin at quarter scale with a guided
mask and a range-weighted base filter, and blends the result back at full
resolution with a variance test that keeps pores. It is one flat block,
`prs_top`, in ASAP7 with 21 fakeram macros, at 1.125 GHz.

![prs_top after routing (run 006)](doc/layout.png)

The picture shows run 006 after detailed routing, without the power grid:
the two macro tiers, the channels between the SRAM pin faces and the logic
waist.

**The design is not signed off.** Run 006 is the first pass through the
whole flow, and its misses stand in `signoff/pending`.

## Targets and results

The figures below come from run 006 (see `runs/`), built from the flow of commit 21f960f, with the net rename of a384aba applied to its final database.

"Sign-off" is the full `signoff run signoff/prs_top.toml` on run 006, and
"clock script" is `make check-clock-tree` on the same routed database.

| target | specification | measured | source | status |
|---|---|---|---|---|
| throughput | 1 pixel per clock | 1.0000 pixels per clock over 4 back-to-back stripes | bench, workload | met |
| setup at 888.9 ps | slack not negative at SS, 5% OCV, 27 ps uncertainty | -34.4 ps, 307 of 24,729 endpoints (register-table write decode) | sign-off, run 006 | open |
| hold | slack not negative at every corner, 8 ps uncertainty | -45.8 ps at SS, -40.7 ps at FF, at the scan inputs | sign-off, run 006 | open |
| shift mode | timed at 10 ns | setup +8.85 ns; hold as above | sign-off, run 006 | open (hold) |
| clock insertion | at most 350 ps on both clocks | clk 352.2 ps (one SRAM pin), s_axil_aclk 332.3 ps, at SS | clock script, run 006 | open |
| clock skew | at most 80 ps, within and across clocks | clk 80.3 ps, s_axil_aclk 24.8 ps, across 80.3 ps; 56.2 ps over the flip-flops alone (sign-off) | clock script, run 006 | open |
| arrival window | 270 to 350 ps (review S4) | one sink outside (352.2 ps) | clock script, run 006 | open |
| slew, capacitance, port buffers | Liberty and 200 ps, a buffer at every port | 596 pins over 200 ps at SS (split clock-gate enables), 1 pin over capacitance, 4 scan outputs without a buffer | sign-off, run 006 | open |
| utilization at start | 52% | 52.0% (12,111 um2 of cells on 23,301 um2) | `check_cells.tcl`, run 006 | met |
| aspect ratio | at most 1.3 | 1.25 (core 180.792 x 225.990 um) | `check_cells.tcl`, run 006 | met |
| SLVT share | at most 35% of cells | 24.6% (26,260 of 106,818) | `check_cells.tcl`, run 006 | met |
| cell count | about 50,000 | 91,672 after synthesis, 106,818 placed | run 006 | open: no setting reaches it |
| signal layers | M1 to M7 | M2 to M7 used, nothing above M7 | sign-off, run 006 | met |
| routing | no marker | 8 M4 spacing markers at the SRAM stack joints | sign-off, run 006 | open |
| DRC and LVS | no class of error beyond a stock block's | DRC 0 judged markers on 88 of 437 windows; LVS clean | sign-off, run 006 | met |
| static IR drop | at most 3% per rail | VDD 9.9%, VSS 8.0% at 115.4 mW | sign-off, run 006 | open |
| equivalence, netlist | final netlist equal to synthesis | proved | sign-off, run 006 | met |
| RTL against netlist | proof or random cycles | did not run (out of memory) | sign-off, run 006 | open |
| gate-level bench | every run on both netlists | 24 of 24 | sign-off, run 006 | met |
| scan | every chain shifts | 8 of 8 chains (1,564 to 1,565 and 162 flip-flops) | `make scan-shift`, run 006 | met |
| reset | no control output unknown after reset | 12 of 12 outputs known | `make four-state`, run 006 | met |
| coverage | 90% of lines and branches | 99.9% lines, 99.4% branches | sign-off, run 006 | met |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | sign-off, run 006 | met; one survivor listed below |
| functional change | at most 300 instances, signed off again | not applied to the routed database | | open |

## RTL freeze and outline

The RTL is frozen at commit 79dbc25, and `rtl/` has not changed since. A
later RTL change needs a reason from a report, a review finding or a
failing test. The outline was then fixed at 52% utilization of the frozen
netlist (12,108 um2 of cells, scan flip-flops and taps at floorplan), with
`PRS_CELL_AREA` in `flow/config.mk`:

| outline | width x height (um) | area (um2) |
|---|---|---|
| die | 182.952 x 228.150 | 41,740 |
| core | 180.792 x 225.990 | 40,857 |
| macros | 17 x 16.72 x 42, 4 x 16.72 x 84 | 17,556 |

## What is closed and what is open

Closed: the specification, interface and review table, the bit-exact
model, the full RTL (frozen), and the self-checking testbench, whose
twelve runs pass with coverage and mutants at their bars. Run 006 takes
the design through synthesis, the designed floorplan, scan insertion,
placement, the clock tree of `doc/floorplan_notes.rst` section 5, routing
and GDS. The full sign-off run on it passes 22 checks, among them DRC,
LVS, equivalence, the gate-level bench, crossings, clocks, constraints
and exceptions. The structure check failed there on eight AXI4-Lite bits
that no register uses, which now stand under `[[allow]]` with their
reasons, and it passed in a run of its own (`--only structure`). The
scan shift and four-state checks pass on its netlist,
and the utilization, aspect and SLVT targets are met.

Open, each with its figure in `signoff/pending`: setup (-34.4 ps) and
hold (-45.8 ps at the scan inputs), slew at the split clock-gate
enables, four scan outputs without a port buffer, the 8 routing markers at the SRAM stack joints, static IR drop
(9.9%), the clock script's insertion (352.2 ps) and skew (80.3 ps), and
the RTL-to-netlist check. That check's Yosys was ended by the kernel's
out-of-memory killer at 41 GB even in a run of its own on this 47 GB
machine, so its row starts with `tool:`. In its place stand the command's
own proof of the final netlist against the synthesized one and the bench
on both netlists, which pass; the project has no RTL-to-netlist proof of
its own. Timing repair on the
routed database, the functional change as an ECO, the hand-off views
(LEF, Liberty) and port hold against the neighbours' latency (review S4)
have not been done. `make signoff` has not yet been run from a clean
checkout; its stages were run one by one on the build of run 006. The
cell count is 1.8 times the planned 50,000.

With the pending list in place, a run of the failed groups on the same
database ends with structure passed and slack, electrical, ir and routing
OPEN. CI (`make ci`) runs the flow through global placement, which takes
about 30 minutes on a clean checkout, so it runs past its 20-minute aim.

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
| `tests/cases/` | generated expected outputs (from `tb/gen_cases.py`) and the failing inputs of the own checks |
| `tests/unit/` | unit testbenches of the line store, blend and quarter path |
| `model/` | bit-exact reference model and its self-checks |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Tcl flow library on OpenROAD flow scripts, settings by stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `eco/` | the functional change as a patch on the frozen RTL |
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

This is the test command. It runs the model's self-checks, `signoff run
signoff/prs_top.toml --only lock,design,bench,mutants,coverage`, the flow
through global placement of `prs_top` (which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the floorplan check and its failing case, the
four-state check on the synthesized netlist and its failing case, and
`signoff run --early` on the placed database. `.ci/run` calls it on a clean
checkout.

`make signoff` builds every stage to GDS, runs `signoff run
signoff/prs_top.toml` and then the own checks (`scan-shift`, `four-state`,
`check-clock-tree`, `check-cells`), each of which must pass or stand in
`signoff/pending`. It takes several hours and runs outside CI. Each own
check has a `-test` target that must see it fail on a broken input.
