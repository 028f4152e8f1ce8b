#!/usr/bin/env bash
# Usage: scripts/run_tests.sh
# The checks that run on every change. Each prints its log under build/tests/; the last line
# counts them. A check that cannot run fails.
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/tests
RESULTS=build/flow/results/asap7/pearlite_dtu/base
FLOW_LOGS=build/flow/logs/asap7/pearlite_dtu/base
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
    tail -n 15 "$LOGS/$name.log" | sed 's/^/    /'
  fi
}

function_checks() {
  signoff run signoff/pearlite_dtu.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-function
}

flow_to_placement() {
  make place FLOW_THREADS=8
}

floorplan_selftest() {
  # A database with a completion pin moved into the free B0 segment and a die off the fixed outline
  # must fail the check on both items.
  scripts/openroad_script.sh scripts/damage_pin.tcl "$RESULTS/3_place.odb" "$LOGS/damaged.odb" || return 1
  if scripts/openroad_script.sh scripts/check_floorplan.tcl placed "$LOGS/damaged.odb" > "$LOGS/damaged.log" 2>&1; then
    return 1
  fi
  grep -q '^FAIL  b0_segment_free' "$LOGS/damaged.log" && grep -q '^FAIL  outline_fixed' "$LOGS/damaged.log"
}

flow_check_selftest() {
  # An SDC that names a port the design lacks must fail the flow check.
  # It must fail on that item, not for another reason.
  { cat constraints/pearlite_dtu_func.sdc; echo 'set_input_delay -clock core_clk 10 [get_ports no_such_port]'; } > "$LOGS/unmatched.sdc" || return 1
  if scripts/openroad_script.sh scripts/check_flow.tcl "$RESULTS/3_place.odb" "$LOGS/unmatched.sdc" \
      "$FLOW_LOGS/3_3_place_gp.log" > "$LOGS/unmatched.log" 2>&1; then
    return 1
  fi
  grep -q '^FAIL  sdc_matches' "$LOGS/unmatched.log" && grep -q 'CHECK FAIL' "$LOGS/unmatched.log"
}

router_check_selftest() {
  # The router check must fail on a report with one violation (the first record of run r16's ECO
  # report, copied as it was written) and on a missing report, and pass on an empty one.
  : > "$LOGS/clean_drc.rpt" || return 1
  scripts/check_router.py "$LOGS/clean_drc.rpt" || return 1
  if scripts/check_router.py tests/router/one_violation.rpt > "$LOGS/violation.log" 2>&1; then
    return 1
  fi
  grep -q '^FAIL  tests/router/one_violation.rpt  1 violations' "$LOGS/violation.log" || return 1
  ! scripts/check_router.py "$LOGS/no_such_report.rpt"
}

pin_table_selftest() {
  # A pin table that leaves out a port, or names one that the design lacks, must stop the io placement
  # step with its own message, and the step must then write no database.
  local work=$LOGS/pin_table damage
  for damage in missing unknown; do
    rm -rf "$work/$damage"
    mkdir -p "$work/$damage/results/asap7/pearlite_dtu/base" "$work/$damage/objects/asap7/pearlite_dtu" || return 1
    cp "$RESULTS/3_1_place_gp_skip_io.odb" "$RESULTS/2_floorplan.sdc" "$work/$damage/results/asap7/pearlite_dtu/base/" || return 1
    cp -r build/flow/objects/asap7/pearlite_dtu/base "$work/$damage/objects/asap7/pearlite_dtu/" || return 1
    case $damage in
      missing) grep -v -F 'cpl_data[5] ' flow/pin_places.tcl ;;
      unknown) sed 's/-pin_name cpl_data\[5\] /-pin_name cpl_bogus[5] /' flow/pin_places.tcl ;;
    esac > "$work/$damage.tcl" || return 1
    if make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/config.mk" WORK_HOME="$PWD/$work/$damage" \
        NUM_CORES=4 PIN_TABLE="$PWD/$work/$damage.tcl" run RUN_SCRIPT="$PWD/flow/scripts/pin_places.tcl" \
        RUN_LOG_NAME_STEM=3_2_place_iop > "$work/$damage.log" 2>&1; then
      return 1
    fi
    [ ! -e "$work/$damage/results/asap7/pearlite_dtu/base/3_2_place_iop.odb" ] || return 1
  done
  grep -q -F 'pin_places: the pin table leaves out 1 ports: {cpl_data[5]}' "$work/missing.log" &&
    grep -q -F 'pin_places: the pin table names cpl_bogus[5], which the design has no port for' "$work/unknown.log"
}

grid_straps_selftest() {
  # The placed database has the grid and must pass; the floorplan's first database has no supply net
  # yet and must fail on it.
  scripts/openroad_script.sh scripts/grid_straps.tcl "$RESULTS/3_place.odb" > "$LOGS/grid_straps_placed.log" 2>&1 || return 1
  grep -q '^GRID_STRAPS PASS' "$LOGS/grid_straps_placed.log" || return 1
  if scripts/openroad_script.sh scripts/grid_straps.tcl "$RESULTS/2_1_floorplan.odb" > "$LOGS/grid_straps_bare.log" 2>&1; then
    return 1
  fi
  grep -q '^GRID_STRAPS FAIL: no net VDD' "$LOGS/grid_straps_bare.log"
}

# FUNCTION AND FLOW, SIDE BY SIDE
check lock signoff lock
check model python3 tests/test_model.py
function_checks >"$LOGS/function.log" 2>&1 &
function_pid=$!
check flow flow_to_placement
wait "$function_pid"
function_status=$?
if [ "$function_status" -eq 0 ] && tail -n 1 "$LOGS/function.log" | grep -Eq 'SIGNOFF (PASS|PARTIAL)'; then
  passed=$((passed + 1))
  echo "pass  function"
else
  failed=$((failed + 1))
  failures+=(function)
  echo "FAIL  function, last lines of $LOGS/function.log:"
  tail -n 25 "$LOGS/function.log" | sed 's/^/    /'
fi

# PLACED DESIGN
check flow_constraints scripts/openroad_script.sh scripts/check_flow.tcl "$RESULTS/3_place.odb" constraints/pearlite_dtu_func.sdc "$FLOW_LOGS/2_1_floorplan.log" "$FLOW_LOGS/3_3_place_gp.log" "$FLOW_LOGS/3_4_place_resized.log" "$RESULTS/3_place.sdc"
check floorplan_utilization scripts/openroad_script.sh scripts/check_floorplan.tcl floorplan "$RESULTS/2_1_floorplan.odb"
check floorplan_targets scripts/openroad_script.sh scripts/check_floorplan.tcl placed "$RESULTS/3_place.odb"
check floorplan_check_fails_on_bad_pin floorplan_selftest
check flow_check_fails_on_unmatched_sdc flow_check_selftest
check router_check_fails_on_violation router_check_selftest
check pin_table_fails_on_bad_table pin_table_selftest
check grid_straps_fails_without_grid grid_straps_selftest
check b0_disturbance_fails_on_bad_databases scripts/b0_disturbance_selftest.sh "$LOGS/b0_disturbance"
check early signoff run signoff/pearlite_dtu.toml --early "$RESULTS/3_place.odb" -j 8 --out build/signoff/ci-early
# The B0 budgets and constraints on the same placement, so that a port that cannot meet them is seen
# on every change.
check early_b0 signoff run signoff/pearlite_dtu_b0.toml --early "$RESULTS/3_place.odb" -j 8 --out build/signoff/ci-early-b0

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
