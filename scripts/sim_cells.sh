#!/bin/sh
# ============================================================================
# sim_cells.sh : ASAP7 cell models prepared for a simulator
# ============================================================================

set -eu

directory=$1
simulator=$2
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

if [ ! -f "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" ]; then
  echo "sim_cells: FAIL no ASAP7 cell models in $models"
  exit 1
fi
case $simulator in
  icarus | verilator) ;;
  *) echo "sim_cells: FAIL unknown simulator '$simulator'"; exit 1 ;;
esac
rm -rf "$directory"
mkdir -p "$directory"

# The platform has RVT models only. Each file is copied once per flavour
# with the cell suffix changed. The specify blocks go, because Icarus
# rejects their ifnone edge paths, and the delayed pins of the timing checks
# are then driven from the cell pins.
for file in "$models"/asap7sc7p5t_*.v "$models"/empty.v; do
  for flavour in R L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e '/^[ \t]*specify/,/^[ \t]*endspecify/d' \
        -e '/\/\/ Additional timing wires/,/^endmodule/{/^endmodule/!d}' \
        "$file" |
      awk '{ print }
        /^[ \t]*wire delayed_/ {
          line = $0
          gsub(/wire|;|,/, " ", line)
          count = split(line, names, " ")
          for (i = 1; i <= count; i++)
            if (names[i] !~ /__bar$/) {
              pin = names[i]
              sub(/^delayed_/, "", pin)
              printf "\tassign %s = %s;\n", names[i], pin
            }
        }' > "$directory/$(basename "$file" .v)_$flavour.v"
  done
done

# Flip-flop outputs switch 50 ps after the clock, so that flip-flops on
# clock branches of different depth cannot race in a zero-delay run.
if [ $simulator = icarus ]; then
  sed -i 's/^\([ \t]*\)buf (\(QN\|Q\), int_fwire_\(IQN\|IQ\));/\1buf #0.05 (\2, int_fwire_\3);/' \
    "$directory"/asap7sc7p5t_SEQ_*.v
  if ! grep -q 'buf #0.05 (QN' "$directory/asap7sc7p5t_SEQ_RVT_TT_220101_L.v"; then
    echo "sim_cells: FAIL the flip-flop outputs of $models no longer match the delay edit"
    exit 1
  fi
  exit 0
fi

# Verilator cannot read UDPs, so their instances get names and
# tb/asap7_primitives.v stands in for the tables.
sed -i -e '/^primitive/,/^endprimitive/d' \
       -e 's/^\([ \t]*\)\(altos_[a-z_0-9]*\) (/\1\2 \2_0 (/' "$directory"/*.v

# ----------------------------------------------------------------------------
# Combinational cells from Liberty for Verilator
# ----------------------------------------------------------------------------

# The models build each gate from sums of products with named wires, which
# takes Verilator 20 to 30 s longer on the full netlist than one assignment
# per output, so the combinational cells are written from the Liberty
# functions of the TT libraries instead.
libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
rm -f "$directory"/asap7sc7p5t_AO_* "$directory"/asap7sc7p5t_OA_* \
      "$directory"/asap7sc7p5t_INVBUF_* "$directory"/asap7sc7p5t_SIMPLE_*
for flavour in RVT LVT SLVT; do
  for group in AO OA INVBUF SIMPLE; do
    set -- "$libraries"/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*
    if [ $# -ne 1 ] || [ ! -f "$1" ]; then
      echo "sim_cells: FAIL no single $group $flavour TT library in $libraries"
      exit 1
    fi
    zcat -f "$1" | awk '
      function flush() {
        if (cell != "" && outputs != "") {
          if (functions != split(outputs, listed, ", ")) {
            print "sim_cells: FAIL " cell " has an output without a function" > "/dev/stderr"
            failed = 1
          }
          printf "module %s (%s%s);\n", cell, outputs, inputs
          if (inputs != "")
            printf "  input%s;\n", substr(inputs, 2)
          printf "  output %s;\n%sendmodule\n\n", outputs, body
          cells++
        }
        cell = ""; outputs = ""; inputs = ""; body = ""; pin = ""; functions = 0
      }
      /^[ \t]*cell[ \t]*\(/ {
        flush()
        cell = $0; sub(/^[^(]*\(/, "", cell); sub(/\).*/, "", cell)
        next
      }
      /^[ \t]*pin[ \t]*\(/ {
        pin = $0; sub(/^[^(]*\(/, "", pin); sub(/\).*/, "", pin)
        next
      }
      /^[ \t]*pg_pin/ {
        pin = ""
        next
      }
      /^[ \t]*direction[ \t]*:/ && pin != "" {
        if ($0 ~ /input/)
          inputs = inputs ", " pin
        else if ($0 ~ /output/)
          outputs = outputs (outputs == "" ? "" : ", ") pin
        next
      }
      /^[ \t]*function[ \t]*:/ && pin != "" {
        function_text = $0
        sub(/^[^"]*"/, "", function_text); sub(/".*/, "", function_text)
        if (function_text ~ /[^A-Za-z0-9_!*+() ]/) {
          print "sim_cells: FAIL " cell " has the function " function_text > "/dev/stderr"
          failed = 1
        }
        gsub(/!/, "~", function_text); gsub(/\*/, "\\&", function_text); gsub(/\+/, "|", function_text)
        if (function_text == "0" || function_text == "1")
          function_text = "1'"'"'b" function_text
        body = body sprintf("  assign %s = %s;\n", pin, function_text)
        functions++
        next
      }
      END {
        flush()
        exit failed || cells == 0
      }' > "$directory/liberty_${group}_$flavour.v" || exit 1
  done
done
