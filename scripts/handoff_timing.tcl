# Usage: SCRIPT_ARGS="constraints|model DATABASE SPEF SDC MODE CORNER VIEW_DIR LIBERTY..." openroad -exit scripts/handoff_timing.tcl
# One mode at one corner, with only that corner's Liberty loaded. "constraints" reads the mode's
# committed SDC after the tree, writes it to VIEW_DIR/sdc/ with every port budget tied to its
# reference register, and appends the clocks' arrivals to VIEW_DIR/clocks.csv. "model" reads that
# written SDC without its port drivers and writes the Liberty timing model to VIEW_DIR/liberty/.
lassign $::env(SCRIPT_ARGS) step database spef sdc mode corner out
set libraries [lrange $::env(SCRIPT_ARGS) 7 end]
foreach library $libraries {
  read_liberty $library
}
read_db $database
set block [ord::get_db_block]
set design [$block getName]
read_spef $spef

# MODEL
# write_timing_model would count the driving cell of the clock port into every arc, and the chip
# drives the port with its own tree, so the model reads the SDC without set_driving_cell.
if {$step eq "model"} {
  read_sdc $sdc
  set model $out/liberty/${design}_${mode}_${corner}.lib
  write_timing_model -library_name ${design}_${mode}_${corner} -cell_name $design $model

  # The supply ports come out as plain inputs; they become pg_pins, as in the kit's cells.
  set file [open $model]
  set text [read $file]
  close $file
  regexp {nom_voltage\s*:\s*([\d.]+);} $text -> voltage
  set voltages {}
  foreach bterm [$block getBTerms] {
    set use [$bterm getSigType]
    if {$use ni {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set type [expr {$use eq "POWER" ? "primary_power" : "primary_ground"}]
    set pin "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[\\d.\]+;\\s*\\}"
    if {![regsub $pin $text "pg_pin(\"$name\") {\n      pg_type : $type;\n      voltage_name : $name;\n    }" text]} {
      puts "Error: no supply pin $name in $model"
      exit 1
    }
    append voltages "  voltage_map ($name, [expr {$use eq "POWER" ? $voltage : 0.0}]);\n"
  }
  regsub {(nom_voltage[^\n]*\n)} $text "\\1$voltages" text
  set file [open $model w]
  puts -nonewline $file $text
  close $file
  exit 0
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

proc late_rise_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc is_macro {pin} {
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

# A macro with two clocks is one register to all_registers, so its clock pins are taken from the macro.
proc macro_clock_pins {clock} {
  global block
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
      if {$clock in [get_name [get_property $pin clocks]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# A register without a clock arrival would drop out of the model and the budgets' mean.
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {[late_rise_arrival $pin] eq ""} {
    incr unclocked
  }
}
if {$unclocked} {
  puts "Error: $unclocked register clock pins have no clock arrival in $mode at $corner"
  exit 1
}

# CLOCK ARRIVALS
# Insertion is the late arrival at each register (5% late derate), as the clock report measures it;
# the mean is the one that the port budgets count from.
set table [open $out/clocks.csv a]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set registers {}
  foreach pin [all_registers -clock $name -clock_pins] {
    if {![is_macro $pin]} {
      lappend registers [late_rise_arrival $pin]
    }
  }
  set macros [lmap pin [macro_clock_pins $name] {late_rise_arrival $pin}]
  set low [tcl::mathfunc::min {*}$registers]
  set high [tcl::mathfunc::max {*}$registers]
  set macro_range ,
  if {[llength $macros]} {
    set macro_range [format "%.1f,%.1f" [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
  }
  puts $table [format "%s,%s,%s,%d,%.1f,%.1f,%.1f,%.1f,%d,%s" $mode $corner $name [llength $registers] \
    $low $high [expr {$high - $low}] [mean_clock_arrival $name] [llength $macros] $macro_range]
}
close $table

write_sdc -no_timestamp -digits 4 $out/sdc/${design}_${mode}_${corner}.sdc
