#!/bin/sh
# ============================================================================
# run.sh : builds and runs the core reset probe
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

# Exit status 1 means the two models differ, 2 that the probe could not run
rtl=${1:-rtl}
out=${2:-build/reset_probe}
probe=tests/reset_probe

for tool in verilator make g++ python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "reset_probe: FAIL $tool is not installed"
    exit 2
  fi
done
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json \
  | sed "s|rtl/|$rtl/|g")
for file in $files; do
  if [ ! -f "$file" ]; then
    echo "reset_probe: FAIL $file not found"
    exit 2
  fi
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

# Both models take their flip-flops and SRAM arrays from the simulator's
# random start, so x-initial must stay unique.
verilator --cc -O3 --assert --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style --top-module probe_top --prefix Vprobe -Mdir "$out/obj" \
  $probe/probe_cells.sv $files $probe/probe_top.sv > "$out/verilate.log" 2>&1 ||
  { grep -m 5 -A 3 '%Error' "$out/verilate.log"; echo "reset_probe: FAIL verilator"; exit 2; }

OBJCACHE= make -j2 -s -C "$out/obj" -f Vprobe.mk OPT_FAST=-O2 > "$out/make.log" 2>&1 ||
  { tail -n 20 "$out/make.log"; echo "reset_probe: FAIL model compile"; exit 2; }

root=$(verilator --getenv VERILATOR_ROOT)
g++ -std=c++17 -O2 -I"$out/obj" -I"$root/include" -I"$root/include/vltstd" $probe/reset_probe_tb.cpp \
  "$out/obj/Vprobe__ALL.a" "$root/include/verilated.cpp" "$root/include/verilated_threads.cpp" \
  -o "$out/reset_probe_tb" -pthread -latomic > "$out/link.log" 2>&1 ||
  { tail -n 20 "$out/link.log"; echo "reset_probe: FAIL testbench compile"; exit 2; }
echo "reset_probe: built in $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# A case takes about a second, so only a hang reaches the limit of 300 s.
status=0
cases=0
job1_total=0
printf '%-24s %-6s %14s %8s\n' case result "job 1 means" seconds
for scenario in narrower same wider; do
  for cut in 7 9 19; do
    for seed in 1 2; do
      name=${scenario}_cut${cut}_seed$seed
      log=$out/$name.log
      case_start=$(date +%s)
      timeout 300 "$out/reset_probe_tb" $scenario $seed $cut > "$log" 2>&1
      case_status=$?
      seconds=$(( $(date +%s) - case_start ))

      job1=$(awk '/^job 1 means differing/ { print $5 + $6 }' "$log")
      result=PASS
      if [ $case_status -eq 1 ]; then
        result=FAIL
        [ $status -eq 2 ] || status=1
      elif [ $case_status -ne 0 ] || [ -z "$job1" ] || ! grep -q '^CASE PASS$' "$log"; then
        result=ERROR
        status=2
      fi
      printf '%-24s %-6s %14s %8s\n' $name $result "${job1:--}" $seconds
      grep '^FAIL ' "$log" | sed 's/^/  /'
      cases=$((cases + 1))
      job1_total=$((job1_total + ${job1:-0}))
    done
  done
done

# Job 1 reads coefficient words that were never written since power-up, so
# its unstored means may differ. They are counted, not judged.
echo "reset_probe: $job1_total unstored job 1 means differ over $cases cases"
case $status in
  0) echo "reset_probe: PASS" ;;
  1) echo "reset_probe: FAIL the two starts differ at a port or in a stored mean" ;;
  *) echo "reset_probe: FAIL a case did not run to its end" ;;
esac
exit $status
