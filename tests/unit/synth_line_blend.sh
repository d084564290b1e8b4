#!/bin/sh
# ============================================================================
# synth_line_blend.sh : generic synthesis check of line store and blend
# ============================================================================

set -e
cd "$(dirname "$0")/../.."
mkdir -p build/unit

yosys -q -l build/unit/synth_blend.log \
  -p "read_slang rtl/prs_sram_256x64.sv rtl/prs_line_store.sv rtl/prs_blend.sv --top prs_blend; synth -top prs_blend; stat" \
  > /dev/null
yosys -q -l build/unit/synth_line.log \
  -p "read_slang tests/unit/fakeram_256x64_blackbox.sv rtl/prs_sram_256x64.sv rtl/prs_line_store.sv --top prs_line_store; synth -top prs_line_store; stat" \
  > /dev/null

for unit in blend line; do
  grep -E "^ +[0-9]+ +cells$" build/unit/synth_$unit.log | tail -1 | sed "s/^ */$unit: /"
done
