# Timing ECO on the routed database: repair setup and hold with the extracted parasitics, legalize the
# changed cells only, and reroute the nets whose pins changed. Reads 6_final.odb and its SPEF, writes
# 6_1_fill.odb for the final report stage to run again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# STARTING POINT
# Every cell's location and master, so that the nets of changed cells can be found afterwards.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# REPAIR
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5
# Only new and resized cells move: every cell that the repair left alone is locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# NETS TO REROUTE
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $changed] nets to reroute"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 20 -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
