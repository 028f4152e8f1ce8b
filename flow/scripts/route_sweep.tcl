# Removes, on the routed database, the buffers that drive nothing and fills the gaps they leave.
# Run once on r11's database, whose tree stage restitched the chains before the sweep was part of it;
# reads 6_final.odb and writes 6_1_fill.odb for the final report to run again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(PROJECT_ROOT)/flow/scripts/dangling_buffers.tcl
remove_dangling_buffers
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
