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

The figures below come from commit @COMMIT@ and the runs named (see `runs/`).

@TABLE@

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

@STATUS@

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
