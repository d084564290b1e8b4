# Duisburg-PRS

Duisburg-PRS is the portrait retouch smoother of a phone ISP. It takes 10-bit
luma and an 8-bit skin-mask confidence at one pixel per clock, in vertical
stripes of up to 1,536 pixels, smooths skin at quarter scale with a guided
mask and a range-weighted base filter, and blends the result back at full
resolution with a variance test that keeps pores. It is one flat block,
`prs_top`, in ASAP7 with 21 fakeram macros, at 1.125 GHz. Two revisions are
delivered: the base revision, and the changed revision whose variance
threshold gains a term of the local mean (the MEAN_SHIFT field), made as an
ECO on the base revision's routed database.

![prs_top after routing (run 018)](doc/layout.png)

The picture is the base revision of run 018 after routing, drawn by `make
image` with fill and every metal above M1 hidden: the two macro tiers, the
channels between the SRAM pin faces, and the cells of the logic waist and
the channels.

## Status

**Release 1.0 is commit 4f17c2d (tag `release-1.0`).** Both revisions are
signed off there: SIGNOFF PASS in `make signoff` on a clean clone (run 016)
and with `signoff run --release` on both configurations. Run 017 rebuilt its
base revision, with the same repair result and the same 53.957 mW.

**Release 1.1 adds a power goal of at most 50.0 mW on both revisions. It is
not released yet.** Main holds its two changes: load enables on the data
registers of the two quarter-scale units, and a clock tree whose split
gates, leaves and branch buffers are sized for their loads. Run 018 built
the base revision of commit b473779 to GDS: 46.88 mW, and every sign-off
check passed but `goals` and `record`, which failed on the power row then
still in `signoff/pending` and on the figures of release 1.0 in
`runs/signoff.csv` (`runs/018-power-levers.rst`). Run 018 built its
base in steps at 6, 4 and 8 threads, so it is not the release run, which
is `make signoff` on a clean clone followed by `signoff run --release`.

## Targets and results

The base figures of release 1.0 are run 016's, equal to runs 013 and 017.
The changed revision's are run 016's, equal to run 015. Run 018 is the base
revision of main. "Sign-off" is `signoff run` on the final database; the
own checks are the make targets named.

| target | specification | 1.0 base | 1.0 changed | run 018 base | source |
|---|---|---|---|---|---|
| throughput | 1 pixel per clock | 1.0000 | 1.0000 | 1.0000 | bench |
| setup at 888.9 ps | not negative at SS, 5% OCV, 27 ps uncertainty | +30.5 ps | +4.8 ps | +17.6 ps | sign-off |
| hold | not negative at every corner, 8 ps uncertainty | +9.2 ps | +5.2 ps | +6.2 ps | sign-off |
| shift mode | timed at 10 ns | setup +6,298 ps | met | setup +6,278 ps | sign-off |
| clk insertion and skew | at most 350 ps and 80 ps | 347.0 ps, 50.6 ps | 346.9 ps, 50.5 ps | 341.4 ps, 60.9 ps | `make check-clock-tree` |
| s_axil_aclk insertion and skew | at most 350 ps and 80 ps | 317.3 ps, 11.2 ps | 317.3 ps | 328.4 ps, 20.3 ps | `make check-clock-tree` |
| arrival window | 270 to 350 ps at every sink | 296.4 to 347.0 ps | 296.4 to 346.9 ps | 280.5 to 341.4 ps | `make check-clock-tree` |
| port hold against the window | neighbours at 270 and 350 ps, FF | +23.0 ps, +27.7 ps | +26.2 ps, +28.2 ps | +29.4 ps, +22.4 ps | `make check-port-hold` |
| slew, capacitance, port buffers | Liberty and 200 ps, a buffer at every port | met | met | met | sign-off |
| outline | aspect at most 1.3, 52% at start, die at most 41,741 um2 | 1.25, 51.8%, 41,740 um2 | frozen | 1.25, 41,740 um2 | `make check-cells`, sign-off |
| SLVT share | at most 35% of cells | 23.9% | 24.0% | 25.1% | `make check-cells` |
| signal layers, routing, DRC, LVS | M1 to M7, no marker | met | met | met | sign-off |
| static IR drop | at most 3% per rail | 1.40%, 1.42% | 1.40%, 1.42% | 1.29%, 1.34% | sign-off |
| power | at most 50.0 mW (release 1.1) | 53.96 mW | 54.04 mW | 46.88 mW | sign-off |
| equivalence, RTL against netlist | proved, or random cycles | met | met | met | sign-off |
| gate-level bench | every run on both netlists | 24 of 24 | 24 of 24 | 24 of 24 | sign-off |
| scan, reset | every chain shifts, no control output unknown | 8 of 8, 12 of 12 | 8 of 8, 12 of 12 | pass, pass | `make scan-shift`, `make four-state` |
| coverage, mutants | 90%; 85% of 30, 70% of 20 | 99.9%, 99.4%; 29, 20 | | 99.9%, 99.4%; 29, 20 | sign-off |
| ECO | at most 300 instances, frozen tree, macros and pins | | 261 added | 261 added and routed on run 018 | sign-off, flow log |

