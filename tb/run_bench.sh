#!/bin/sh
# ============================================================================
# run_bench.sh : builds the testbench and times every run
# ============================================================================

set -eu
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/tb}
mkdir -p $build

# DESIGN names another design description, RTL replaces its files, and
# NOBUILD reuses the last build.
design=${DESIGN:-design.json}
rtl=${RTL:-$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $design)}
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $design)
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $design)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The SRAM wrappers instantiate the kit's clock gate.
if [ -z "${NOBUILD:-}" ]; then
  scripts/sim_cells.sh $build/cells verilator || exit 1
  verilator --binary --timing --timescale 1ns/1ps -O1 -j 4 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-ZERODLY \
    --x-initial unique --x-assign unique \
    --top-module prs_tb -Itb -Mdir $build/obj -o bench \
    $bench $rtl tb/fakeram_256x64.sv tb/fakeram_256x128.sv \
    $build/cells/asap7sc7p5t_SEQ_RVT_TT_220101_R.v tb/asap7_primitives.v \
    > $build/build.log 2>&1 || { grep -m 5 -A 3 '%Error' $build/build.log; exit 1; }
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Each argument is one run's plusargs, else every run of the design
if [ $# -gt 0 ]; then
  runs=$(printf '%s\n' "$@")
else
  runs=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $design)
fi

printf '%-36s %-6s %8s\n' run result seconds
echo "$runs" | while read -r run; do
  [ -n "$run" ] || continue
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log=$build/run.$name.log
  start=$(date +%s.%N)
  $build/obj/bench +verilator+seed+1 $run +period_ns=$period > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  result=FAIL
  if [ "$(grep -v '^- \|^FIGURE ' "$log" | grep -v '^\s*$' | tail -n 1)" = "BENCH PASS" ] &&
     ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    result=PASS
  fi
  printf '%-36s %-6s %8.2f\n' "$name" $result "$seconds"
  grep -h '^FIGURE ' "$log" || true
done
