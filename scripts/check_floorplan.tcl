# Usage: scripts/openroad_script.sh scripts/check_floorplan.tcl floorplan|placed|b0 DATABASE.odb
# 'placed' judges an A0 database, 'b0' a B0 one (the completion pins in the upper quarter of the east edge).
# Prints one line per item and ends with CHECK PASS or CHECK FAIL (exit 1).

set failures 0
set items 0

proc report_item {name ok detail} {
  global failures items
  incr items
  if {$ok} {
    puts "pass  $name  $detail"
  } else {
    puts "FAIL  $name  $detail"
    incr failures
  }
}

set argv $::env(SCRIPT_ARGS)
lassign $argv stage database
if {$stage ni {floorplan placed b0} || ![file exists $database]} {
  puts "usage: check_floorplan.tcl floorplan|placed|b0 DATABASE.odb"
  puts "CHECK FAIL"
  exit 1
}

proc finish {} {
  global items failures
  puts "$items checks, $failures failed"
  if {$failures || $items == 0} {
    puts "CHECK FAIL"
    exit 1
  }
  puts "CHECK PASS"
  exit 0
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# THE FIXED OUTLINE
# The die and core are fixed at netlist freeze (the flow settings' DIE_AREA and CORE_AREA); the die may
# not exceed the specification's 45,600 um2.
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set fixed_die {0 0 174158 261449}
set die_now [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
report_item outline_fixed [expr {$die_now eq $fixed_die}] "die $die_now, fixed $fixed_die (dbu)"
report_item die_area [expr {$die_area <= 45600.0}] [format "%.0f um2 of die (at most 45,600)" $die_area]

# UTILIZATION AT THE FLOORPLAN
# The fixed core holds the synthesized cells (scan flops included) and macros at about 52%.
if {$stage eq "floorplan"} {
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set utilization [expr {100.0 * $cell_area / $core_area}]
  report_item utilization [expr {abs($utilization - 52.0) <= 1.5}] [format "%.1f%% of the fixed core's %.0f um2 at the floorplan (target 52%%)" $utilization $core_area]
  finish
}

# THE PLACED DESIGN
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set ratio [expr {$die_height / $die_width}]
report_item outline [expr {abs($ratio - 1.5) <= 0.02}] [format "%.1f x %.1f um, %.3f tall to 1 wide" $die_width $die_height $ratio]

# PIN SIDES
proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc side_of {box} {
  global die
  lassign $box x0 y0 x1 y1
  if {$x0 <= [$die xMin]} { return west }
  if {$x1 >= [$die xMax]} { return east }
  if {$y0 <= [$die yMin]} { return south }
  if {$y1 >= [$die yMax]} { return north }
  return inside
}

set wrong {}
set unplaced 0
set b0_intruders 0
set south_west 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $bterm]
  if {$box eq ""} {
    incr unplaced
    continue
  }
  set side [side_of $box]
  switch -glob -- $name {
    rx_*     { set want west }
    host_*   { set want east }
    core_*   { set want east }
    cpl_*    { set want [expr {$stage eq "b0" ? "east" : "south"}] }
    default  { set want north }
  }
  if {$side ne $want} {
    lappend wrong "$name:$side"
  }
  set y_middle [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
  set x_middle [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
  set upper [expr {$side eq "east" && $y_middle > [$die yMin] + 0.75 * [$die dy]}]
  if {$upper != ($stage eq "b0" && [string match cpl_* $name])} {
    incr b0_intruders
  }
  if {$side eq "south" && $x_middle < [$die xMin] + 0.5 * [$die dx]} {
    incr south_west
  }
}
report_item pins_placed [expr {$unplaced == 0}] "$unplaced ports without a pin"
report_item pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] on a wrong edge [lrange $wrong 0 5]"
if {$stage eq "b0"} {
  report_item b0_segment [expr {$b0_intruders == 0}] "$b0_intruders pins misplaced: the upper quarter of the east edge holds the completion pins alone"
} else {
  report_item b0_segment_free [expr {$b0_intruders == 0}] "$b0_intruders pins in the upper quarter of the east edge"
}
report_item completion_east_half [expr {$south_west == 0}] "$south_west completion pins on the west half of the south edge"

foreach clock {rx_clk core_clk} {
  set box [pin_box [$block findBTerm $clock]]
  set y_middle [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
  set offset [expr {abs($y_middle - ([$die yMin] + 0.5 * [$die dy])) / $dbu}]
  report_item clock_pin_$clock [expr {$offset <= 0.02 * $die_height}] [format "%.1f um from the middle of its edge" $offset]
}

# MACROS
set expected {fakeram_256x128 4 fakeram7_64x256 2 fakeregfile_128x64 8 fakeregfile_32x46 3}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set counts {}
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
set count_ok 1
dict for {name count} $expected {
  if {![dict exists $counts $name] || [dict get $counts $name] != $count} {
    set count_ok 0
  }
}
report_item macro_count [expr {$count_ok && [llength $macros] == 17}] "[llength $macros] macros: $counts"

set core [$block getCoreArea]
set bad_orient {}
set outside {}
set unfixed {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend bad_orient "[$inst getName]:[$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend unfixed [$inst getName]
  }
}
report_item macro_inside_core [expr {[llength $outside] == 0}] "[llength $outside] outside $outside"
report_item macro_orientation [expr {[llength $bad_orient] == 0}] "pins face their channel (R0 or MY): [llength $bad_orient] otherwise $bad_orient"
report_item macro_fixed [expr {[llength $unfixed] == 0}] "[llength $unfixed] not fixed"

# Macros must not overlap. Where a macro's pin edge (west for R0, east for MY) faces another macro,
# the channel between them must take hold buffers (4 um); back-to-back pairs face no pins.
proc pin_edge {inst} {
  return [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
}
set overlaps 0
set narrow 0
set min_channel 4.0
foreach a $macros {
  foreach b $macros {
    if {[string compare [$a getName] [$b getName]] >= 0} {
      continue
    }
    set ba [$a getBBox]
    set bb [$b getBBox]
    set x_gap [expr {max([$ba xMin], [$bb xMin]) - min([$ba xMax], [$bb xMax])}]
    set y_gap [expr {max([$ba yMin], [$bb yMin]) - min([$ba yMax], [$bb yMax])}]
    if {$x_gap < 0 && $y_gap < 0} {
      incr overlaps
    }
    if {$y_gap < 0 && $x_gap >= 0 && $x_gap < $min_channel * $dbu} {
      lassign [expr {[$ba xMin] < [$bb xMin] ? [list $a $b] : [list $b $a]}] west east
      if {[pin_edge $west] eq "east" || [pin_edge $east] eq "west"} {
        incr narrow
      }
    }
  }
}
report_item macro_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"
report_item macro_channels [expr {$narrow == 0}] "$narrow channels narrower than $min_channel um"

# Halo: no standard cell within 1 um of a macro's pin edge.
set crowded 0
set crowded_example ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set mb [$macro getBBox]
    if {[$box xMax] > [$mb xMin] - $dbu && [$box xMin] < [$mb xMax] + $dbu && [$box yMax] > [$mb yMin] && [$box yMin] < [$mb yMax]} {
      if {![string match TAPCELL* [$master getName]]} {
        incr crowded
        set crowded_example "[$inst getName] by [$macro getName]"
      }
    }
  }
}
report_item macro_keepout [expr {$crowded == 0}] "$crowded cells inside a macro's 1 um keep-out $crowded_example"

