#!/usr/bin/env bash
set -euo pipefail
out=$1
netlist=$2
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$out"

# LOGIC CELLS
# Functional models come from the kit's Liberty, so every threshold voltage the flow may use is covered.
# The clock gate has no Liberty function and comes from the project's own model.
libs=("$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_TT_nldm_*.lib*)
yosys -q -l "$out/cell_models.log" -p "read_liberty -ignore_miss_func ${libs[*]}; write_verilog -noattr $out/cell_models.v"

# PHYSICAL-ONLY CELLS
{ grep -oE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' "$netlist" || true; } |
  sort -u |
  awk '{ print "module " $1 ";\nendmodule" }' > "$out/physical_cells.v"
