#!/bin/sh
# ============================================================================
# run_line_blend.sh : build and run the window and blend unit test
# ============================================================================

set -e
cd "$(dirname "$0")/../.."

build=build/unit
simulator=${1:-verilator}
cases="basic widths overlap queue wide"
sources="rtl/prs_sram_256x64.sv rtl/prs_line_store.sv rtl/prs_blend.sv \
  tests/unit/fakeram_256x64_model.sv tests/unit/prs_line_blend_tb.sv"

mkdir -p $build
for case in $cases; do
  python3 tests/unit/gen_line_blend.py $case $build/$case
done

if [ "$simulator" = icarus ]; then
  iverilog -g2012 -o $build/line_blend.vvp -s prs_line_blend_tb $sources
  run="vvp -n $build/line_blend.vvp"
else
  verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal -j 4 --top-module prs_line_blend_tb \
    --Mdir $build/obj_line_blend -o line_blend $sources > $build/verilator.log 2>&1 \
    || { cat $build/verilator.log; exit 1; }
  run=$build/obj_line_blend/line_blend
fi

status=0
for case in $cases; do
  $run +dir=$build/$case > $build/$case.log; grep -E "errors|UNIT" $build/$case.log
  grep -q "UNIT PASS" $build/$case.log || status=1
done
exit $status