# THRESHOLD VOLTAGE MIX
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $name] && ![string match TAPCELL* $name] && ![string match FILL* $name] && ![string match DECAP* $name]} {
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
report_item slvt_share [expr {$cells > 0 && $share <= 28.0}] [format "%d of %d cells SLVT, %.1f%% (at most 28%%)" $slvt $cells $share]

# ROUTING LAYERS
# Signals stop at M7; M8 and M9 belong to the supply mesh.
set high_wires 0
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      if {[[$path_shape cget -shape] isVia]} {
        continue
      }
      if {[[$path_shape cget -layer] getName] in {M8 M9}} {
        incr high_wires
      }
    }
  }
}
set flow_top ""
set handle [open flow/config.mk]
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} [read $handle] -> flow_top
close $handle
report_item signal_layers [expr {$high_wires == 0 && $flow_top eq "M7"}] "top signal layer '$flow_top', $high_wires signal shapes on M8 or M9"

set mesh_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set mesh_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
report_item supply_mesh [expr {[dict exists $mesh_layers M8] && [dict exists $mesh_layers M9] && [dict exists $mesh_layers M1] && [dict exists $mesh_layers M7]}] "supply layers [lsort [dict keys $mesh_layers]]"

# SCAN CHAINS
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] $inst
  }
}
# Flops reached from a net, looking through buffers and inverters that repair may have added.
proc chain_sinks {net} {
  set flops {}
  set ports {}
  set pending [list $net]
  for {set step 0} {$step < 16 && [llength $pending]} {incr step} {
    set next_nets {}
    foreach current $pending {
      foreach bterm [$current getBTerms] {
        lappend ports [$bterm getName]
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend flops $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_nets [$output getNet]
            }
          }
        }
      }
    }
    set pending $next_nets
  }
  return [list $flops $ports]
}

set visited {}
set chain_faults {}
set longest 0
for {set chain 0} {$chain < 32} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set domain ""
  set end_ok 0
  while {$net ne "NULL" && !$end_ok} {
    lassign [chain_sinks $net] flops ports
    if {"scan_out\[$chain\]" in $ports} {
      set end_ok 1
      break
    }
    if {[llength $flops] != 1} {
      lappend chain_faults "chain $chain branches to [llength $flops] flops after $length"
      break
    }
    set inst [lindex $flops 0]
    if {[dict exists $visited [$inst getName]]} {
      lappend chain_faults "chain $chain loops at [$inst getName]"
      break
    }
    dict set visited [$inst getName] $chain
    incr length
    set port [clock_port_of $inst]
    if {$domain eq ""} {
      set domain $port
    } elseif {$port ne $domain} {
      lappend chain_faults "chain $chain mixes $domain and $port"
    }
    set net [[$inst findITerm QN] getNet]
  }
  if {!$end_ok} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$length == 0} {
    lappend chain_faults "chain $chain is empty"
  }
  set longest [expr {max($longest, $length)}]
}
set orphans [expr {[dict size $scan_flops] - [dict size $visited]}]
report_item scan_chains [expr {[llength $chain_faults] == 0}] "[llength $chain_faults] faults [lrange $chain_faults 0 3]"
report_item scan_length [expr {$longest <= 600}] "longest chain $longest flops (at most 600)"
report_item scan_coverage [expr {$orphans == 0 && [dict size $scan_flops] > 0}] "[dict size $visited] of [dict size $scan_flops] scan flops on a chain"

# COMPLETION PORT REGION
set region [$block findRegion completion_port]
set held 0
if {$region ne "NULL"} {
  foreach group [$region getGroups] {
    set held [expr {$held + [llength [$group getInsts]]}]
  }
}
report_item completion_region [expr {$held >= 129}] "$held completion port cells held in their region"

finish