## Power

Run 017 split release 1.0's power and run 018 main's, each with `make
power-breakdown` on the sign-off's own report and activity. The SRAM adders
of the specification are fixed at 21.70 mW.

| part | run 017 (mW) | run 018 (mW) |
|---|---|---|
| clock tree buffers | 9.50 | 5.53 |
| split and SRAM clock gates | 1.36 | 1.77 |
| flip-flops, clock pins | 5.69 | 3.02 |
| flip-flops, data | 2.25 | 1.80 |
| logic, buffers, inverters | 6.24 | 5.85 |
| SRAM macros, Liberty views | 7.22 | 7.22 |
| SRAM macros, specification adders | 21.70 | 21.70 |
| total | 53.96 | 46.88 |

The tree's sizing gave 3.98 mW and the load enables 3.50 mW, less 0.41 mW
for the 379 more split gates. `runs/017-power-breakdown.rst` gives the
levers and their estimates before routing, and
`runs/018-power-levers.rst` the tree trials and the routed result.

## What is closed and what is open

Closed: release 1.0 on both revisions, and its rebuild (run 017). On main,
the RTL change of 1.1 passes the testbench, coverage and mutants
(`doc/rtl_freeze.rst`, section 5), its review is in `doc/design_review.rst`
(rows P1 to P3), and run 018 signed off every check of the base revision
but the two that describe release 1.0 (`goals` and `record`). The power row
has left `signoff/pending`, which is empty.

Open:

- Release 1.1: `make signoff` on a clean clone, `signoff run --record` for
  the new figures, and `signoff run --release` on both configurations.
- The changed revision on the new base: `make eco` ran the ECO script
  unchanged on run 018 and routed 261 instances (32 flip-flops, 222
  gates, 4 buffers and 3 hold buffers, none removed, resized or moved)
  with no miss; the flow read +22.6 ps of setup and +6.0 ps of hold on its
  own extraction. Its sign-off and own checks were not run.
- Run 018's setup margin is +17.6 ps against release 1.0's +30.5 ps.
- A random comparison from random starts showed the mask refiner's `mean`
  outputs differ between two starts of the released RTL after a core reset
  in the middle of a job, with every port equal (`doc/rtl_freeze.rst`,
  section 5). They come from power-up SRAM contents that job 1 reads and
  never stores, and `make reset-probe` fails if any of them reaches a port
  or a stored mean (`doc/verification.rst`, section 9). The change that
  would remove them is not applied.
- The mutation check's one survivor, now bit 1 of `mean_p_lower_4` in the
  mask refiner's division by 9, stuck at 1.
- What the checks leave out, listed in section 10 of `doc/integration.rst`:
  the DRC deck's windows, LVS without a device deck, static IR drop only,
  SRAM views at the typical corner only, no test patterns or fault
  coverage, and no timing of the views at a parent.

CI (`make ci`) runs the function checks and the changed revision's bench
beside the flow through global placement. On a clean clone of commit
937014d with an empty HOME, `.ci/run` passed in about 15 minutes.

## Tools

The project needs the installed tools: the `signoff` command (the project's
sign-off, which judges what the flow built), OpenROAD flow scripts with the
ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and GNU make.

## Commands

```
make ci                       # test command, run by .ci/run
make signoff NUM_CORES=8      # both revisions to GDS, sign-off, own checks, views
make clock-power              # clock tree power estimate of a placed database
make power-breakdown          # sign-off power by tree level, class and unit
```

`doc/flow.rst` describes every target, the ECO and how to rebuild release
1.0 from its tag. `doc/rtl_freeze.rst` gives the RTL freeze and each change
after it, `doc/floorplan_notes.rst` the floorplan, grid, scan and clock
tree, and `runs/` the table of runs with a record of each run that decided
something.
