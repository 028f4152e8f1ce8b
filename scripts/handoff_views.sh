#!/usr/bin/env bash
# Usage: scripts/handoff_views.sh LEVEL DESIGN OUTPUT_DIR DATABASE GDS SIGNOFF_DIR FLOW_REPORTS FLOW_FILES MODE=SDC...
# Builds the hand-off views of one level from its routed database into OUTPUT_DIR, run from the
# project's root. SIGNOFF_DIR is the level's sign-off out folder, FLOW_REPORTS the flow's reports
# folder, FLOW_FILES the flow's Liberty and LEF lists as make print-NAME lines. HANDOFF_THREADS sets
# OpenROAD's threads (4 by default). views.txt is written last, and only when every view was built,
# read back and the sign-off reports belong to this database.
set -euo pipefail
level=$1
design=$2
out=$3
database=$4
gds=$5
signoff=$6
flow_reports=$7
flow_files=$8
shift 8
modes=("$@")
threads=${HANDOFF_THREADS:-4}
work=$out/work

fail() {
  echo "handoff $level: $*" >&2
  exit 1
}

[ -f "$database" ] || fail "no database $database"
[ -f "$gds" ] || fail "no GDS $gds"
[ ${#modes[@]} -gt 0 ] || fail "no mode SDC given"
rm -rf "$out"
mkdir -p "$out/liberty" "$out/spef" "$out/sdc/source" "$out/reports" "$work/logs" "$work/libs"
# The sign-off reports are copied from inside the sign-off folder, so the output folder is held as an
# absolute path (given relative by make, the reports went under the sign-off folder instead).
out=$(cd "$out" && pwd)
work=$out/work

# FLOW FILES
# SS, TT and FF are the platform's WC, TC and BC lists for the flow's threshold voltages. The SRAM
# macros have one typical view, read at every corner.
flow_list() {
  local value
  value=$(sed -n "s/^$1: *//p" "$flow_files")
  [ -n "$value" ] || fail "$flow_files gives no $1"
  echo "$value"
}
lefs="$(flow_list TECH_LEF) $(flow_list SC_LEF) $(flow_list ADDITIONAL_LEFS)"
declare -A corner_libs=(
  [SS]="$(flow_list WC_NLDM_LIB_FILES) $(flow_list ADDITIONAL_LIBS)"
  [TT]="$(flow_list TC_NLDM_LIB_FILES) $(flow_list ADDITIONAL_LIBS)"
  [FF]="$(flow_list BC_NLDM_LIB_FILES) $(flow_list ADDITIONAL_LIBS)"
)
corners=(SS TT FF)

# The kit's clock gate has a falling arc from CLK to GCLK with a condition. Where scan enable holds the
# gate open, that condition disables the gate's other arc and every register behind it loses its
# clock, so the copies read here drop the condition.
for corner in "${corners[@]}"; do
  list=()
  for lib in ${corner_libs[$corner]}; do
    if [[ $lib != *.gz ]] && grep -q '^ *cell (ICG' "$lib"; then
      copy=$work/libs/$(basename "$lib")
      perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$1/g' "$lib" > "$copy"
      list+=("$copy")
    else
      list+=("$lib")
    fi
  done
  corner_libs[$corner]="${list[*]}"
done

openroad_step() {
  local name=$1 script=$2
  shift 2
  local log=$work/logs/$name.log
  local start=$SECONDS
  if ! SCRIPT_ARGS="$*" openroad -exit -no_splash -threads "$threads" "$script" > "$log" 2>&1 \
    || grep -q '^\[ERROR\|^Error' "$log"; then
    tail -n 15 "$log" >&2
    fail "$name failed, see $log"
  fi
  echo "handoff $level: $name ($((SECONDS - start)) s)"
}

# DATABASE AND GDS
cp "$database" "$out/$design.odb"
cp "$gds" "$out/$design.gds"
database_sha=$(sha256sum "$database" | cut -d ' ' -f 1)

# SIGN-OFF RUN OF THIS DATABASE
# The reports and parasitics of a sign-off folder are taken only if its run read this database.
verdict=none
if [ -f "$signoff/report.json" ]; then
  verdict=$(python3 - "$signoff/report.json" "$database_sha" <<'EOF'
import json
import sys
report = json.load(open(sys.argv[1]))
print(report["verdict"] if sys.argv[2] in report["inputs"].values() else "other")
EOF
)
fi

# PARASITICS
# Sign-off extracts once for each corner; without its run the kit's rules are run here.
if [ "$verdict" != none ] && [ "$verdict" != other ] && [ -f "$signoff/parasitics/SS.spef" ]; then
  for corner in "${corners[@]}"; do
    cp "$signoff/parasitics/$corner.spef" "$out/spef/${design}_$corner.spef"
  done
  spef_source="sign-off run $signoff"
else
  openroad_step extract scripts/handoff_extract.tcl "$database" "$FLOW_HOME/platforms/asap7/rcx_patterns.rules" \
    "$out/spef/${design}_SS.spef"
  cp "$out/spef/${design}_SS.spef" "$out/spef/${design}_TT.spef"
  cp "$out/spef/${design}_SS.spef" "$out/spef/${design}_FF.spef"
  spef_source="extracted here with the kit's rules"
fi

# ABSTRACT, NETLISTS, PINS
openroad_step layout scripts/handoff_layout.tcl "$database" "$out"

# CONSTRAINTS AND TIMING MODELS
# Each mode at each corner in a session of its own. The model reads the written SDC without its
# port drivers.
echo "mode,corner,clock,registers,insertion_min_ps,insertion_max_ps,skew_ps,mean_arrival_ps,macro_pins,macro_min_ps,macro_max_ps" \
  > "$out/clocks.csv"
for entry in "${modes[@]}"; do
  mode=${entry%%=*}
  sdc=${entry#*=}
  [ -f "$sdc" ] || fail "no SDC $sdc for mode $mode"
  sources=("$sdc")
  while [ ${#sources[@]} -gt 0 ]; do
    cp "${sources[0]}" "$out/sdc/source/"
    for sourced in $(sed -n 's/^source \([^ ]*\)$/\1/p' "${sources[0]}"); do
      [[ $sourced == /* ]] || sources+=("$sourced")
    done
    sources=("${sources[@]:1}")
  done
  for corner in "${corners[@]}"; do
    spef=$out/spef/${design}_$corner.spef
    written=$out/sdc/${design}_${mode}_$corner.sdc
    openroad_step "constraints_${mode}_$corner" scripts/handoff_timing.tcl constraints "$database" "$spef" "$sdc" \
      "$mode" "$corner" "$out" ${corner_libs[$corner]}
    grep -v '^set_driving_cell' "$written" > "$work/${mode}_${corner}_model.sdc"
    openroad_step "model_${mode}_$corner" scripts/handoff_timing.tcl model "$database" "$spef" \
      "$work/${mode}_${corner}_model.sdc" "$mode" "$corner" "$out" ${corner_libs[$corner]}
  done
done

# SIGN-OFF REPORTS
if [ "$verdict" != none ] && [ "$verdict" != other ]; then
  (
    cd "$signoff"
    for file in report.json timing/*/*/*.rpt ir/*.log power/power.log drc/violations.txt routing/*.rpt \
      crossings/crossings.tsv coverage/uncovered.txt mutants/mutants.csv equiv/points.txt rtl/points.txt; do
      [ -f "$file" ] && mkdir -p "$out/reports/signoff/$(dirname "$file")" && cp "$file" "$out/reports/signoff/$file"
    done
  )
  [ -f "$signoff.log" ] && cp "$signoff.log" "$out/reports/signoff/signoff.log"
fi
if [ -d "$flow_reports" ]; then
  mkdir -p "$out/reports/flow"
  for file in "$flow_reports"/5_*.rpt "$flow_reports"/6_*.rpt; do
    [ -f "$file" ] && cp "$file" "$out/reports/flow/"
  done
fi

# READ BACK
openroad_step check_views scripts/handoff_check.tcl views "$out" "$design" $lefs
openroad_step check_pins scripts/handoff_check.tcl pins "$out" "$design" $(flow_list TECH_LEF)
openroad_step check_physical scripts/handoff_check.tcl physical "$out" "$design" $lefs
"${PYTHON_EXE:-python3}" scripts/handoff_gds.py "$out/$design.gds" "$out/$design.lef" "$design" > "$work/logs/check_gds.log" 2>&1 \
  || fail "the GDS does not open as $design, see $work/logs/check_gds.log"
grep -h '^pass\|^FAIL\|^      \|^top cells' "$work"/logs/check_*.log

case $verdict in
  none) fail "no sign-off report in $signoff: the views are built, the reports are missing" ;;
  other) fail "the sign-off run in $signoff read another database: the views are built, the reports are missing" ;;
esac

# LIST OF VIEWS
{
  echo "level $level, design $design"
  echo "database $database, sha256 $database_sha"
  echo "sign-off run $signoff, verdict $verdict"
  echo "parasitics: $spef_source"
  echo
  echo "bytes sha256 file"
  (cd "$out" && find . -path ./work -prune -o -type f ! -name 'views.txt*' -print | sort | sed 's|^\./||' \
    | while read -r file; do echo "$(stat -c %s "$file") $(sha256sum "$file" | cut -d ' ' -f 1) $file"; done)
} > "$out/views.txt.new"
mv "$out/views.txt.new" "$out/views.txt"
echo "handoff $level: views in $out (views.txt)"
