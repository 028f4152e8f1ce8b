source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# STARTING POINT
# Every cell's location and master, so that the nets of changed cells can be found afterwards.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# REPAIR
# The resizer mixes no extracted nets with estimated ones (EST-0104), so it repairs from a global
# route of the routed database, as in the flow's stage after global routing. On r11 that estimate and
# the extraction differed by up to 15 ps of setup either way; hold keeps a small margin, because
# 15 ps took 1,265 buffers there.
remove_fillers
global_route -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 5
# Only new and resized cells move: the cells that the repair left alone are locked meanwhile.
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
# The wires left on the database count against the global router's capacity, so it reports
# congestion that the detailed router does not meet.
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 20 -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
