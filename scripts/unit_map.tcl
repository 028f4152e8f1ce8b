# Usage: scripts/openroad_script.sh scripts/unit_map.tcl DATABASE.odb UNITS.csv
# Writes the die, core, completion port region, each SRAM macro and each standard cell with its unit, for
# scripts/unit_image.py. Registers, clock gates and the wrappers' tie cells keep their RTL instance path,
# so their unit comes from its first name. Every other cell, whose name the tools generated, takes the
# unit that has the most cells on its signal nets, counted again until no cell changes; a net of n pins
# gives each of its cells a weight of at most 8/(n-1), so that a wide reset or enable net does not
# outvote a cell's own logic. Hold and repair buffers are counted in the same way as logic. The clock
# tree (unnamed drivers of clock nets, and the tree's buffers and loads by name) is a class of its own,
# filler and tap cells are left out, and a cell that no net ties to a unit counts as other logic.
lassign $::env(SCRIPT_ARGS) database csv_file
if {![file exists $database] || $csv_file eq ""} {
  puts "usage: unit_map.tcl DATABASE.odb UNITS.csv"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UNITS OF THE TOP LEVEL
set unit_of_instance {
  u_ingress ingress u_headers ingress
  u_payload payload
  u_decoder decoder
  u_dispatch dispatch
  u_engines engines u_datatypes engines u_snapshots engines
  u_walker walker
  u_aligner aligner u_writer aligner
  u_tracker tracker u_contexts tracker
  u_flush other u_rx_reset other u_rx_core_reset other u_core_reset other
}

# SEEDS FROM REGISTER NAMES
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    lappend macros $inst
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set id [$inst getId]
  lappend cells $id
  set instance($id) $inst
  set seed($id) 0
  set name [$inst getName]
  set top [lindex [split $name .] 0]
  if {[dict exists $unit_of_instance $top]} {
    set unit($id) [dict get $unit_of_instance $top]
    set seed($id) 1
  } elseif {[regexp {^(clkbuf|clkload|clkinv|delaybuf)} $name]} {
    set unit($id) clock
    set seed($id) 1
  }
}

# SIGNAL NETS
# Each net is kept as its list of cells and the weight that each pin on it carries.
set net_list {}
foreach net [$block getNets] {
  set sig_type [$net getSigType]
  if {$sig_type in {POWER GROUND}} {
    continue
  }
  set members {}
  foreach iterm [$net getITerms] {
    set id [[$iterm getInst] getId]
    if {![info exists instance($id)]} {
      continue
    }
    if {$sig_type eq "CLOCK"} {
      if {[$iterm isOutputSignal] && !$seed($id)} {
        set unit($id) clock
        set seed($id) 1
      }
      continue
    }
    lappend members $id
  }
  set count [llength $members]
  if {$sig_type eq "CLOCK" || $count < 2} {
    continue
  }
  set weight [expr {min(1.0, 8.0 / ($count - 1))}]
  lappend net_list [list $weight $members]
  foreach id $members {
    lappend nets_of($id) [expr {[llength $net_list] - 1}]
  }
}

# MAJORITY VOTE
# A pass counts the units on each net, then gives each free cell the unit with the largest weight over
# its nets, leaving out its own pin. Ties keep the cell's unit, or take the first unit in name order.
# Two free cells on one net can swap units on every pass, so the vote also ends when a pass changes
# the same cells as the pass before the last.
set free {}
foreach id $cells {
  if {!$seed($id) && [info exists nets_of($id)]} {
    lappend free $id
  }
}
set changed_before {}
set changed_last {}
for {set pass 1} {$pass <= 30} {incr pass} {
  set net_votes {}
  foreach entry $net_list {
    lassign $entry weight members
    set votes [dict create]
    foreach id $members {
      if {[info exists unit($id)] && $unit($id) ne "clock"} {
        dict incr votes $unit($id)
      }
    }
    lappend net_votes $votes
  }
  set changes 0
  set next [dict create]
  foreach id $free {
    array unset tally
    set own ""
    if {[info exists unit($id)]} {
      set own $unit($id)
    }
    foreach index $nets_of($id) {
      set weight [lindex $net_list $index 0]
      dict for {name count} [lindex $net_votes $index] {
        if {$name eq $own} {
          incr count -1
        }
        if {$count > 0} {
          if {![info exists tally($name)]} {
            set tally($name) 0.0
          }
          set tally($name) [expr {$tally($name) + $weight * $count}]
        }
      }
    }
    set best $own
    set best_score 0.0
    if {[info exists tally($own)]} {
      set best_score $tally($own)
    }
    foreach name [lsort [array names tally]] {
      if {$tally($name) > $best_score} {
        set best $name
        set best_score $tally($name)
      }
    }
    if {$best ne $own} {
      dict set next $id $best
      incr changes
    }
  }
  dict for {id name} $next {
    set unit($id) $name
  }
  puts "unit_map: pass $pass, $changes cells changed"
  set changed [lsort -integer [dict keys $next]]
  if {$changes == 0 || $changed eq $changed_before} {
    break
  }
  set changed_before $changed_last
  set changed_last $changed
}

# CSV
proc box_fields {box} {
  global dbu
  return [format "%.3f,%.3f,%.3f,%.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

set out [open $csv_file w]
puts $out "kind,unit,name,master,x0,y0,x1,y1"
puts $out "die,,[$block getName],,[box_fields [$block getDieArea]]"
puts $out "core,,[$block getName],,[box_fields [$block getCoreArea]]"
set regions 0
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $out "region,,[$region getName],,[box_fields $box]"
    incr regions
  }
}
foreach inst $macros {
  set top [lindex [split [$inst getName] .] 0]
  set owner other
  if {[dict exists $unit_of_instance $top]} {
    set owner [dict get $unit_of_instance $top]
  }
  puts $out "macro,$owner,[$inst getName],[[$inst getMaster] getName],[box_fields [$inst getBBox]]"
}
set total [dict create]
foreach id $cells {
  set name other
  if {[info exists unit($id)]} {
    set name $unit($id)
  }
  dict incr total $name
  set inst $instance($id)
  puts $out "cell,$name,[$inst getName],[[$inst getMaster] getName],[box_fields [$inst getBBox]]"
}
close $out

dict for {name count} $total {
  puts [format "unit_map: %-8s %6d cells" $name $count]
}
puts "unit_map: [llength $macros] macros, $regions region boxes, [llength $cells] cells in $csv_file"
if {[llength $macros] == 0 || [llength $cells] == 0} {
  exit 1
}
