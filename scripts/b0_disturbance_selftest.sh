#!/usr/bin/env bash
# Usage: scripts/b0_disturbance_selftest.sh [DIRECTORY]
# The disturbance report on small databases: it must pass on one added buffer and one resized flop,
# and fail on a moved clock buffer, on a flop moved to another clock leaf, on a share over 4% and
# on a missing database. Each case must fail for its own reason.
set -uo pipefail
cd "$(dirname "$0")/.."
directory=${1:-build/tests/b0_disturbance}
mkdir -p "$directory"
failed=0

scripts/openroad_script.sh scripts/b0_disturbance_cases.tcl "$directory" > "$directory/cases.log" 2>&1 || {
  echo "FAIL  the small databases could not be made, see $directory/cases.log"
  exit 1
}
scripts/openroad_script.sh scripts/b0_move_clock_buffer.tcl "$directory/start.odb" "$directory/moved.odb" \
  > "$directory/moved_make.log" 2>&1 || {
  echo "FAIL  the database with a moved clock buffer could not be made"
  exit 1
}

# expect NAME STATUS PATTERN B0.odb: the report's exit status and a line that it must print
expect() {
  local name=$1 status=$2 pattern=$3 final=$4
  scripts/openroad_script.sh scripts/b0_disturbance.tcl "$directory/start.odb" "$final" > "$directory/$name.log" 2>&1
  local got=$?
  if [ "$got" -ne 0 ]; then got=1; fi
  if [ "$got" -eq "$status" ] && grep -Eq "$pattern" "$directory/$name.log"; then
    echo "pass  $name"
  else
    echo "FAIL  $name (exit $got, expected $status and '$pattern'), see $directory/$name.log"
    failed=$((failed + 1))
  fi
}

expect unchanged 0 '^DISTURBANCE PASS' "$directory/start.odb"
expect one_buffer 0 '1 added, 0 removed, 1 resized, 0 moved' "$directory/good.odb"
expect moved_clock_buffer 1 '^clock moved clkbuf_' "$directory/moved.odb"
expect other_leaf 1 '^clock leaf flop_0/CLK: clkbuf_leaf_0 -> clkbuf_leaf_1' "$directory/leaf.odb"
expect share 1 '^DISTURBANCE FAIL: share over the cap$' "$directory/share.odb"
expect missing 1 'is missing' "$directory/no_such.odb"
[ "$failed" -eq 0 ]
