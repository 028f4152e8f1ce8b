#!/usr/bin/env bash
# Usage: scripts/ingress_goal.sh
# Runs the bench's sustained workload and fails when the ingress figure is below the goal of 1,000
# beats per 1,000 cycles, or when the run fails or prints no figure.
set -uo pipefail
cd "$(dirname "$0")/.."
tb/run_bench.sh 'test=workload$' > build/ingress_goal.log 2>&1
status=$?
figure=$(awk '$1 == "FIGURE" && $2 == "ingress_beats_per_kcycle" { print $3 }' build/tb/logs/workload.log 2>/dev/null)
if [ "$status" -ne 0 ] || [ -z "$figure" ]; then
  echo "INGRESS GOAL FAIL: the workload run failed or printed no figure (see build/ingress_goal.log)"
  exit 1
fi
if [ "$figure" -lt 1000 ]; then
  echo "INGRESS GOAL FAIL: ingress below the goal, $figure of 1000 beats per kcycle"
  exit 1
fi
echo "INGRESS GOAL PASS: $figure beats per kcycle"
