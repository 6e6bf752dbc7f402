#!/bin/bash
# One unit of the derivative against the base revision's RTL (make equivalence-lp-rtl)
# Words: job folder, unit, parameter (NAME=VALUE or -), threads, budget in seconds.
# The environment gives BASE_RTL, DERIVATIVE_RTL, LIBERTY, TECH_LEF and, for the
# top, UNITS, the units that the derivative changed.
set -euo pipefail

folder=$1
unit=$2
parameter=$3
threads=$4
budget=$5

libraries=()
for library in $LIBERTY; do
  libraries+=(--lib "$library")
done
liberty_list="[$(printf "'%s', " $LIBERTY | sed 's/, $//')]"

parameters=()
if [ "$parameter" != - ]; then
  parameters=(-G "$parameter")
fi

# The top keeps the changed units as black boxes, whose own jobs prove them.
# Its boxes take the derivative's port lists in both designs, and every other
# module of the base reference is the base revision's.
boxes=()
clocks="['clk']"
constants="{scan_en: 0}"
base_sources=$BASE_RTL
if [ "$unit" = pot_trigger ]; then
  for box in $UNITS; do
    boxes+=(--blackbox "$box")
  done
  boxes+=(--boxes-by-parameters)
  clocks="['clk', 'axi_clk']"
  constants="{scan_en: 0, test_mode: 0}"
  base_sources=$(for file in $DERIVATIVE_RTL; do
    name=$(basename "$file" .sv)
    if [[ $file == lp/rtl/* && " $UNITS " != *" $name "* ]]; then
      echo "rtl/$name.sv"
    else
      echo "$file"
    fi
  done)
fi

rm -rf "$folder"
mkdir -p "$folder/in"
inputs=$folder/in

# Derivative's netlist
gatesyn --top "$unit" "${parameters[@]}" "${libraries[@]}" --lef "$TECH_LEF" "${boxes[@]}" \
  --same-polarity --threads "$threads" --stages "$inputs/stages" -o "$inputs/derivative_full.v" \
  $DERIVATIVE_RTL > "$folder/synthesis.log" 2>&1
sed -e '/^ *scan_out,$/d' -e 's/, scan_out);/);/' \
  -e 's/^\( *\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/' \
  "$inputs/derivative_full.v" > "$inputs/derivative.v"
if grep -q 'output .*scan_out' "$inputs/derivative.v"; then
  exit 1
fi

# References of both revisions
remove=()
if [ "$unit" = pot_trigger ]; then
  remove=(--remove-port scan_out)
fi
gatesyn ref --top "$unit" "${parameters[@]}" "${libraries[@]}" "${boxes[@]}" "${remove[@]}" \
  -o "$inputs/base.v" $base_sources > "$folder/base_reference.log" 2>&1
gatesyn ref --top "$unit" "${parameters[@]}" "${libraries[@]}" "${boxes[@]}" "${remove[@]}" \
  -o "$inputs/derivative_reference.v" $DERIVATIVE_RTL > "$folder/derivative_reference.log" 2>&1

# The derivative's units take scan_en for their clock gates' test enable.
# The base unit gets the same input, unused, and the base top connects it
# to the boxes as the derivative's top does. The jobs hold it at 0.
if [ "$unit" = pot_trigger ]; then
  sed -i 's/\.scan_en(),/.scan_en(scan_en),/' "$inputs/base.v"
  if grep -q '\.scan_en(),' "$inputs/base.v"; then
    exit 1
  fi
elif ! grep -q '^  input scan_en;' "$inputs/base.v"; then
  sed -i -e "0,/^module $unit(clk, /s//module $unit(clk, scan_en, /" \
    -e '0,/^  input clk;/s//  input clk;\n  input scan_en;\n  wire scan_en;/' "$inputs/base.v"
  grep -q "^module $unit(clk, scan_en, " "$inputs/base.v"
fi

# Per-entry registers named as the base revision's
python3 tools/base_names.py "$inputs/stages/ladder.txt" "$inputs/derivative.v" \
  "$inputs/derivative_base_names.v" "$folder/base_names.txt" > "$folder/base_names.log"

job() {
  printf '%s\n' \
    "input_paths:" \
    "  - ['in/$2', 'in/$2.boxes']" \
    "  - ['in/$3', 'in/$2.boxes']" \
    "verilog_design1_top: '$unit'" \
    "verilog_design2_top: '$unit'" \
    "liberty_files: $liberty_list" \
    "mode: replace" \
    "golden_x: dont_care" \
    "clock_gates: as_enables" \
    "coarse_cells: true" \
    "clock: $clocks" \
    "control_rule: off" \
    "constants: $constants" \
    "hints: ['in/stages']" \
    "threads: $threads" \
    "budget_wall_s: $budget" \
    "report_json: '$1.json'" \
    "log_file: '$1.log'" > "$folder/$1.yaml"
}

job base base.v derivative_base_names.v
job own derivative_reference.v derivative.v

# eqcheck refuses a path through a symbolic link.
cd "$(realpath "$folder")"
status=0
for name in base own; do
  start=$(date +%s)
  eqcheck --config "$name.yaml" > "$name.out" 2>&1 || status=$?
  echo "$unit ${parameter#-} $name ($(( $(date +%s) - start )) s): $(grep -h 'Verdict' "$name.out" | sed 's/.*Verdict: //')"
  [ "$status" = 0 ] || exit "$status"
done
