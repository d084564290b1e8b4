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

![prs_top after routing (run 024)](doc/layout.png)

The picture is the base revision of release 1.2 after routing (run 024),
drawn by `make image` with fill and every metal above M1 hidden: the two
macro tiers, the channels between the SRAM pin faces, and the cells of the
logic waist and the channels.

## Status

**Release 1.2 is commit 320e327.** Its layout and figures come from run
024 (`runs/024-release-1.2.rst`), built at the inputs of commit 90f265c,
which the later commits do not change. Run 025
(`runs/025-changed-equivalence.rst`) added the changed revision's own
next-state proof and ran the sign-off again at commit 3fdbd66. Release 1.2
adds to release 1.1:

- a pool of 1,337 spare cells in 46 fixed islands in the base revision:
  437 targeted cells (SLVT, 53 of them flip-flops) beside the registers of
  the MEAN_SHIFT change, and 900 general cells on a 29 um grid
  (`doc/spec.rst` section 9.1);
- the register interface mend: no AXI4-Lite handshake from the third
  `clk` cycle of a core reset, SLVERR and no effect for every transfer
  that a core reset meets, and register addresses decoded on the word
  (`doc/interface.rst` sections 3 and 5.1);
- leaf buffers for clock sinks far from their driver or early in the
  window (the flow stage `sinks`).

The base revision is signed off at release 1.2: `signoff run --release`
gives SIGNOFF PASS (29 checks, lock and record included; run 024 at
90f265c, run 025 at 3fdbd66), and its own checks and pin order check
pass. **The changed revision is not signed off by the command**: its
`signoff run` gives SIGNOFF OPEN, 29 checks passed and `equiv` open on a
`tool:` row of `signoff/pending`, and its `--release` run fails that
check. The sign-off's proof leaves the next states of
`u_blend/low_sum_s6[6]` to `[13]` undecided: it stops at a fixed limit of
50,000 conflicts, which `patience` does not raise, and the two syntheses
build this unchanged sum in different adder structures. `make
eco-next-state` stands in for it and proves the eleven bits of
`low_sum_s6` that the netlists keep equal between the reference and the
layout, by BDDs. Every other register, output, clock, reset and macro
input is proved by the sign-off, and the changed revision's own checks and
pin order check pass. Release 1.2 was first built by hand in one build
folder, side by side, as `doc/flow.rst` section 5.1 gives it. In run 025,
one `make signoff` from an empty folder on a clean clone of 320e327 rebuilt
the base revision equal to run 024's (the same DEF and GDS, SIGNOFF PASS
with the same figures, own checks passed); that run was stopped in the
changed revision's ECO, so the changed revision has not been rebuilt by
it.

The changed revision is made by the all-layer ECO on the base revision's
routed database, as in releases 1.0 and 1.1. The metal-only change from
spares alone (`make eco`) is not part of `make signoff`, because its
detailed route has not closed (runs 022 and 023); it was last run at
commit 75cc542.

**Release 1.1 is commit dd93b4e** (run 019) and **release 1.0 is commit
4f17c2d** (run 016), each with the limits that it had. The repository
carries no tags, so a release is checked out by its commit. `doc/flow.rst`
(section 5) says how to rebuild each release.

## Targets and results

The figures of release 1.1 are run 019's and those of release 1.2 run
024's (the power split run 025's); release 1.0's are in
`runs/016-release.rst`. "Sign-off" is `signoff run` on the final database;
the own checks are the make targets named.

| target | specification | 1.1 base | 1.1 changed | 1.2 base | 1.2 changed | source |
|---|---|---|---|---|---|---|
| throughput | 1 pixel per clock | 1.0000 | 1.0000 | 1.0000 | 1.0000 | bench |
| setup at 888.9 ps | not negative at SS, 5% OCV, 27 ps uncertainty | +17.6 ps | +22.6 ps | +29.7 ps | +22.9 ps | sign-off |
| hold | not negative at every corner, 8 ps uncertainty | +6.2 ps | +6.0 ps | +8.2 ps | +7.7 ps | sign-off |
| shift mode | timed at 10 ns | setup +6,278 ps | setup +6,257 ps | setup +6,294 ps | setup +6,298 ps | sign-off |
| clk insertion and skew | at most 350 ps and 80 ps | 341.4 ps, 60.9 ps | 339.8 ps, 59.3 ps | 341.6 ps, 63.6 ps | 342.3 ps, 63.3 ps | `make check-clock-tree` |
| s_axil_aclk insertion and skew | at most 350 ps and 80 ps | 328.4 ps, 20.3 ps | 328.7 ps, 20.4 ps | 347.2 ps, 40.1 ps | 349.7 ps, 42.9 ps | `make check-clock-tree` |
| arrival window | 270 to 350 ps at every sink | 280.5 to 341.4 ps | 280.5 to 339.8 ps | 278.0 to 347.2 ps | 279.0 to 349.7 ps | `make check-clock-tree` |
| port hold against the window | neighbours at 270 and 350 ps, FF | +29.4 ps, +22.4 ps | +29.2 ps, +24.2 ps | +25.1 ps, +23.9 ps | +25.9 ps, +24.1 ps | `make check-port-hold` |
| slew, capacitance, port buffers | Liberty and 200 ps, a buffer at every port | met | met | met | met | sign-off |
| outline | aspect at most 1.3, 52% at start, die at most 41,741 um2 | 1.25, 41,740 um2 | frozen | 1.25, 41,740 um2 | frozen | `make check-cells`, sign-off |
| SLVT share | at most 35% of cells | 25.1% | 25.3% | 25.0% | 25.1% | `make check-cells` |
| signal layers, routing, DRC, LVS | M1 to M7, no marker | met | met | met | met | sign-off |
| static IR drop | at most 3% per rail | 1.29%, 1.34% | 1.29%, 1.33% | 1.28%, 1.37% | 1.28%, 1.37% | sign-off |
| power | at most 50.0 mW | 46.88 mW | 46.96 mW | 47.35 mW | 47.43 mW | sign-off |
| equivalence, RTL against netlist | proved, or random cycles | met | met | met | 8 of 11,315 registers undecided by sign-off (`tool:` row), proved by `make eco-next-state`; the rest proved | sign-off |
| gate-level bench | every run on both netlists | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 | sign-off |
| scan, reset | every chain shifts, no control output unknown | 8 of 8, 12 of 12 | 8 of 8, 12 of 12 | 8 of 8, 12 of 12 | 8 of 8, 12 of 12 | `make scan-shift`, `make four-state` |
| coverage, mutants | 90%; 85% of 30, 70% of 20 | 99.9%, 99.4%; 29, 20 | 99.9%, 99.4%; 29, 20 | 99.9%, 99.4%; 29, 20 | 99.9%, 99.4%; 29, 20 | sign-off |
| ECO | at most 300 instances, frozen tree, macros and pins | | 261 added | | 265 added, 1 resized | sign-off |

