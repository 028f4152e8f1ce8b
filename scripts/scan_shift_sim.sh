#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "SCAN SHIFT FAIL $*"
  exit 1
}

# SELF-TEST
# Each damaged copy of the netlist must fail for its own reason: a flop whose SE pin is tied low
# breaks only the simulation, a flop whose SI pin is tied low breaks the trace.
if [ "${1:-}" = --selftest ]; then
  netlist=${2:?usage: scripts/scan_shift_sim.sh --selftest NETLIST}
  out=$root/build/gatesim/scan_shift_selftest
  mkdir -p "$out"
  [ -f "$netlist" ] || fail "no netlist $netlist"
  declare -A reason=([SE]='^chain .*FAIL$' [SI]='^fault: chain ')
  caught=0
  for pin in SE SI; do
    damaged=$out/damaged_$pin.v
    awk -v pin="$pin" '
      !done && /^ *SDF[HL]x/ { inside = 1 }
      inside && index($0, "." pin "(") {
        sub("\\." pin "\\([^)]*\\)", "." pin "(1'"'"'b0)")
        inside = 0
        done = 1
      }
      { print }' "$netlist" > "$damaged"
    grep -q "\.$pin(1'b0)" "$damaged" || fail "self-test could not tie the $pin pin of a scan flop"
    if "$root/scripts/scan_shift_sim.sh" "$damaged" "$out/run_$pin" > "$out/run_$pin.log" 2>&1; then
      echo "scan flop with $pin tied low: passed"
    elif grep -E "${reason[$pin]}" "$out/run_$pin.log"; then
      caught=$((caught + 1))
    else
      echo "scan flop with $pin tied low: failed for another reason, see $out/run_$pin.log"
    fi
  done
  [ "$caught" -eq 2 ] || fail "self-test, $((2 - caught)) damaged netlists not caught"
  echo "SCAN SHIFT SELFTEST PASS both damaged netlists fail"
  exit 0
fi

netlist=${1:?usage: scripts/scan_shift_sim.sh NETLIST [OUTPUT_DIR] | --selftest NETLIST}
out=${2:-$root/build/gatesim/scan_shift}
start=$SECONDS
mkdir -p "$out"
rm -f "$out"/chains.* "$out"/*.log "$out"/scan_shift.vvp
[ -f "$netlist" ] || fail "no netlist $netlist"

# CHAINS FROM THE NETLIST
if ! python3 "$root/scripts/scan_chains.py" "$netlist" "$out/chains.txt" "$out/chains.hex" > "$out/trace.log" 2>&1; then
  cat "$out/trace.log"
  fail "chain trace, table in $out/chains.txt"
fi
cat "$out/trace.log"

# MODELS AND BUILD
"$root/scripts/gate_models.sh" "$out" "$netlist" || fail "cell models, see $out/cell_models.log"
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb "$root/sim/gate/scan_shift_tb.sv" \
  "$out/cell_models.v" "$out/physical_cells.v" "$root"/sim/cells/*.v "$root"/sim/macros/*.v "$netlist" \
  > "$out/compile.log" 2>&1 || fail "compile, see $out/compile.log"

# SHIFT
timeout 1800 vvp -n "$out/scan_shift.vvp" +chains="$out/chains.hex" > "$out/sim.log" 2>&1 ||
  fail "simulation did not finish, see $out/sim.log"
grep '^chain ' "$out/sim.log" || true

passed=$(grep -cE '^chain +[0-9]+ .*, pass$' "$out/sim.log" || true)
summary=$(grep -E '^SCAN SHIFT (PASS|FAIL)' "$out/sim.log" | tail -n 1 || true)
[ -n "$summary" ] || fail "no result in $out/sim.log"
[[ $summary == "SCAN SHIFT PASS 32 chains"* ]] && [ "$passed" -eq 32 ] ||
  fail "$((32 - passed)) of 32 chains, $((SECONDS - start)) s"
echo "$summary, $(grep -oE 'longest [0-9]+' "$out/trace.log") flops, $((SECONDS - start)) s"
