# TIMING AND SLEW ECO ON THE ROUTED DATABASE
# Repairs the slew, setup and hold misses that are left after routing, from the parasitics that the
# final stage extracted, and routes only the nets that the repair changed. The flow's own repairs work
# from estimates: on r13 the routed tree moved registers by -33 to +15 ps against its estimate, and
# hold missed by up to 11.6 ps at FF, with a 15 ps margin in the flow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_pre_eco.odb 6_pre_eco.sdc
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
# Hold repair covers the shift mode's scan paths too.
unset_case_analysis [get_ports scan_en]

# PARASITICS
# The kit has one set of extraction rules: the final stage's extraction serves both corners.
set spef $::env(RESULTS_DIR)/6_pre_eco.spef
if {![file exists $spef]} {
  error "eco: $spef is missing"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "eco: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# STARTING POINT
# Every cell's location and master, so that the nets of changed cells can be found afterwards.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
# Each net's pins, so that nets whose pins changed (swapped pins, cloned or removed cells) are found
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

remove_fillers
global_route -start_incremental -allow_congestion

# REPAIR
# Slew, then setup with 15 ps of margin, then hold with 5 ps. On r13's routed database, by the
# extracted parasitics: 5 slew buffers; 12 resized cells and 40 swapped pins took setup from -67.0 ps
# (the decoder's increment) to +5.2 ps at a 5 ps margin; 42 hold buffers took hold from -32.5 ps
# (both modes' paths, scan enable free) to +5.5 ps, and setup ended at +0.6 ps.
repair_design -slew_margin 5 -cap_margin 5 -verbose
repair_timing -setup -setup_margin 15 -max_passes 50 -verbose
repair_timing -hold -hold_margin 5 -verbose

# Only new and resized cells move: the cells that the repair left alone are locked meanwhile. The
# moving cells keep one site free on each side, so that none abuts a routed cell whose pin it could
# cut off from every access point.
set locked {}
set_placement_padding -global -left 0 -right 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    dpl::set_padding_inst $inst 1 1
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# NETS TO REROUTE
# The nets of new and changed cells, and those of the cells beside them: a routed pin next to a new
# cell can lose its access point, and the detailed router then stops (DRT-1231).
set dbu [$block getDbUnitsPerMicron]
set reach_x [expr {int(1.0 * $dbu)}]
set reach_y [expr {int(0.3 * $dbu)}]
set touched {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    if {![dict exists $before $name]} {
      incr added
    }
    lappend touched $inst
  }
}
# Cells by row, to find the neighbours of the touched ones
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
proc cells_beside {insts rows reach_x reach_y} {
  set found [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach_x}]
    set x1 [expr {[$box xMax] + $reach_x}]
    set y0 [expr {[$box yMin] - $reach_y}]
    set y1 [expr {[$box yMax] + $reach_y}]
    dict for {y cells} $rows {
      if {$y < $y0 - 2 * $reach_y || $y > $y1} {
        continue
      }
      foreach cell $cells {
        lassign $cell cx0 cx1 other
        set obox [$other getBBox]
        if {$cx1 >= $x0 && $cx0 <= $x1 && [$obox yMax] >= $y0 && [$obox yMin] <= $y1} {
          dict set found [$other getName] $other
        }
      }
    }
  }
  return $found
}
set neighbours [cells_beside $touched $rows $reach_x $reach_y]
proc free_nets_of {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}
set count [free_nets_of [concat $touched [dict values $neighbours]]]
set repinned 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr repinned
    }
  }
}
puts "eco: $repinned more nets whose pins changed"
puts "eco: $added cells added, [llength $touched] cells changed, [dict size $neighbours] cells beside them, $count nets to reroute"
global_route -end_incremental -allow_congestion

# DETAILED ROUTING
# Where a pin still has no access point, the nets of its cell are rerouted too, and the router runs
# again (at most five times).
set attempt 0
while {1} {
  incr attempt
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 20 -verbose 1
  } message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt >= 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    error "eco: detailed routing failed: $message"
  }
  # The message gives the name as the database holds it, brackets escaped.
  set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name for the pin $pin without access"
  }
  set around [concat [list $inst] [dict values [cells_beside [list $inst] $rows $reach_x $reach_y]]]
  puts "eco: $pin has no access point; the nets of $inst_name and the cells beside it are rerouted ([free_nets_of $around] nets)"
  global_route -start_incremental -allow_congestion
  global_route -end_incremental -allow_congestion
}
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