## Power

`make power-breakdown` splits the sign-off's own power report by part, with
the workload's activity at the typical corner. Release 1.0's split is run
017's (its base rebuilt, 53.957 mW as in run 016), release 1.1's run 019's
and release 1.2's run 025's, on run 024's sign-off.
The SRAM adders of the specification are fixed at 21.70 mW.

| part | 1.0, run 017 (mW) | 1.1, run 019 (mW) | 1.2, run 025 (mW) |
|---|---|---|---|
| clock port buffers and root delay chains | 0.04 | 0.04 | 0.04 |
| clock H-tree buffers | 1.43 | 0.77 | 0.83 |
| clock branch buffers | 0.93 | 0.39 | 0.46 |
| clock leaf buffers and leaf nets | 7.11 | 4.32 | 4.45 |
| split and SRAM clock gates | 1.36 | 1.77 | 1.75 |
| flip-flops, clock pins | 5.69 | 3.02 | 3.15 |
| flip-flops, data | 2.25 | 1.80 | 1.83 |
| logic, buffers, inverters | 6.24 | 5.85 | 5.92 |
| SRAM macros, Liberty views | 7.22 | 7.22 | 7.22 |
| SRAM macros, specification adders | 21.70 | 21.70 | 21.70 |
| total, base revision | 53.96 | 46.88 | 47.35 |
| total, changed revision (sign-off) | 54.04 (run 016) | 46.96 | 47.43 |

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

Closed: releases 1.0 and 1.1 on both revisions, and the base revision of
release 1.2. The register
interface tests (`unaligned` and `reset_edges`, `doc/verification.rst`
section 3.1) fail on the RTL before the mend and pass on it, and the
testbench's core reset check holds the interface's rule (no handshake from
cycle k + 2, SLVERR for every transfer that a reset meets). The mask
refiner's means that differed between two random starts after a core reset
come from power-up SRAM words that the first job of a stripe reads and
never stores; `make reset-probe` shows that none of them reaches a port or
a stored result (`doc/verification.rst`, section 9). The mutation check's
one survivor, bit 1 of `mean_p_lower_4` stuck at 1 in the mask refiner's
division by 9, equals the design, so no test can catch it
(`doc/verification.rst`, section 7).

Open:
- The changed revision of release 1.2 is not signed off by the command:
  its equivalence leaves 8 registers' next states undecided, a `tool:` row
  of `signoff/pending` for which `make eco-next-state` stands in (run 025).
  The sign-off gives SIGNOFF OPEN, and `--release` fails.
- The metal-only change. Its detailed route holds every untouched net as
  fixed wires and gives them back unchanged (`flow/eco_route.py`,
  `doc/design_review.rst` row M16); in run 023 its last passes ended with
  one and two shorts, after six held nets over spare pins were released and
  routed again, which is itself a miss against the plan's "only the nets
  whose pins changed". It was last run at commit 75cc542, on that
  commit's base, and is not part of `make signoff`.
- `make rtl-compare` fails since the register interface mend: release
  1.0's RTL and this one differ in `s_axil_awready`, `wready` and
  `arready` in the first cycles of each core reset, by design, in all 12
  runs (run 024). The comparison has not been made to leave those cycles
  out, so its result of 12 runs with no port differing stands for release
  1.1's RTL (commit dd93b4e) only, and `make rtl-compare-test` cannot tell
  its fault from the mend.
- The `s_axil_aclk` insertion is 347.2 ps on the base revision and
  349.7 ps on the changed one, against its limit of 350 ps, at the three
  spare flip-flops behind the leaf buffer of the stage `sinks`.
- The changed revision has not been rebuilt by one `make signoff` from an
  empty folder; run 025 was stopped in its ECO, before its route ended.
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
320e327 with an empty HOME, `.ci/run` passed in 18 minutes; the later
commits change only documents and run records, which CI does not run.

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
