# Usage: SCRIPT_ARGS="views|pins|physical VIEW_DIR DESIGN LEF..." openroad -exit scripts/handoff_check.tcl
# Reads the hand-off views back in a fresh session and counts what they hold. "views" takes the
# abstract, every Liberty model, the netlist and each SPEF; "pins" the pin DEF against the CSV;
# "physical" the netlist with supplies and physical cells. Ends with VIEWS PASS or VIEWS FAIL.
lassign $::env(SCRIPT_ARGS) part views design
set lefs [lrange $::env(SCRIPT_ARGS) 3 end]
set failures 0

proc report_item {name ok detail} {
  global failures
  if {$ok} {
    puts "pass  $name  $detail"
  } else {
    puts "FAIL  $name  $detail"
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "VIEWS FAIL $failures"
    exit 1
  }
  puts "VIEWS PASS"
  exit 0
}

# The CSV rows: {port side layer x y}
proc pin_rows {views design} {
  set file [open $views/${design}_pins.csv]
  gets $file
  set rows {}
  while {[gets $file line] >= 0} {
    lappend rows [split $line ,]
  }
  close $file
  return $rows
}

# PIN PLACEMENT
if {$part eq "pins"} {
  read_lef [lindex $lefs 0]
  read_def $views/${design}_pins.def
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows [pin_rows $views $design]
  set moved 0
  foreach row $rows {
    lassign $row port side layer x y
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      incr moved
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set centre_x [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
    set centre_y [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    if {$centre_x != $x || $centre_y != $y || [[$box getTechLayer] getName] ne $layer} {
      incr moved
    }
  }
  set signals 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  report_item def_ports [expr {$signals == [llength $rows]}] "$signals signal pins in the DEF, [llength $rows] rows in the CSV"
  report_item def_places [expr {$moved == 0}] "$moved CSV rows differ from the DEF in layer or place"
  foreach side {west east south north} {
    set count [llength [lsearch -all -index 1 $rows $side]]
    puts "      $side: $count pins"
  }
  set inside [llength [lsearch -all -index 1 $rows inside]]
  report_item def_edges [expr {$inside == 0}] "$inside pins off the die edges"
  finish
}

foreach lef $lefs {
  read_lef $lef
}

# PHYSICAL NETLIST
if {$part eq "physical"} {
  read_verilog $views/$design.pg.v
  link_design $design
  set block [ord::get_db_block]
  set supplies {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INOUT"} {
      dict set supplies [$bterm getName] [llength [[$bterm getNet] getITerms]]
    }
  }
  set tied [expr {[llength [dict values $supplies]] ? [tcl::mathfunc::min {*}[dict values $supplies]] : 0}]
  report_item pg_netlist [expr {[dict size $supplies] == 2 && $tied > 0}] \
    "[llength [$block getInsts]] instances; supply ports and their cell pins: $supplies"
  finish
}

# ABSTRACT
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
set rows [pin_rows $views $design]
set lef_signals 0
set lef_supplies 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    incr lef_supplies
  } else {
    incr lef_signals
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
report_item lef_pins [expr {$lef_signals == [llength $rows] && $lef_supplies == 2}] \
  "$lef_signals signal and $lef_supplies supply pins in the abstract, [llength $rows] ports in the pin table"
puts [format "      size: %.3f x %.3f um" [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]

# TIMING MODELS
foreach library [lsort [glob $views/liberty/*.lib]] {
  set name [file rootname [file tail $library]]
  read_liberty $library
  set cell [get_lib_cells $name/$design]
  set bits 0
  foreach port [get_lib_pins $name/$design/*] {
    if {![$port is_bus]} {
      incr bits
    }
  }
  set roles {}
  foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [$arc_set role]
  }
  set checks [expr {[dict exists $roles setup] ? [dict get $roles setup] : 0}]
  set outputs [expr {[dict exists $roles {Reg Clk to Q}] ? [dict get $roles {Reg Clk to Q}] : 0}]
  report_item liberty/$name [expr {$bits == $lef_signals && $checks > 0 && $outputs > 0}] "$bits ports; arcs: $roles"
}

# NETLIST AND PARASITICS
read_verilog $views/$design.v
link_design $design
set block [ord::get_db_block]
report_item netlist [expr {[llength [$block getBTerms]] == [llength $rows]}] \
  "[llength [$block getInsts]] instances, [llength [$block getNets]] nets, [llength [$block getBTerms]] ports"
# A driver whose net has no load is not routed and has no parasitics: the macros' unused read bits and
# the tree builder's dummy loads.
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {![llength $net]} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}]
}

foreach spef [lsort [glob $views/spef/*.spef]] {
  read_spef $spef
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set missing 0
  set floating 0
  foreach line [split $annotation \n] {
    if {[regexp {^ (\S+)$} $line -> name]} {
      if {[loaded $name]} {
        incr missing
      } else {
        incr floating
      }
    }
  }
  set partial [regexp {Found ([1-9]\d*) partially} $annotation]
  report_item spef/[file tail $spef] [expr {$missing == 0 && !$partial}] \
    "$missing loaded nets without parasitics ($floating drivers without a load)"
}
finish
