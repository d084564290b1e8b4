# Duisburg-PRS

Duisburg-PRS is the portrait retouch smoother of a phone ISP. It takes 10-bit
luma and an 8-bit skin-mask confidence at one pixel per clock, in vertical
stripes of up to 1,536 pixels, smooths skin at quarter scale with a guided
mask and a range-weighted base filter, and blends the result back at full
resolution with a variance test that keeps pores. It is one flat block,
`prs_top`, in ASAP7 with 21 fakeram macros, at 1.125 GHz.

![prs_top after global placement (run 004)](doc/placement.png)

The picture shows run 004 after global placement: the two macro tiers, the
channels between the SRAM pin faces and the logic waist.

## Targets and results

The figures below come from commit 3b3ce54 and the runs named (see
`runs/`). "Placed" means after global placement with placement parasitics
and ideal clocks.

| target | specification | measured | run | status |
|---|---|---|---|---|
| throughput | 1 pixel per clock | 1.0000 pixels per clock over 4 back-to-back stripes | bench, workload | met |
| core clock | 888.9 ps at SS, 5% OCV, 27 ps setup uncertainty | placed setup WNS +27.1 ps, TNS 0 (sign-off func SDC) | 004 | met at placement; signed-off slack not run |
| hold at FF | met, 8 ps uncertainty | placed hold WNS -12.6 ps before hold repair | 004 | open |
| cell count | about 50,000 (BASE_TAPS 9 to 25) | 91,672 cells at BASE_TAPS 9 (94,400 at 25 on an earlier netlist) | 003, 004 | open: no setting reaches it |
| utilization at start | 52% | 54.1% on a 180.792 x 220.86 um core | 004 | open: outline fixed at RTL freeze |
| aspect ratio | at most 1.3 | 1.22 | 004 | met |
| SLVT share | at most 35% of cells | 30.4% | 004 | met at synthesis |
| signal layers | M1 to M7 | MAX_ROUTING_LAYER M7, checked by `scripts/check_floorplan.tcl` | 004 | met in settings; not routed |
| clock insertion and skew | at most 350 ps, skew 80 ps | tree not built | | open |
| static IR drop | at most 3% per rail | not judged | | open |
| functional change | at most 300 instances | synthesis trial 80,076 to 80,621 cells, within the run-to-run noise of unchanged modules | 003 | open |
| coverage | 90% of lines and branches | 99.9% lines, 99.4% branches | CI function stage on 3b3ce54 | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 (96.7%), 20 of 20 in control | CI function stage on 3b3ce54 | met; one survivor listed below |


## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`,
`doc/units.rst`), the review table (`doc/design_review.rst`), the bit-exact
model, the full RTL at size, and the self-checking testbench, whose twelve
runs pass with mutants and coverage at their bars. The design runs through
synthesis, the designed floorplan, scan insertion and global placement, and
`signoff run --early` on the placed database passes lock, placement (taps),
exceptions, constrained and sdc. The placed slack at the slow corner meets
the period with the sign-off constraints.

Open: the design is not signed off. The clock tree, routing, GDS, the whole
`signoff run` in both modes and the project's own scan, four-state, clock
and utilization scripts have not been run. The cell count is 1.8 times the
planned 50,000 and the utilization is 54.1% against 52%, because the outline
was derived from an older netlist. The arrival window that the neighbours'
hold needs (review S4) is in the clock plan but not yet built. The
functional change exists as `eco/mean_threshold.patch` and has not been
applied to a routed database.

The mutation check leaves one survivor: bit 10 of the partial product
7 x 1024 x sum in the mask refiner's division of sum a by 9, stuck at 0.
An exhaustive script over all 16,384 values of the 14-bit sum found that the
lowered bit never carries into the bits kept (the smallest low remainder is
1,822, against the 1,024 that the mutant subtracts), so no input can show it.
The tool did not prove this within its time limit, and it stays a listed
survivor. `make place` takes about 32 minutes, so CI
runs past its 20-minute aim: `.ci/run` on a clean checkout of 3b3ce54 took
39 minutes and passed.


## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, SRAM models, case generator |
| `tests/cases/` | generated expected outputs (from `tb/gen_cases.py`) |
| `tests/unit/` | unit testbenches of the line store, blend and quarter path |
| `model/` | bit-exact reference model and its self-checks |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Tcl flow library on OpenROAD flow scripts, settings by stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and locked limits |
| `eco/` | the functional change as a patch on the frozen RTL |
| `doc/` | specification, interface, unit interfaces, review, verification |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed tools: the `signoff` command (the project's
sign-off, which judges what the flow built), OpenROAD flow scripts with the
ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, Python 3 with NumPy, and GNU make.

## Test command

```
make ci
```

It runs the model's self-checks, `signoff run signoff/prs_top.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement of
`prs_top` (which stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), the floorplan
check and its failing case, and `signoff run --early` on the placed database.
`.ci/run` calls it on a clean checkout.
