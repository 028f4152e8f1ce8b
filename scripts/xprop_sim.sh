#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "XPROP FAIL $*"
  exit 1
}

# SELF-TEST
# A copy whose cpl_valid driver has an open input must fail, and must name cpl_valid.
if [ "${1:-}" = --selftest ]; then
  netlist=${2:?usage: scripts/xprop_sim.sh --selftest NETLIST}
  out=$root/build/gatesim/xprop_selftest
  mkdir -p "$out"
  [ -f "$netlist" ] || fail "no netlist $netlist"
  read -r first last < <(awk '
    /^ [A-Za-z_]/ { start = NR }
    /\.Y\(cpl_valid\)/ { found = 1 }
    found && /;/ { print start, NR; exit }' "$netlist") || fail "self-test found no driver of cpl_valid"
  sed "${first},${last}s/\.A([^)]*)/.A(selftest_open)/" "$netlist" > "$out/damaged.v"
  grep -q '\.A(selftest_open)' "$out/damaged.v" || fail "self-test could not open the cpl_valid driver"
  if "$root/scripts/xprop_sim.sh" "$out/damaged.v" "$out/run" > "$out/run.log" 2>&1; then
    fail "self-test: the netlist with an open cpl_valid driver passed"
  fi
  grep -E '^cpl_valid .*FAIL$' "$out/run.log" || fail "self-test: cpl_valid not reported, see $out/run.log"
  echo "XPROP SELFTEST PASS the netlist with an open cpl_valid driver fails"
  exit 0
fi

netlist=${1:?usage: scripts/xprop_sim.sh NETLIST [OUTPUT_DIR] | --selftest NETLIST}
out=${2:-$root/build/gatesim/xprop}
start=$SECONDS
mkdir -p "$out"
rm -f "$out"/*.log "$out"/xprop.vvp
[ -f "$netlist" ] || fail "no netlist $netlist"

# MODELS AND BUILD
"$root/scripts/gate_models.sh" "$out" "$netlist" || fail "cell models, see $out/cell_models.log"
iverilog -g2012 -o "$out/xprop.vvp" -s xprop_tb "$root/sim/gate/xprop_tb.sv" \
  "$out/cell_models.v" "$out/physical_cells.v" "$root"/sim/cells/*.v "$root"/sim/macros/*.v "$netlist" \
  > "$out/compile.log" 2>&1 || fail "compile, see $out/compile.log"

# RESET AND IDLE
timeout 600 vvp -n "$out/xprop.vvp" > "$out/sim.log" 2>&1 || fail "simulation did not finish, see $out/sim.log"
grep -E '^(rx_tready|host_awvalid|host_wvalid|host_bready|cpl_valid) ' "$out/sim.log" || true

known=$(grep -cE '^[a-z_]+ +known in all ' "$out/sim.log" || true)
summary=$(grep -E '^XPROP (PASS|FAIL)' "$out/sim.log" | tail -n 1 || true)
[ -n "$summary" ] || fail "no result in $out/sim.log"
[[ $summary == "XPROP PASS 5 control outputs"* ]] && [ "$known" -eq 5 ] ||
  fail "$((5 - known)) of 5 control outputs unknown after reset, $((SECONDS - start)) s"
echo "$summary, $((SECONDS - start)) s"
