#!/bin/sh
# ============================================================================
# scan_shift.sh : scan shift simulation of every chain
# ============================================================================

set -u
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
netlist=${1:-}
if [ -z "$netlist" ] || [ ! -f "$netlist" ]; then
  echo "scan_shift: FAIL netlist '$netlist' not found"
  exit 1
fi
for tool in openroad verilator timeout; do
  if ! command -v $tool > /dev/null; then
    echo "scan_shift: FAIL $tool is not installed"
    exit 1
  fi
done

build=build/scan_sim/$(basename "$netlist" .v)
rm -rf "$build"
mkdir -p "$build"
start=$(date +%s)

# ----------------------------------------------------------------------------
# Chains in the netlist
# ----------------------------------------------------------------------------

SCAN_NETLIST=$netlist SCAN_REPORT=$build/chains.txt \
  timeout 300 openroad -exit -no_splash -no_init scripts/scan_chains.tcl > $build/chains.log 2>&1
traced=$?
grep '^scan_chains:' $build/chains.log
if [ $traced -ne 0 ] && [ $traced -ne 1 ]; then
  echo "scan_shift: FAIL chain trace stopped with status $traced (see $build/chains.log)"
  exit 1
fi
if [ "$(grep -c '^chain ' $build/chains.txt 2>/dev/null)" != 8 ]; then
  echo "scan_shift: FAIL chain trace gave no report (see $build/chains.log)"
  exit 1
fi
plusargs=$(awk '/^chain / { printf "+length%d=%d +invert%d=%d ", $2, $4, $2, $5 }' $build/chains.txt)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The data-flow optimizer before scoping takes a third of the build on the
# full netlist and gains nothing in a run of a few thousand cycles.
scripts/sim_cells.sh $build/cells verilator || exit 1
if ! timeout 600 verilator --binary --timing -j 4 -fno-dfg-post-inline --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-PINMISSING -Wno-IMPLICIT \
    --top-module scan_shift_tb -Mdir $build/obj -o scan_shift \
    tb/prs_tb_pkg.sv tb/fakeram_256x64.sv tb/fakeram_256x128.sv tb/asap7_primitives.v \
    $build/cells/*.v "$netlist" tb/scan_shift_tb.sv > $build/build.log 2>&1; then
  grep -m 5 -A 3 '%Error' $build/build.log
  echo "scan_shift: FAIL the testbench did not build (see $build/build.log)"
  exit 1
fi

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

timeout 300 $build/obj/scan_shift +verilator+seed+1 $plusargs > $build/shift.log 2>&1
simulated=$?
sed -n '/^chain /,/^SCAN SHIFT /p' $build/shift.log
seconds=$(( $(date +%s) - start ))

result=PASS
if [ $traced -ne 0 ]; then
  echo "scan_shift: FAIL chain trace of $netlist"
  result=FAIL
fi
if [ $simulated -ne 0 ] || ! grep -q '^SCAN SHIFT PASS$' $build/shift.log; then
  echo "scan_shift: FAIL shift simulation of $netlist, status $simulated (see $build/shift.log)"
  result=FAIL
fi
echo "scan_shift: $result on $netlist ($seconds s)"
[ $result = PASS ]
