#!/bin/sh
# ============================================================================
# run.sh : build and run the quarter-path unit tests
# ============================================================================

set -e
cd "$(dirname "$0")/../.."
out=build/unit
mkdir -p $out

rtl="rtl/prs_decimator.sv rtl/prs_quarter_rows.sv rtl/prs_mask_refiner.sv
     rtl/prs_base_filter.sv rtl/prs_coef_store.sv rtl/prs_sram_256x64.sv rtl/prs_sram_256x128.sv
     tests/unit/fakeram_256x64.sv tests/unit/fakeram_256x128.sv"
verilate="verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4"

# Decimator alone
$verilate --top-module tb_decimator -Mdir $out/decimator tests/unit/tb_decimator.sv $rtl > $out/decimator.log 2>&1
for seed in 1 2 3 4; do
  $out/decimator/Vtb_decimator +seed=$seed | grep TEST | sed "s/^/decimator seed $seed: /"
done

# Cases for the whole path
python3 tests/unit/quarter_golden.py --out $out/case_scene --seed 1 --pattern scene
python3 tests/unit/quarter_golden.py --out $out/case_noise --seed 2 --pattern noise --width 64 128 --height 16 28
python3 tests/unit/quarter_golden.py --out $out/case_extreme --seed 3 --pattern extreme --width 200 200 --height 20 16 --gap 0
python3 tests/unit/quarter_golden.py --out $out/case_flat --seed 4 --pattern flat --width 64 64 --height 16 16 --gap 50

for taps in 25 13 9; do
  $verilate --top-module tb_quarter_path -GBASE_TAPS=$taps -Mdir $out/path_$taps tests/unit/tb_quarter_path.sv $rtl \
    > $out/path_$taps.log 2>&1
  for case in scene noise extreme flat; do
    $out/path_$taps/Vtb_quarter_path +case=$out/case_$case | grep -E "TEST|words|mismatch|Error|error" \
      | sed "s/^/path taps $taps $case: /"
  done
done
