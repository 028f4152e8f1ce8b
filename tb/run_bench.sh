#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/tb
logs=$build/logs
pattern=${1:-.}
core_period_ns=0.943

runs=(
  "+test=workload"
  "+test=stalls +seed=3"
  "+test=resets_rx +seed=11 +verilator+rand+reset+2 +verilator+seed+11"
  "+test=resets_core +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
  "+test=resets_both +seed=13 +verilator+rand+reset+2 +verilator+seed+13"
  "+test=reset_phases +seed=14 +verilator+rand+reset+2 +verilator+seed+14"
  "+test=ordering +seed=5"
  "+test=malformed +seed=6"
  "+test=responses +seed=7"
  "+test=datatypes +seed=8"
  "+test=unaligned_rate +seed=9"
  "+test=host_errors +seed=10"
)

# SOURCES
rtl=()
[ -e rtl/dtu_pkg.sv ] && rtl+=(rtl/dtu_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/dtu_pkg.sv ] || rtl+=("$file")
done
for file in sim/macros/*.v sim/cells/*.v; do
  [ -e "$file" ] && rtl+=("$file")
done
bench=(tb/dtu_tb_pkg.sv)
for file in tb/*.sv; do
  [ "$file" = tb/dtu_tb_pkg.sv ] || bench+=("$file")
done

# BUILD
mkdir -p "$build" "$logs"
echo "building the bench"
if ! verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module pearlite_dtu_tb --Mdir "$build/obj" -o pearlite_dtu_tb \
    "${rtl[@]}" "${bench[@]}" > "$logs/build.log" 2>&1; then
  grep -E "%Error" "$logs/build.log" | head -20
  echo "BUILD FAILED (see $logs/build.log)"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# RUNS
passed=0
failed=0
summary=()
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  if ! echo "$name" | grep -qE -- "$pattern"; then
    continue
  fi
  log="$logs/$(echo "$name" | cut -d, -f1 | sed 's/test=//').log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/pearlite_dtu_tb" $plusargs "+period_ns=$core_period_ns" > "$log" 2>&1
  status=$?
  seconds=$(awk -v start="$start" -v stop="$(date +%s%N)" 'BEGIN { printf "%.1f", (stop - start) / 1e9 }')
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
  figures=$(grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | sed 's/^FIGURE //' | tr '\n' ' ')
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] \
      && ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$log"; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    [ "$status" -eq 124 ] && result="FAIL (timeout)"
    failed=$((failed + 1))
  fi
  summary+=("$(printf '%-16s %-15s %6s s  %s' "$(echo "$name" | cut -d, -f1 | sed 's/test=//')" "$result" "$seconds" "$figures")")
done

echo
printf '%-16s %-15s %8s  %s\n' run result time figures
for line in "${summary[@]}"; do
  echo "$line"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
