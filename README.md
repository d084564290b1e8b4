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

The picture is the base revision of release 1.1 after routing (run 018,
whose final netlist and DEF run 019 rebuilt exactly), drawn by `make
image` with fill and every metal above M1 hidden: the two macro tiers, the
channels between the SRAM pin faces, and the cells of the logic waist and
the channels.

## Status

**Release 1.1 is commit dd93b4e.** It adds a power goal of at most 50.0 mW
to every target of release 1.0. Both revisions are signed off there:
SIGNOFF PASS in `make signoff NUM_CORES=8` on a clean clone with an empty
build folder (run 019, `runs/019-release-1.1.rst`) and with `signoff run
--release` on both configurations. The base revision draws 46.88 mW and
the changed revision 46.96 mW, against 53.96 and 54.04 mW in release 1.0.

**Release 1.0 is commit 4f17c2d**, with the limits that it had and no
power goal. The repository carries no tags, so a release is checked out by
its commit. `doc/flow.rst` (section 5) says how to rebuild either release.

**Release 1.2 is in progress and not released.** From it the base
revision carries a pool of 1,337 spare cells in 46 fixed islands: 437
targeted cells (SLVT, 53 of them flip-flops) beside the registers of the
MEAN_SHIFT change, and 900 general cells on a 29 um grid
(`doc/spec.rst` section 9.1). The changed revision is made from spares
alone, in metal and vias (`make eco`). The base revision with the pool is
signed off: run 023 (`runs/023-release-1.2-rebuild.rst`) rebuilt it with
`make signoff NUM_CORES=8` from an empty build folder on a clean clone of
9d4ec7a, and every figure of run 022 came back; SIGNOFF PASS with 29
checks (lock and record against release 1.1 among them), `signoff run
--release` SIGNOFF PASS, every own check and the base views with their
pin order check pass. The later commits change no input of a base stage.
The changed revision's route is not closed: its detailed route now holds
every net that the change did not touch (`flow/eco_route.py`). With six
held nets over spare pins released and routed again, its last passes
ended with one and two shorts (run 023). Its sign-off, views, the record of
its figures and the release runs have not run. The 1.2 column below is
the base revision's, in runs 022 and 023 alike.

## Targets and results

The figures of release 1.0 are run 016's, those of release 1.1 run
019's and those of the 1.2 base revision run 022's and run 023's (equal). "Sign-off" is
`signoff run` on the final database; the own checks are the make targets
named.

| target | specification | 1.0 base | 1.0 changed | 1.1 base | 1.1 changed | 1.2 base | source |
|---|---|---|---|---|---|---|---|
| throughput | 1 pixel per clock | 1.0000 | 1.0000 | 1.0000 | 1.0000 | 1.0000 | bench |
| setup at 888.9 ps | not negative at SS, 5% OCV, 27 ps uncertainty | +30.5 ps | +4.8 ps | +17.6 ps | +22.6 ps | +0.6 ps | sign-off |
| hold | not negative at every corner, 8 ps uncertainty | +9.2 ps | +5.2 ps | +6.2 ps | +6.0 ps | +8.2 ps | sign-off |
| shift mode | timed at 10 ns | setup +6,298 ps | met | setup +6,278 ps | setup +6,257 ps | setup +6,245 ps | sign-off |
| clk insertion and skew | at most 350 ps and 80 ps | 347.0 ps, 50.6 ps | 346.9 ps, 50.5 ps | 341.4 ps, 60.9 ps | 339.8 ps, 59.3 ps | 335.3 ps, 61.1 ps | `make check-clock-tree` |
| s_axil_aclk insertion and skew | at most 350 ps and 80 ps | 317.3 ps, 11.2 ps | 317.3 ps, 10.9 ps | 328.4 ps, 20.3 ps | 328.7 ps, 20.4 ps | 330.6 ps, 19.4 ps | `make check-clock-tree` |
| arrival window | 270 to 350 ps at every sink | 296.4 to 347.0 ps | 296.4 to 346.9 ps | 280.5 to 341.4 ps | 280.5 to 339.8 ps | 274.2 to 335.3 ps | `make check-clock-tree` |
| port hold against the window | neighbours at 270 and 350 ps, FF | +23.0 ps, +27.7 ps | +26.2 ps, +28.2 ps | +29.4 ps, +22.4 ps | +29.2 ps, +24.2 ps | +23.7 ps, +24.9 ps | `make check-port-hold` |
| slew, capacitance, port buffers | Liberty and 200 ps, a buffer at every port | met | met | met | met | met (worst slew 186.6 ps) | sign-off |
| outline | aspect at most 1.3, 52% at start, die at most 41,741 um2 | 1.25, 51.8%, 41,740 um2 | frozen | 1.25, 41,740 um2 | frozen | 1.25, 41,740 um2 | `make check-cells`, sign-off |
| SLVT share | at most 35% of cells | 23.9% | 24.0% | 25.1% | 25.3% | 25.3% | `make check-cells` |
| signal layers, routing, DRC, LVS | M1 to M7, no marker | met | met | met | met | met | sign-off |
| static IR drop | at most 3% per rail | 1.40%, 1.42% | 1.40%, 1.42% | 1.29%, 1.34% | 1.29%, 1.33% | 1.28%, 1.25% | sign-off |
| power | at most 50.0 mW (from 1.1) | 53.96 mW | 54.04 mW | 46.88 mW | 46.96 mW | 47.25 mW | sign-off |
| equivalence, RTL against netlist | proved, or random cycles | met | met | met | met | met | sign-off |
| gate-level bench | every run on both netlists | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 | sign-off |
| scan, reset | every chain shifts, no control output unknown | 8 of 8, 12 of 12 | 8 of 8, 12 of 12 | 8 of 8, 12 of 12 | 8 of 8, 12 of 12 | 8 of 8, 12 of 12 | `make scan-shift`, `make four-state` |
| coverage, mutants | 90%; 85% of 30, 70% of 20 | 99.9%, 99.4%; 29, 20 | | 99.9%, 99.4%; 29, 20 | 99.9%, 99.4%; 29, 20 | 99.9%, 99.4%; 29, 20 | sign-off |
| ECO | at most 300 instances, frozen tree, macros and pins | | 261 added | | 261 added |  | sign-off |

