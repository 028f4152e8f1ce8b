# Removes, on the routed database, the buffers that drive nothing, and routes again the nets that lost
# a pin to them, so no wire stub is left where a filler goes. Run once on r11's database, whose tree
# stage restitched the chains before the sweep was part of it; reads 6_final.odb and writes
# 6_1_fill.odb for the final report to run again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_ROOT)/flow/scripts/dangling_buffers.tcl

# Nets that feed a buffer driving nothing, before the sweep
set block [ord::get_db_block]
set touched {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || (![llength [$net getBTerms]] && [llength [$net getITerms]] == 1)} {
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL"} {
      lappend touched [$input getName]
    }
  }
}

remove_fillers
global_route -start_incremental
remove_dangling_buffers
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "route_sweep: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_sweep_drc.rpt -droute_end_iter 64 -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
