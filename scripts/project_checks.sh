#!/usr/bin/env bash
# Usage: scripts/project_checks.sh
# The project's own checks on the final level, run by make signoff beside the sign-off command.
# Each writes its log under build/project_checks/; the last line counts them. A check that cannot
# run fails.
set -uo pipefail
cd "$(dirname "$0")/.."

RESULTS=build/flow/results/asap7/pearlite_dtu/base
REPORTS=build/flow/reports/asap7/pearlite_dtu/base
LOGS=build/project_checks
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
    tail -n 10 "$LOGS/$name.log" | sed 's/^/    /'
  fi
}

check scan_shift scripts/scan_shift_sim.sh "$RESULTS/6_final.v"
check xprop scripts/xprop_sim.sh "$RESULTS/6_final.v"
check utilization scripts/openroad_script.sh scripts/check_floorplan.tcl floorplan "$RESULTS/2_1_floorplan.odb"
check final_targets scripts/openroad_script.sh scripts/check_floorplan.tcl placed "$RESULTS/6_final.odb"
check router scripts/check_router.py "$REPORTS/5_route_drc.rpt" "$REPORTS/6_eco_drc.rpt"
check clocks_slow scripts/openroad_script.sh scripts/clock_report.tcl "$RESULTS/6_final.odb" "$RESULTS/6_final.spef" slow
check clocks_fast scripts/openroad_script.sh scripts/clock_report.tcl "$RESULTS/6_final.odb" "$RESULTS/6_final.spef" fast

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
