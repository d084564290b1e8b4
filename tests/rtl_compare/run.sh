#!/bin/sh
# ============================================================================
# run.sh : builds and runs the released against new RTL comparison
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

# Exit status 1 means the models differ, 2 that the comparison could not run
usage="usage: run.sh COMMIT RTL OUT [RUN ...]"
released_commit=${1:?$usage}
rtl=${2:?$usage}
out=${3:?$usage}
shift 3
compare=tests/rtl_compare
cycles=${COMPARE_CYCLES:-500000}
jobs=${COMPARE_JOBS:-4}

for tool in git verilator make g++ python3 timeout xargs; do
  if ! command -v $tool > /dev/null; then
    echo "rtl_compare: FAIL $tool is not installed"
    exit 2
  fi
done

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# name, model pair, seed and start (0 zeros, 1 random). The pair itself
# holds the released RTL on both sides.
runs="taps9_seed1 taps9 1 0
taps9_seed2 taps9 2 0
taps9_seed3 taps9 3 0
taps9_seed4 taps9 4 0
taps9_seed5 taps9 5 0
taps9_seed6 taps9 6 0
taps9_seed7 taps9 7 1
taps9_seed8 taps9 8 1
taps9_seed9 taps9 9 1
taps25_seed11 taps25 11 0
taps25_seed12 taps25 12 0
taps25_seed13 taps25 13 0
itself_seed8 itself 8 1"

if [ $# -gt 0 ]; then
  chosen=""
  for name in "$@"; do
    line=$(echo "$runs" | awk -v name="$name" '$1 == name')
    if [ -z "$line" ]; then
      echo "rtl_compare: FAIL no run named $name"
      exit 2
    fi
    chosen="$chosen$line
"
  done
  runs=$(printf '%s' "$chosen")
fi

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

rm -rf "$out"
mkdir -p "$out/released"
start=$(date +%s)

git archive "$released_commit" rtl | tar -x -C "$out/released" ||
  { echo "rtl_compare: FAIL no rtl/ at commit $released_commit"; exit 2; }
names=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)
released_files=$(echo "$names" | sed "s|rtl/|$out/released/rtl/|g")
current_files=$(echo "$names" | sed "s|rtl/|$rtl/|g")
for file in $released_files $current_files; do
  if [ ! -f "$file" ]; then
    echo "rtl_compare: FAIL $file not found"
    exit 2
  fi
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# $1 folder, $2 prefix, $3 BASE_TAPS, then the RTL files
build_model() {
  model=$1
  prefix=$2
  model_taps=$3
  shift 3
  mkdir -p "$model"
  verilator --cc -O3 --assert --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style --top-module compare_top --prefix $prefix -GBASE_TAPS=$model_taps \
    -Mdir "$model" $compare/compare_cells.sv "$@" $compare/compare_top.sv > "$model.verilate.log" 2>&1 ||
    { grep -m 5 -A 3 '%Error' "$model.verilate.log"; echo "rtl_compare: FAIL verilator $model"; exit 2; }
  OBJCACHE= make -j$jobs -s -C "$model" -f $prefix.mk OPT_FAST=-O2 > "$model.make.log" 2>&1 ||
    { tail -n 20 "$model.make.log"; echo "rtl_compare: FAIL model compile $model"; exit 2; }
}

root=$(verilator --getenv VERILATOR_ROOT)
pairs=$(echo "$runs" | awk '{ print $2 }' | sort -u)
for pair in $pairs; do
  case $pair in
    taps25) taps=25 ;;
    *)      taps=9 ;;
  esac
  folder=$out/$pair
  mkdir -p "$folder"
  if [ ! -d "$out/taps$taps/released" ]; then
    build_model "$out/taps$taps/released" Vreleased $taps $released_files
  fi
  if [ $pair = itself ]; then
    build_model "$folder/current" Vcurrent $taps $released_files
  else
    build_model "$folder/current" Vcurrent $taps $current_files
  fi
  g++ -std=c++17 -O2 -I"$out/taps$taps/released" -I"$folder/current" -I"$root/include" -I"$root/include/vltstd" \
    $compare/compare_tb.cpp "$out/taps$taps/released/Vreleased__ALL.a" "$folder/current/Vcurrent__ALL.a" \
    "$root/include/verilated.cpp" "$root/include/verilated_threads.cpp" \
    -o "$folder/compare_tb" -pthread -latomic > "$folder/link.log" 2>&1 ||
    { tail -n 20 "$folder/link.log"; echo "rtl_compare: FAIL testbench compile $pair"; exit 2; }
done
echo "rtl_compare: released $released_commit against $rtl, built in $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# A run of 500,000 cycles takes a few seconds, so only a hang reaches the
# limit of 600 s.
echo "$runs" | xargs -P "$jobs" -L 1 sh -c '
  case_start=$(date +%s)
  timeout 600 "$0/$3/compare_tb" $4 $1 $5 > "$0/$2.log" 2>&1
  echo $? $(( $(date +%s) - case_start )) > "$0/$2.status"
' "$out" "$cycles"

status=0
printf '%-16s %-6s %-6s %8s %8s %8s\n' run result start ports probes seconds
while read -r name pair seed random_start; do
  log=$out/$name.log
  read -r run_status seconds < "$out/$name.status" 2> /dev/null || { run_status=2; seconds=-; }
  ports=$(awk '/^differences:/ { print $3 }' "$log")
  probes=$(awk '/^differences:/ { print $9 }' "$log")
  result=PASS
  if [ $run_status -eq 1 ] && grep -q '^COMPARE FAIL$' "$log"; then
    result=FAIL
    [ $status -eq 2 ] || status=1
  elif [ $run_status -ne 0 ] || ! grep -q '^COMPARE PASS$' "$log"; then
    result=ERROR
    status=2
  fi
  [ $random_start -eq 1 ] && start_name=random || start_name=zeros
  printf '%-16s %-6s %-6s %8s %8s %8s\n' $name $result $start_name "${ports:--}" "${probes:--}" $seconds
  grep '^DIFFERENCE \|^ASSERTION ' "$log" | sed 's/^/  /'
done <<EOF
$runs
EOF

case $status in
  0) echo "rtl_compare: PASS" ;;
  1) echo "rtl_compare: FAIL the released and new RTL differ" ;;
  *) echo "rtl_compare: FAIL a run did not reach its end" ;;
esac
exit $status
