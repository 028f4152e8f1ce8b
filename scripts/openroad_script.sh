#!/usr/bin/env bash
# Usage: scripts/openroad_script.sh SCRIPT.tcl ARGUMENTS...
# OpenROAD takes no arguments after its script, so they travel in SCRIPT_ARGS.
set -euo pipefail
script=$1
shift
SCRIPT_ARGS="$*" exec openroad -exit -no_splash -threads 4 "$script"
