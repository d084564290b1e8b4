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

![prs_top after routing (run 017)](doc/layout.png)

The picture is the base revision of release 1.0 after routing, drawn from
run 017 by `make image` with fill and every metal above M1 hidden: the two
macro tiers, the channels between the SRAM pin faces, and the cells of the
logic waist and the channels.

## Status

**Release 1.0 is commit 4f17c2d (tag `release-1.0`).** Both revisions are
signed off there: SIGNOFF PASS in `make signoff` on a clean clone (run 016)
and with `signoff run --release` on both configurations. Run 017 rebuilt its
base revision once more, with the same repair result and the same 53.957 mW.

**Release 1.1 adds a power goal of at most 50.0 mW on both revisions, and
is not signed off yet.** The power goal stands open in `signoff/pending`
with release 1.0's figures. The changes for it are on main: load enables on
the data registers of the two quarter-scale units, and a clock tree whose
split gates, leaves and branch buffers are sized for their loads
(`runs/017-power-breakdown.rst`, `runs/018-power-levers.rst`). Every other
target below is release 1.0's and must hold for 1.1 unchanged.

## Targets and results

The figures are release 1.0's, from run 016 (`make signoff` on a clean
clone of 4f17c2d), equal to runs 013 and 015 and, for the base revision's
repair and power, to run 017. "Sign-off" is `signoff run` on the final
database; the own checks are the make targets named.

| target | specification | base revision | changed revision | source |
|---|---|---|---|---|
| throughput | 1 pixel per clock | 1.0000 over 4 back-to-back stripes | 1.0000 | bench |
| setup at 888.9 ps | not negative at SS, 5% OCV, 27 ps uncertainty | +30.5 ps | +4.8 ps | sign-off |
| hold | not negative at every corner, 8 ps uncertainty | +9.2 ps at FF | +5.2 ps at FF | sign-off |
| shift mode | timed at 10 ns | setup +6,298 ps, hold +9.2 ps | met | sign-off |
| clock insertion and skew | at most 350 ps and 80 ps, within and across clocks | clk 347.0 ps, skew 50.6 ps; s_axil_aclk 317.3 ps, 11.2 ps | clk 346.9 ps, skew 50.5 ps | `make check-clock-tree` |
| arrival window | 270 to 350 ps at every sink | 296.4 to 347.0 ps | 296.4 to 346.9 ps | `make check-clock-tree` |
| port hold against the window | neighbours at 270 and 350 ps | inputs +23.0 ps, outputs +27.7 ps | +26.2 ps, +28.2 ps | `make check-port-hold` |
| slew, capacitance, port buffers | Liberty and 200 ps, a buffer at every port | met | met | sign-off |
| outline | aspect at most 1.3, 52% at start, die at most 41,741 um2 | 1.25, 51.8%, 41,740 um2 | frozen | `make check-cells`, sign-off |
| SLVT share | at most 35% of cells | 23.9% | 24.0% | `make check-cells` |
| signal layers, routing, DRC, LVS | M1 to M7, no marker | met | met | sign-off |
| static IR drop | at most 3% per rail | VDD 1.40%, VSS 1.42% | 1.40%, 1.42% | sign-off |
| power | at most 50.0 mW (release 1.1) | 53.96 mW | 54.04 mW | sign-off, open |
| equivalence, RTL against netlist | proved, or random cycles | met | met (patched RTL) | sign-off |
| gate-level bench | every run on both netlists | 24 of 24 | 24 of 24 | sign-off |
| scan, reset | every chain shifts, no control output unknown | 8 of 8 chains, 12 of 12 outputs | 8 of 8, 12 of 12 | `make scan-shift`, `make four-state` |
| coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 | 99.9%, 99.4%; 29 of 30, 20 of 20 | | sign-off |
| ECO | at most 300 instances, frozen tree, macros and pins | | 261 added, 0 removed, resized or moved | sign-off |

## Power

Run 017 split release 1.0's 53.96 mW (`make power-breakdown` on the
sign-off's own report and activity). The SRAM adders of the specification
are fixed at 21.70 mW; the other 32.26 mW belong to the implementation.

| part | run 017 (mW) |
|---|---|
| clock tree buffers, BUFx16f SLVT | 9.50 |
| split and SRAM clock gates | 1.36 |
| flip-flops, clock pins | 5.69 |
| flip-flops, data | 2.25 |
| logic, buffers, inverters | 6.24 |
| SRAM macros, Liberty views | 7.22 |
| SRAM macros, specification adders | 21.70 |

The two quarter-scale units held 2,886 of the 3,807 flip-flops on a free
clock, and 2,776 of those kept their value in an average cycle. Release
1.1's levers and their estimates are in `runs/017-power-breakdown.rst`; the
run that routes them is `runs/018-power-levers.rst`.

## What is closed and what is open

Closed: release 1.0 on both revisions (`signoff/pending` was empty), and
its rebuild (run 017). The RTL change of 1.1 passes the testbench, coverage
and mutants (`doc/rtl_freeze.rst`, section 5), and its review is in
`doc/design_review.rst` (rows P1 to P3).

Open:

- The power goal of 50.0 mW on both revisions (`signoff/pending`), until a
  release 1.1 run signs off.
- The changed revision's thinnest margin, +4.8 ps of setup from
  `u_blend/mean_shift[1]` to `u_blend/target[3]` in release 1.0.
- A random comparison from random starts showed the mask refiner's `mean`
  outputs differ between two starts of the released RTL after a core reset
  in the middle of a job, with every port equal (`doc/rtl_freeze.rst`,
  section 5). Its cause is not found.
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
