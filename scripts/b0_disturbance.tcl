# Usage: scripts/openroad_script.sh scripts/b0_disturbance.tcl A0.odb B0.odb [CAP_PCT]
# The instances that the B0 revision added, removed, resized and moved against the A0 database, the
# share of A0's instances added or moved, and every difference in the clock trees (clock buffers and
# clock gates: master, place and sinks, and the clock leaf of every register). Filler cells are left
# out on both sides, since the fill is placed anew. Fails on a share over CAP_PCT (4 by default), on
# any clock difference and on a missing or unreadable database.
lassign $::env(SCRIPT_ARGS) start_path final_path cap_pct
if {$cap_pct eq ""} {
  set cap_pct 4
}
foreach path [list $start_path $final_path] {
  if {$path eq "" || ![file exists $path]} {
    puts "b0_disturbance: database '$path' is missing"
    puts "DISTURBANCE FAIL"
    exit 1
  }
}

# The clock ports of the design, where each tree starts
set clock_ports {core_clk rx_clk}

# Tree cells are known by their masters: buffers, inverters, delay cells and clock gates of the
# kit. The pin that passes the clock on is the output; a clock gate takes the clock on CLK.
proc tree_cell {master_name pin_name} {
  if {[regexp {^ICG} $master_name]} {
    return [expr {$pin_name eq "CLK"}]
  }
  return [regexp {^(BUF|INV|HB|CKINV)} $master_name]
}

# Instances (name: master, x, y, orientation) and the clock trees (tree cell: master, x, y,
# orientation and its sinks; sink pin: the tree cell or port that drives its clock net)
proc snapshot {path} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    puts "b0_disturbance: $path cannot be read: $message"
    puts "DISTURBANCE FAIL"
    exit 1
  }
  set block [[$db getChip] getBlock]
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list [$master getName] $x $y [$inst getOrient]]
  }

  set tree [dict create]
  set leaves [dict create]
  set nets {}
  foreach name $::clock_ports {
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      puts "b0_disturbance: $path has no clock port $name"
      puts "DISTURBANCE FAIL"
      exit 1
    }
    lappend nets [list [$port getNet] "port:$name"]
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net driver
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin_name [[$iterm getMTerm] getName]
      if {![tree_cell $master_name $pin_name]} {
        dict set leaves "[$inst getName]/$pin_name" $driver
        continue
      }
      set name [$inst getName]
      if {[dict exists $tree $name]} {
        continue
      }
      set sinks {}
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set out_net [$output getNet]
          foreach load [$out_net getITerms] {
            if {[$load isInputSignal]} {
              lappend sinks "[[$load getInst] getName]/[[$load getMTerm] getName]"
            }
          }
          lappend nets [list $out_net $name]
        }
      }
      lassign [$inst getLocation] x y
      dict set tree $name [list $master_name $x $y [$inst getOrient] [lsort $sinks]]
    }
  }
  odb::dbDatabase_destroy $db
  return [list $cells $tree $leaves]
}

lassign [snapshot $start_path] start_cells start_tree start_leaves
lassign [snapshot $final_path] final_cells final_tree final_leaves

# INSTANCES
set added {}
set removed {}
set resized {}
set moved {}
dict for {name now} $final_cells {
  if {![dict exists $start_cells $name]} {
    lappend added "$name [lindex $now 0] at [lrange $now 1 3]"
  }
}
dict for {name was} $start_cells {
  if {![dict exists $final_cells $name]} {
    lappend removed "$name [lindex $was 0]"
    continue
  }
  set now [dict get $final_cells $name]
  if {[lindex $was 0] ne [lindex $now 0]} {
    lappend resized "$name [lindex $was 0] -> [lindex $now 0]"
  }
  if {[lrange $was 1 3] ne [lrange $now 1 3]} {
    lappend moved "$name [lrange $was 1 3] -> [lrange $now 1 3]"
  }
}
foreach kind {added removed resized moved} {
  foreach line [set $kind] {
    puts "$kind $line"
  }
}
set start_count [dict size $start_cells]
set share [expr {100.0 * ([llength $added] + [llength $moved]) / $start_count}]

# CLOCK TREES
set clock_changes {}
dict for {name was} $start_tree {
  if {![dict exists $final_tree $name]} {
    lappend clock_changes "removed [lindex $was 0] $name"
    continue
  }
  set now [dict get $final_tree $name]
  if {[lindex $was 0] ne [lindex $now 0]} {
    lappend clock_changes "resized $name [lindex $was 0] -> [lindex $now 0]"
  }
  if {[lrange $was 1 3] ne [lrange $now 1 3]} {
    lappend clock_changes "moved $name [lrange $was 1 3] -> [lrange $now 1 3]"
  }
  if {[lindex $was 4] ne [lindex $now 4]} {
    lappend clock_changes "sinks of $name: [llength [lindex $was 4]] -> [llength [lindex $now 4]]"
  }
}
dict for {name now} $final_tree {
  if {![dict exists $start_tree $name]} {
    lappend clock_changes "added [lindex $now 0] $name at [lrange $now 1 3]"
  }
}
dict for {pin driver} $start_leaves {
  if {![dict exists $final_leaves $pin]} {
    lappend clock_changes "leaf $pin: no longer clocked (was $driver)"
  } elseif {[dict get $final_leaves $pin] ne $driver} {
    lappend clock_changes "leaf $pin: $driver -> [dict get $final_leaves $pin]"
  }
}
dict for {pin driver} $final_leaves {
  if {![dict exists $start_leaves $pin]} {
    lappend clock_changes "leaf $pin: newly clocked by $driver"
  }
}
foreach line $clock_changes {
  puts "clock $line"
}

# SUMMARY
puts [format "b0_disturbance: A0 %d instances without fill, B0 %d" $start_count [dict size $final_cells]]
puts [format "b0_disturbance: %d added, %d removed, %d resized, %d moved" \
  [llength $added] [llength $removed] [llength $resized] [llength $moved]]
puts [format "b0_disturbance: added or moved %.2f%% of A0's instances (at most %s%%)" $share $cap_pct]
puts [format "b0_disturbance: clock trees: %d tree cells and %d clock pins in A0, %d and %d in B0, %d differences" \
  [dict size $start_tree] [dict size $start_leaves] [dict size $final_tree] [dict size $final_leaves] [llength $clock_changes]]
set failures {}
if {$share > $cap_pct} {
  lappend failures "share over the cap"
}
if {[llength $clock_changes] > 0} {
  lappend failures "clock trees differ"
}
if {[dict size $start_tree] == 0} {
  lappend failures "no clock tree found in A0"
}
if {[llength $failures] > 0} {
  puts "DISTURBANCE FAIL: [join $failures {, }]"
  exit 1
}
puts "DISTURBANCE PASS"
