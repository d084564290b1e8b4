#!/bin/bash
# ============================================================================
# stage_timing.sh : register-to-register logic depth per unit
# ============================================================================

set -e
cd "$(dirname "$0")/../.."
out=build/unit/timing
mkdir -p $out/lib
jobs=${JOBS:-4}

# Slow-corner libraries, three flavours
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    zcat $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz > $out/lib/${group}_$vt.lib
  done
  cp $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib $out/lib/SEQ_$vt.lib
done
libs=$(ls $out/lib/*_LVT.lib $out/lib/*_RVT.lib $out/lib/*_SLVT.lib)
export PRS_TIMING_LIBS="$libs"

liberty_read=""
liberty_args=""
for lib in $libs; do
  liberty_read="$liberty_read read_liberty -lib $lib;"
  liberty_args="$liberty_args -liberty $lib"
done
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*"
echo "set_driving_cell BUFx2_ASAP7_75t_L" > $out/abc.constr
echo "set_load 3.898" >> $out/abc.constr

# Synthesis as in the flow, then timing of one unit
measure() {
  name=$1
  top=$2
  shift 2
  yosys -q -l $out/$name.synth.log -p "
    plugin -i slang
    $liberty_read
    read_verilog -lib tests/unit/fakeram_blackbox.v
    read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top $top $*
    hierarchy -check -top $top
    synth -top $top -run :fine
    synth -top $top -flatten -run coarse:fine -noabc -extra-map $platform/../common/lcu_kogge_stone.v
    synth -top $top -run fine: -noabc -extra-map $platform/../common/lcu_kogge_stone.v
    chformal -remove
    rename -wire t:\$_*DFF*
    opt -purge
    techmap -map $platform/yoSys/cells_latch_L.v
    clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4
    dfflibmap -liberty $out/lib/SEQ_LVT.lib $dont_use
    opt
    setundef -zero
    abc -script ${FLOW_HOME:-/opt/orfs/flow}/scripts/abc_speed.script $liberty_args $dont_use -D 590 -constr $out/abc.constr
    splitnets
    opt_clean -purge
    hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
    tee -q -o $out/$name.stat stat $liberty_args
    write_verilog -noattr -nohex -nodec $out/$name.v
  " > /dev/null
  PRS_NETLIST=$out/$name.v PRS_TOP=$top \
    sta -no_init -no_splash -exit tests/unit/stage_timing.tcl > $out/$name.timing 2>&1
}

# Units, four at a time
wrappers="rtl/prs_sram_256x64.sv rtl/prs_sram_256x128.sv rtl/prs_clock_gate.sv"
{
  echo "prs_stripe_seq prs_stripe_seq rtl/prs_stripe_seq.sv"
  echo "prs_regs prs_regs rtl/prs_regs.sv"
  echo "prs_decimator prs_decimator rtl/prs_decimator.sv $wrappers"
  echo "prs_quarter_rows prs_quarter_rows rtl/prs_quarter_rows.sv $wrappers"
  echo "prs_mask_refiner prs_mask_refiner rtl/prs_mask_refiner.sv"
  echo "prs_base_filter_9 prs_base_filter -G BASE_TAPS=9 rtl/prs_base_filter.sv"
  echo "prs_base_filter_25 prs_base_filter -G BASE_TAPS=25 rtl/prs_base_filter.sv"
  echo "prs_coef_store prs_coef_store rtl/prs_coef_store.sv $wrappers"
  echo "prs_line_store prs_line_store rtl/prs_line_store.sv $wrappers"
  echo "prs_blend prs_blend rtl/prs_blend.sv"
} > $out/units.txt
if [ -n "$1" ]; then
  grep -E "^($(echo "$@" | tr ' ' '|')) " $out/units.txt > $out/selected.txt
else
  cp $out/units.txt $out/selected.txt
fi

while read name top sources; do
  if [ $(jobs -rp | wc -l) -ge $jobs ]; then
    wait -n
  fi
  measure $name $top $sources &
done < $out/selected.txt
wait

# Summary
printf "%-20s %8s %8s %9s\n" unit cells logic_ps margin_ps
while read name top sources; do
  cells=$(awk '/cells$/ {print $1; exit}' $out/$name.stat)
  worst=$(awk '/^worst/ {print $2, $3}' $out/$name.timing)
  printf "%-20s %8s %8s %9s\n" $name "$cells" $worst
done < $out/selected.txt
