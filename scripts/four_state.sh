#!/bin/sh
# ============================================================================
# four_state.sh : four-state reset simulation of the control outputs
# ============================================================================

set -u
cd "$(dirname "$0")/.."

netlist=${1:-}
if [ -z "$netlist" ] || [ ! -f "$netlist" ]; then
  echo "four_state: FAIL netlist '$netlist' not found"
  exit 1
fi
for tool in iverilog vvp timeout; do
  if ! command -v $tool > /dev/null; then
    echo "four_state: FAIL $tool is not installed"
    exit 1
  fi
done

build=build/four_state/$(basename "$netlist" .v)
rm -rf "$build"
mkdir -p "$build"
start=$(date +%s)

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

scripts/sim_cells.sh $build/cells icarus || exit 1

# Icarus cannot assign a package variable from a module or an unpacked array
# from a default pattern, so the SRAM models are copied with loops and
# without the overwrite counter, which only the top-level bench reads.
for size in 256x64 256x128; do
  sed -e "s/^\([ \t]*\)\(written\|read_since_write\)\([ \t]*\)= '{default: 1'b0};/\1for (int k = 0; k < 256; k++) \2[k] = 1'b0;/" \
      -e '/prs_tb_pkg::overwrite_errors++;/d' \
      tb/fakeram_$size.sv > $build/fakeram_$size.sv
  if grep -q "default:\|overwrite_errors" $build/fakeram_$size.sv; then
    echo "four_state: FAIL tb/fakeram_$size.sv no longer matches the Icarus edits"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

if ! timeout 300 iverilog -g2012 -s four_state_tb -o $build/four_state.vvp \
    tb/prs_tb_pkg.sv $build/fakeram_256x64.sv $build/fakeram_256x128.sv \
    $build/cells/*.v "$netlist" tb/four_state_tb.v > $build/build.log 2>&1; then
  head -n 20 $build/build.log
  echo "four_state: FAIL the testbench did not build (see $build/build.log)"
  exit 1
fi

timeout 600 vvp -n $build/four_state.vvp > $build/run.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
sed -n '/^output /,/^FOUR STATE /p' $build/run.log

if [ $status -ne 0 ] || ! grep -q '^FOUR STATE PASS$' $build/run.log; then
  echo "four_state: FAIL on $netlist, status $status ($seconds s, see $build/run.log)"
  exit 1
fi
echo "four_state: PASS on $netlist ($seconds s)"