## Power

`make power-breakdown` splits the sign-off's own power report by part, with
the workload's activity at the typical corner. Release 1.0's split is run
017's (its base rebuilt, 53.957 mW as in run 016), release 1.1's run 019's.
The SRAM adders of the specification are fixed at 21.70 mW.

| part | 1.0, run 017 (mW) | 1.1, run 019 (mW) |
|---|---|---|
| clock port buffers and root delay chains | 0.04 | 0.04 |
| clock H-tree buffers | 1.43 | 0.77 |
| clock branch buffers | 0.93 | 0.39 |
| clock leaf buffers and leaf nets | 7.11 | 4.32 |
| split and SRAM clock gates | 1.36 | 1.77 |
| flip-flops, clock pins | 5.69 | 3.02 |
| flip-flops, data | 2.25 | 1.80 |
| logic, buffers, inverters | 6.24 | 5.85 |
| SRAM macros, Liberty views | 7.22 | 7.22 |
| SRAM macros, specification adders | 21.70 | 21.70 |
| total, base revision | 53.96 | 46.88 |
| total, changed revision (sign-off) | 54.04 (run 016) | 46.96 |

Two changes gave the saving. Load enables on the data registers of the base
filter and the mask refiner put 2,654 more flip-flops behind clock gates
(an RTL change after freeze, `doc/rtl_freeze.rst` section 5, reviewed in
`doc/design_review.rst` rows P1 to P3). The clock tree's split gates,
leaves and branch buffers are sized for their loads and 40 ps of slew
rather than all BUFx16f (`flow/cts.tcl`). The levers, their estimates
before routing and the trials that were not taken are in
`runs/017-power-breakdown.rst` and `runs/018-power-levers.rst`.

The tree's sizing gave 3.98 mW (H-tree, branch and leaf buffers) and the
load enables 3.50 mW (flip-flop clock pins 2.66, their data 0.45, logic
0.39), less 0.41 mW for 379 more split gates, 1,225 against 846.

## What is closed and what is open

