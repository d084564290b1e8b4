#!/bin/sh
# ============================================================================
# run_bench.sh : builds the testbench and times every run
# ============================================================================
#
# Usage: tb/run_bench.sh [plusargs of one run ...]
# With no argument every run of the bench entry in design.json is made.
# RTL="file ..." replaces the design's file list.

set -eu
cd "$(dirname "$0")/.."

build=build/tb
mkdir -p $build

rtl=${RTL:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

[ -n "${NOBUILD:-}" ] || verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-ZERODLY --x-initial unique --x-assign unique -O1 \
  --top-module prs_tb -Itb -Mdir $build/obj -o bench -j 4 \
  tb/prs_tb_pkg.sv $rtl tb/fakeram_256x64.sv tb/fakeram_256x128.sv tb/prs_tb.sv \
  > $build/build.log 2>&1 || { grep -m 5 -A 3 '%Error' $build/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

if [ $# -gt 0 ]; then
  runs=$(printf '%s\n' "$@")
else
  runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi

failed=0
total=0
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
