# TIMING AND SLEW ECO ON THE ROUTED DATABASE
# Repairs the slew, setup and hold misses that are left after routing, from the parasitics that the
# final stage extracted, and routes only what the repair changed. The flow's own repairs work from
# estimates: on r16 the walker's increment paths read +0.3 ps after the placement repair and -32 ps
# after routing, and two scan-input paths missed hold by up to 5.6 ps after the ECO's reroute.
#
# The round: fillers removed, incremental global routing opened, the repairs, detailed placement that
# moves only new and resized cells (every other cell locked), the wires of each net whose pins changed
# or moved destroyed, incremental global routing closed, detailed routing of those nets alone, fill,
# supply connections. On r16 the ECO's detailed routing rebuilt the whole routing from the guides of
# every net and stopped at its iteration limit with 1,453 violations; the router now gets guides only
# for the nets without wires, and keeps the wires of all others as they are.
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
# The kit has one set of extraction rules: the final stage's extraction serves every corner.
set spef $::env(RESULTS_DIR)/6_pre_eco.spef
if {![file exists $spef]} {
  error "eco: $spef is missing"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "eco: before, corners $::env(CORNERS)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# STARTING POINT
# Every cell's location, master and width, and every net's pins, so that what changed is found
# afterwards.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set before [$inst getName] [list [$inst getLocation] [$master getName] [$master getWidth]]
}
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
# Slew first, then setup with 15 ps of margin, then hold with 8 ps at every corner. SLVT cells are
# free to the setup repair alone: a cell and its SLVT twin share their footprint and pins, so a swap
# needs no new wire (the specification allows 28% of the cells in SLVT). Hold repair takes no SLVT
# cell, since the faster cell works against it.
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
repair_design -slew_margin 5 -cap_margin 5 -verbose
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 15 -max_passes 50 -verbose
set_dont_use $slvt_cells
repair_timing -hold -hold_margin 8 -verbose
puts "eco: after the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# WHAT CHANGED
# A cell swapped for its twin of another threshold keeps its place and wires. A new cell, or one
# resized to another footprint, is placed again; every other cell stays locked meanwhile. The moving
# cells keep one site free on each side, so that none abuts a routed cell whose pin it could cut off
# from every access point.
proc base_name {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
set swapped 0
set resized 0
set added 0
set locked {}
set moving {}
set_placement_padding -global -left 0 -right 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $before $name]} {
    incr added
    lappend moving $inst
    dpl::set_padding_inst $inst 1 1
    continue
  }
  lassign [dict get $before $name] location old_master old_width
  if {[$master getName] ne $old_master} {
    if {[base_name [$master getName]] eq [base_name $old_master]} {
      incr swapped
    } else {
      incr resized
    }
  }
  if {[$master getWidth] != $old_width || [$inst getLocation] ne $location} {
    lappend moving $inst
    dpl::set_padding_inst $inst 1 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]
puts "eco: $added cells added, $removed removed, $resized resized, $swapped swapped to another threshold, [llength $moving] placed again"

# NETS TO REROUTE
# The nets of new, resized and moved cells, those of the cells beside them (a routed pin next to a new
# cell can lose its access point, and the router then stops with DRT-1231), and every net whose pins
# changed.
set dbu [$block getDbUnitsPerMicron]
set reach_x [expr {int(1.0 * $dbu)}]
set reach_y [expr {int(0.3 * $dbu)}]
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend touched $inst
    continue
  }
  lassign [dict get $before $name] location old_master old_width
  set master [[$inst getMaster] getName]
  if {[$inst getLocation] ne $location || ($master ne $old_master && [base_name $master] ne [base_name $old_master])} {
    lappend touched $inst
  }
}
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
proc nets_of {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}
proc free_wires {nets} {
  set freed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr freed
    }
  }
  return $freed
}
set neighbours [cells_beside $touched $rows $reach_x $reach_y]
set count [free_wires [nets_of [concat $touched [dict values $neighbours]]]]
set repinned {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend repinned $net
  }
}
set count [expr {$count + [free_wires $repinned]}]
puts "eco: [llength $touched] cells new, resized or moved, [dict size $neighbours] cells beside them, [llength $repinned] nets whose pins changed; $count wires destroyed"
global_route -end_incremental -allow_congestion

# GUIDES
# The router routes every net that has guides. Only the nets without wires keep theirs, so that all
# others keep their wires as they are.
proc keep_guides_of_unrouted {block} {
  set unrouted 0
  set unguided {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      $net clearGuides
    } else {
      incr unrouted
      if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unguided [$net getName]
      }
    }
  }
  if {[llength $unguided]} {
    puts "eco: [llength $unguided] nets without wires have no guides: [lrange $unguided 0 9]"
  }
  return $unrouted
}

# DETAILED ROUTING
# Where a pin has no access point, the nets of its cell and of the cells beside it are routed again
# too (their wires destroyed, the nets marked for the incremental global router by reconnecting one
# pin), and the router runs again, at most five times.
set attempt 0
while {1} {
  incr attempt
  puts "eco: detailed routing, attempt $attempt, [keep_guides_of_unrouted $block] nets to route"
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 30 -verbose 1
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
  set around [nets_of [concat [list $inst] [dict values [cells_beside [list $inst] $rows $reach_x $reach_y]]]]
  global_route -start_incremental -allow_congestion
  set freed [free_wires $around]
  foreach net $around {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental -allow_congestion
  puts "eco: $pin has no access point; the $freed nets of $inst_name and the cells beside it are routed again"
}
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
