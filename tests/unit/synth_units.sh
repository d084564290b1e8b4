#!/bin/sh
# ============================================================================
# synth_units.sh : trial synthesis of the quarter-scale units
# ============================================================================

set -e
cd "$(dirname "$0")/../.."
out=build/unit/synth
mkdir -p $out/lib

# Liberty views, slow corner, regular threshold
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
for group in AO INVBUF OA SIMPLE; do
  zcat $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz > $out/lib/$group.lib
done
cp $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $out/lib/SEQ.lib
libs="$out/lib/AO.lib $out/lib/INVBUF.lib $out/lib/OA.lib $out/lib/SIMPLE.lib $out/lib/SEQ.lib"
liberty_read=""
abc_liberty=""
for lib in $libs; do
  liberty_read="$liberty_read read_liberty -lib $lib;"
  abc_liberty="$abc_liberty -liberty $lib"
done

wrappers="rtl/prs_sram_256x64.sv rtl/prs_sram_256x128.sv"

synthesize() {
  name=$1
  top=$2
  shift 2
  yosys -q -l $out/$name.log -p "
    plugin -i slang
    $liberty_read
    read_verilog -lib tests/unit/fakeram_blackbox.v
    read_slang --top $top $* $wrappers
    hierarchy -top $top
    chformal -remove
    synth -top $top -flatten -booth
    dfflibmap -liberty $out/lib/SEQ.lib
    abc -D 590 $abc_liberty
    opt_clean -purge
    tee -o $out/$name.stat stat $abc_liberty
    write_verilog -noattr $out/$name.v
  "
  cells=$(awk '/cells$/ {print $1; exit}' $out/$name.stat)
  area=$(awk '/Chip area/ {print $NF; exit}' $out/$name.stat)
  echo "$name: $cells cells, $area um2"
}

synthesize prs_decimator prs_decimator rtl/prs_decimator.sv
synthesize prs_quarter_rows prs_quarter_rows rtl/prs_quarter_rows.sv
synthesize prs_mask_refiner prs_mask_refiner rtl/prs_mask_refiner.sv
synthesize prs_coef_store prs_coef_store rtl/prs_coef_store.sv
for taps in 25 13 9; do
  synthesize prs_base_filter_$taps prs_base_filter "-G BASE_TAPS=$taps rtl/prs_base_filter.sv"
done