Closed: releases 1.0 and 1.1 on both revisions. In release 1.1 the RTL
change passes the testbench, coverage and mutants, the ECO script ran
unchanged on the new base (261 instances: 32 flip-flops, 222 gates, 4
buffers and 3 hold buffers), and `signoff/pending` is empty. The threshold
path that was release 1.0's thinnest (+4.8 ps into `u_blend/target[3]`)
now has +37.5 ps, and the thinnest threshold path +22.9 ps into
`u_blend/target[0]` (`make threshold-slack`, `runs/019-release-1.1.rst`).
The mask refiner's means that differed between two random starts after a
core reset come from power-up SRAM words that the first job of a stripe
reads and never stores. `make reset-probe` shows that none of them reaches
a port or a stored result, and `make reset-probe-test` sees it fail on a
faulted copy (`doc/verification.rst`, section 9).
The mutation check's one survivor, bit 1 of `mean_p_lower_4` stuck at 1 in
the mask refiner's division by 9, changes only bit 1 of a sum of which bits
16 to 23 are kept. It equals the design, so no test can catch it
(`doc/verification.rst`, section 7). `make rtl-compare` runs release 1.0's
RTL (commit 4f17c2d) beside this revision's in Verilator for 12 runs of
500,000 cycles with no port differing, and `make rtl-compare-test` sees it
fail on a faulted copy (`doc/rtl_freeze.rst`, section 5).

Open:
- Release 1.2. The base revision with the pool is signed off (runs 022
  and 023). Its worst setup path, `u_regs/rd_addr_core[5]` to
  `u_regs/rd_value[5]`, has +0.6 ps at SS, against release 1.1's +17.6 ps
  on another path. The clocks give this path 13.4 ps more than in release
  1.1's changed revision, where it had +22.6 ps; its data path is about
  35 ps longer, zigzagging some 390 um across the register file's area,
  in which three islands of the register reserve stand. That they caused
  it was not proved (run 023). The change's read-back enters
  `rd_value[10:8]`, which keep +60.9 ps and more. Still to run: the
  metal-only change to its end, its sign-off and own checks, `make
  spare-report`, `make threshold-slack`, its hand-off views, the record
  of its figures (`runs/signoff.csv` holds release 1.1's; the change's
  disturbance figure falls from 261), `signoff run --release` on the
  changed revision, and `make signoff` ending with status 0 at one
  commit. The change's detailed route holds every untouched net as fixed
  wires and gives them back unchanged (`doc/design_review.rst` row M16).
  In run 023 its first pass left seven shorts where new nets reach spare
  pins under held wires. Releasing the six held nets involved failed
  twice on their guides (DRT-0218, DRT-0215) and once for memory; with
  them released before the route, one short between two new nets
  remained after 12 iterations, and two shorts after 20 (that one and one
  against another held net); every other held net kept its wires. Routing those nets again is itself a miss against
  the plan's "only the nets whose pins changed", to be listed with them.
  If the route cannot close, the fallback is `make eco-all-layer` with
  the metal-only item in `signoff/pending`.
- Margins are thinner than in release 1.0: setup +17.6 ps (1.0: +30.5;
  1.2 base: +0.6) and hold +6.2 ps (+9.2) on the base revision of 1.1, and the clk skew 60.9 ps
  (50.6) within its 80 ps limit. The `clk` output ports lost about 95 ps of
  setup slack to hold buffers that repair added for port hold, and keep
  more than 200 ps (`doc/integration.rst`, section 5.2).
- Power levers not tried: clock wires on layers with less capacitance,
  downsizing data cells with setup slack after routing, and RVT
  flip-flops. Standard-cell leakage is 0.31 mW, so threshold swaps would
  recover little.
- The change that would give job 1 of a stripe row 0 for its rows -2 and
  -1, so that power-up SRAM contents never enter its means, is described
  in `doc/verification.rst` (section 9.5) and not applied.
- What the checks leave out, listed in section 10 of `doc/integration.rst`:
  the DRC deck's windows, LVS without a device deck, static IR drop only,
  SRAM views at the typical corner only, no test patterns or fault
  coverage, and no timing of the views at a parent.

CI (`make ci`) runs the function checks and the changed revision's bench
beside the flow through global placement. On a clean clone of commit
938f8a2 with an empty HOME, `.ci/run` passed in 21 minutes, beside run
023's change on the same machine; later commits change only the change's
route script and documents, which CI does not run.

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
make reset-probe              # two random starts through a core reset
make rtl-compare              # release 1.0 RTL beside rtl/ under random traffic
```

`doc/flow.rst` describes every target, the ECO and how to rebuild each
release from its commit. `doc/rtl_freeze.rst` gives the RTL freeze and
each change after it, `doc/floorplan_notes.rst` the floorplan, grid, scan
and clock tree, `doc/integration.rst` the views and figures for a parent,
and `runs/` the table of runs with a record of each run that decided
something.
