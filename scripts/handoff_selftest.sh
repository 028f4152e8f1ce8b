#!/usr/bin/env bash
# Usage: scripts/handoff_selftest.sh VIEW_DIR FLOW_FILES
# Damages copies of built hand-off views and expects each read-back check to fail on its damage:
# a pin moved in the pin table, a pin missing from the abstract, a Liberty model without its
# clock-to-output arcs, and an abstract whose outline differs from the GDS. Ends with SELFTEST PASS.
set -euo pipefail
views=$1
flow_files=$2
design=pearlite_dtu
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
tech_lef=$(sed -n 's/^TECH_LEF: *//p' "$flow_files")
lefs="$tech_lef $(sed -n 's/^\(SC_LEF\|ADDITIONAL_LEFS\): *//p' "$flow_files" | tr '\n' ' ')"
failures=0

# A damaged copy shares every file but the ones named.
damaged_copy() {
  local copy=$scratch/$1
  mkdir -p "$copy/liberty" "$copy/spef"
  for file in "$views"/*.lef "$views"/*.def "$views"/*.csv "$views"/*.v "$views"/*.gds; do
    ln -s "$(realpath "$file")" "$copy/"
  done
  ln -s "$(realpath "$views/liberty/${design}_func_SS.lib")" "$copy/liberty/"
  ln -s "$(realpath "$views/spef/${design}_SS.spef")" "$copy/spef/"
  echo "$copy"
}

expect_fail() {
  local name=$1 pattern=$2
  shift 2
  if "$@" > "$scratch/$name.log" 2>&1; then
    echo "FAIL  $name: the check passed on a damaged view"
    failures=$((failures + 1))
  elif grep -q "$pattern" "$scratch/$name.log"; then
    echo "pass  $name: $(grep -m 1 "$pattern" "$scratch/$name.log")"
  else
    echo "FAIL  $name: the check failed without '$pattern'"
    tail -n 5 "$scratch/$name.log"
    failures=$((failures + 1))
  fi
}

check() {
  SCRIPT_ARGS="$*" openroad -exit -no_splash -threads 4 scripts/handoff_check.tcl
}

# PIN MOVED IN THE TABLE
copy=$(damaged_copy moved_pin)
rm "$copy/${design}_pins.csv"
awk -F, 'NR == 2 { $5 = $5 + 0.048 } { print }' OFS=, "$views/${design}_pins.csv" > "$copy/${design}_pins.csv"
expect_fail moved_pin "FAIL  def_places" check pins "$copy" "$design" "$tech_lef"

# PIN MISSING FROM THE ABSTRACT
copy=$(damaged_copy missing_pin)
rm "$copy/$design.lef"
awk '/^  PIN core_clk$/ { skip = 1 } !skip { print } /^  END core_clk$/ { skip = 0 }' "$views/$design.lef" > "$copy/$design.lef"
expect_fail missing_pin "FAIL  lef_pins" check views "$copy" "$design" $lefs

# MODEL WITHOUT CLOCK-TO-OUTPUT ARCS
copy=$(damaged_copy model_arcs)
rm "$copy/liberty/${design}_func_SS.lib"
sed 's/timing_type : rising_edge;/timing_type : combinational;/' "$views/liberty/${design}_func_SS.lib" \
  > "$copy/liberty/${design}_func_SS.lib"
expect_fail model_arcs "FAIL  liberty/" check views "$copy" "$design" $lefs

# OUTLINE
copy=$(damaged_copy outline)
rm "$copy/$design.lef"
sed 's/^  SIZE \([0-9.]*\) BY/  SIZE 100.000 BY/' "$views/$design.lef" > "$copy/$design.lef"
expect_fail outline "GDS FAIL" "${PYTHON_EXE:-python3}" scripts/handoff_gds.py "$copy/$design.gds" "$copy/$design.lef" "$design"

if [ "$failures" -gt 0 ]; then
  echo "SELFTEST FAIL $failures"
  exit 1
fi
echo "SELFTEST PASS"
