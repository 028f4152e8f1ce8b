# Usage: SCRIPT_ARGS="DATABASE OUTPUT_DIR" openroad -exit scripts/handoff_layout.tcl
# Writes the abstract, both netlists and the pin placement (DEF and CSV) of a routed database.
lassign $::env(SCRIPT_ARGS) database out
read_db $database
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# ABSTRACT
# Every layer that the block uses is blocked over the whole outline, so the chip routes over it only
# on layers that the block leaves free.
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# NETLISTS
# Fill, taps and decaps have no signal pin and stay only in the physical netlist.
set physical {}
set used {}
foreach inst [$block getInsts] {
  dict incr used [[$inst getMaster] getName]
}
foreach name [dict keys $used] {
  set signals 0
  foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical $name
  }
}
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd $out/$design.pg.v
puts "netlists: [llength [$block getInsts]] instances, [llength $physical] physical-only masters left out of $design.v: [lsort $physical]"

# PIN PLACEMENT
proc side_of {box} {
  global die
  if {[$box xMin] <= [$die xMin]} {
    return west
  }
  if {[$box xMax] >= [$die xMax]} {
    return east
  }
  if {[$box yMin] <= [$die yMin]} {
    return south
  }
  if {[$box yMax] >= [$die yMax]} {
    return north
  }
  return inside
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

set signal_terms {}
set supply_terms {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_terms $bterm
  } else {
    lappend signal_terms $bterm
  }
}
set signal_terms [lmap name [lsort -dictionary [lmap term $signal_terms {$term getName}]] {$block findBTerm $name}]

set csv [open $out/${design}_pins.csv w]
puts $csv "port,side,layer,x_um,y_um"
set def [open $out/${design}_pins.def w]
puts $def "VERSION 5.8 ;"
puts $def "DIVIDERCHAR \"/\" ;"
puts $def "BUSBITCHARS \"\[\]\" ;"
puts $def "DESIGN $design ;"
puts $def "UNITS DISTANCE MICRONS $dbu ;"
puts $def "DIEAREA ( [$die xMin] [$die yMin] ) ( [$die xMax] [$die yMax] ) ;"
set ports 0
foreach bterm [concat $signal_terms $supply_terms] {
  foreach bpin [$bterm getBPins] {
    incr ports [llength [$bpin getBoxes]]
  }
}
puts $def "PINS $ports ;"
set unplaced 0
foreach bterm [concat $signal_terms $supply_terms] {
  set name [$bterm getName]
  set special [expr {[$bterm getSigType] in {POWER GROUND} ? " + SPECIAL" : ""}]
  puts $def "- $name + NET $name$special + DIRECTION [$bterm getIoType] + USE [$bterm getSigType]"
  set first 1
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      incr unplaced
    }
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set layer [[$box getTechLayer] getName]
      puts $def "  + PORT"
      puts $def "    + LAYER $layer ( [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] ) ( [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}] )"
      puts $def "    + PLACED ( $x $y ) N"
      if {$first && $special eq ""} {
        puts $csv "$name,[side_of $box],$layer,[um $x],[um $y]"
        set first 0
      }
    }
  }
  puts $def "  ;"
}
puts $def "END PINS"
puts $def "END DESIGN"
close $def
close $csv
puts "pins: [llength $signal_terms] signal ports, [llength $supply_terms] supply ports, $ports shapes, $unplaced not placed"
if {$unplaced} {
  puts "Error: $unplaced pins are not placed"
  exit 1
}
