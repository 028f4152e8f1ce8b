# Usage: scripts/openroad_script.sh scripts/path_loss.tcl DATABASE SDC SPEF|none ideal|propagated [ENDPOINTS]
# Setup slack of the walker's step paths (u_walker.arrival to u_walker.prepared_increment) and of the
# host_awready input paths at the slow corner, taken apart. Run it from the project's root, once for
# each stage: the placed database with its own SDC, no SPEF and ideal clocks (as the placement repair
# times), or a database after the tree with the func SDC and propagated clocks, from its SPEF or from
# placement parasitics. Without ENDPOINTS it times the 10 worst walker and the 5 worst host_awready
# endpoints; ENDPOINTS is a file of "group instance" lines (the ENDPOINT lines of another run), so
# that the same endpoints are compared across stages. SDC may name several files, joined by commas,
# read in order (the ECO reads its database's SDC and then the func SDC again).
#
# Prints, per path, one PATH line: slack, data arrival, launch and capture clock latency (the input
# delay's reference latency for the port) and their skew, the skew without the timing derates, the
# input delay, cell and wire (net) delay of the data path, the launch flop's clock-to-Q or the port
# driver's delay, logic stages, library setup and clock reconvergence credit, fanout and load of the
# launching net, the largest load on the path, the launch-to-capture distance and the path's length
# from cell to cell, and the clock leaf driver of each end. Then one MEAN line per group, the worst
# path of each group in full, and the ENDPOINT lines.
lassign $::env(SCRIPT_ARGS) database sdc spef clocks endpoints_file
foreach file [concat [list $database] [split $sdc ,]] {
  if {![file exists $file]} {
    puts "path_loss: $file is missing"
    exit 1
  }
}
if {$spef ne "none" && ![file exists $spef]} {
  puts "path_loss: $spef is missing"
  exit 1
}
if {$clocks ni {ideal propagated}} {
  puts "path_loss: the clocks are ideal or propagated, not '$clocks'"
  exit 1
}

# LIBRARIES AND DATABASE
# The slow corner's libraries, as the flow reads them
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [concat [glob $lib_dir/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_SS_nldm_211120.lib.gz] \
    [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz] [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]] {
    read_liberty $lib
  }
}
foreach lib [glob $lib_dir/{fakeregfile_128x64,fakeregfile_32x46,fakeram_256x128,fakeram7_64x256}.lib] {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS AND CONSTRAINTS
if {$spef eq "none"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  # As the tree stage does: clock wires on M5 and above
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $spef
}
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
foreach file [split $sdc ,] {
  read_sdc $file
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
sta::worst_slack_cmd max
puts [format "STAGE database %s spef %s clocks %s worst_setup_ps %.1f tns_ps %.1f" [file tail $database] \
  [file tail $spef] $clocks [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# GROUPS
# Instances by name, so that names from another run are found without pattern matching
proc cells_named {pattern regex} {
  set found [dict create]
  foreach cell [get_cells -quiet $pattern] {
    set name [get_full_name $cell]
    if {[regexp $regex $name]} {
      dict set found $name $cell
    }
  }
  return $found
}

set walker_starts [cells_named u_walker.arrival* {^u_walker\.arrival\\?\[}]
set walker_ends [cells_named u_walker.prepared_increment* {^u_walker\.prepared_increment\\?\[}]
puts "path_loss: [dict size $walker_starts] walker arrival flops, [dict size $walker_ends] prepared increment flops"
if {[dict size $walker_starts] == 0 || [dict size $walker_ends] == 0} {
  puts "path_loss: the walker's flops are not found"
  exit 1
}
set group_from [dict create walker [dict values $walker_starts] awready [get_ports host_awready]]

# ENDPOINTS
# A path search frees the paths of the one before, so only names are kept from here on.
set selected {}
if {$endpoints_file ne ""} {
  set channel [open $endpoints_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(walker|awready)\s+(\S+)\s*$} $line -> group name]} {
      lappend selected $group $name
    }
  }
  close $channel
} else {
  foreach path [find_timing_paths -from [dict get $group_from walker] -to [dict values $walker_ends] \
    -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1] {
    lappend selected walker [get_full_name [[get_property $path endpoint] instance]]
  }
  foreach path [find_timing_paths -from [dict get $group_from awready] -path_delay max -sort_by_slack \
    -group_path_count 5 -endpoint_path_count 1] {
    lappend selected awready [get_full_name [[get_property $path endpoint] instance]]
  }
}

proc lookup_cell {name} {
  if {[catch {sta::find_instance $name} cell] || $cell eq "" || $cell eq "NULL"} {
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
  }
  return $cell
}

# LOCATIONS
proc find_inst {block name} {
  set plain [string map {\\ {}} $name]
  foreach candidate [list $name $plain [string map {[ \\[ ] \\]} $plain]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return "NULL"
}

# Centre of an instance or a port, in um
proc centre {block dbu pin} {
  if {[get_property $pin is_port]} {
    set bterm [$block findBTerm [get_full_name $pin]]
    if {$bterm eq "NULL"} {
      return {}
    }
    set box [$bterm getBBox]
  } else {
    set inst [find_inst $block [get_full_name [$pin instance]]]
    if {$inst eq "NULL"} {
      return {}
    }
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc place_of {block dbu pin} {
  if {[catch {centre $block $dbu $pin} place]} {
    return {}
  }
  return $place
}

proc manhattan {a b} {
  if {[llength $a] != 2 || [llength $b] != 2} {
    return 0.0
  }
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Driver of the net on an instance's clock pin, and that net's fanout
proc clock_leaf {block pin} {
  if {[get_property $pin is_port]} {
    return "port"
  }
  set inst [find_inst $block [get_full_name [$pin instance]]]
  if {$inst eq "NULL"} {
    return "none"
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return "none"
  }
  set net [$iterm getNet]
  set driver "port"
  foreach other [$net getITerms] {
    if {[$other getIoType] eq "OUTPUT"} {
      set driver [[$other getInst] getName]
    }
  }
  return "$driver/[expr {[llength [$net getITerms]] - 1}]"
}

# Latency of the reference pin that the func SDC chose for a clock's port delays
proc reference_latency {clock} {
  foreach key [array names ::clock_arrival::chosen $clock,*] {
    set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path ne "NULL"} {
      return [sta::time_sta_ui [$path arrival]]
    }
  }
  return 0.0
}

# FIGURES OF ONE PATH
# The report of the same path gives the clock lines; the path's points give the data path's split.
proc report_lines {from to} {
  set text ""
  set command [expr {[info commands ::sta::with_output_to_variable] ne "" ? "::sta::with_output_to_variable" : "with_output_to_variable"}]
  $command text [list report_checks -path_delay max -from $from -to $to -format full \
    -fields {fanout cap} -digits 2]
  return $text
}

proc path_figures {block dbu from cell} {
  set figures [dict create]
  set paths [find_timing_paths -from $from -to $cell -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no path"
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property [lindex $points end] pin]
  set from_port [get_property $start_pin is_port]
  dict set figures slack [get_property $path slack]
  dict set figures start [get_full_name $start_pin]
  dict set figures start_pin $start_pin
  dict set figures end_pin $end_pin
  dict set figures end [get_full_name $end_pin]
  dict set figures arrival [get_property [lindex $points end] arrival]

  # Data path: a step into an input pin is wire, into an output pin a cell
  set cells 0.0
  set wires 0.0
  set first_cell 0.0
  set stages 0
  set length 0.0
  set arrival0 [get_property [lindex $points 0] arrival]
  set previous $arrival0
  set previous_place [place_of $block $dbu $start_pin]
  set start_place $previous_place
  set previous_owner [get_full_name $start_pin]
  for {set i 1} {$i < [llength $points]} {incr i} {
    set pin [get_property [lindex $points $i] pin]
    set arrival [get_property [lindex $points $i] arrival]
    set delta [expr {$arrival - $previous}]
    set previous $arrival
    set is_port [get_property $pin is_port]
    set direction [get_property $pin direction]
    if {$is_port && $direction eq "input"} {
      # The input port's driving cell
      set cells [expr {$cells + $delta}]
      set first_cell [expr {$first_cell + $delta}]
    } elseif {!$is_port && $direction eq "output"} {
      set cells [expr {$cells + $delta}]
      if {$i == 1 && !$from_port} {
        set first_cell $delta
      } else {
        incr stages
      }
    } else {
      set wires [expr {$wires + $delta}]
      set owner [get_full_name [$pin instance]]
      if {$owner ne $previous_owner} {
        set place [place_of $block $dbu $pin]
        set length [expr {$length + [manhattan $previous_place $place]}]
        set previous_place $place
        set previous_owner $owner
      }
    }
  }
  dict set figures cells $cells
  dict set figures wires $wires
  dict set figures first_cell $first_cell
  dict set figures stages $stages
  dict set figures length $length
  dict set figures distance [manhattan $start_place [place_of $block $dbu $end_pin]]
  if {[catch {clock_leaf $block $start_pin} leaf]} {
    set leaf "error"
  }
  dict set figures launch_leaf $leaf
  if {[catch {clock_leaf $block $end_pin} leaf]} {
    set leaf "error"
  }
  dict set figures capture_leaf $leaf

  # Clock lines of the report: launch latency (the reference's for a port), capture latency
  foreach key {launch capture input_delay setup crpr report_slack start_fanout start_cap max_cap max_cap_net} {
    dict set figures $key ""
  }
  set latencies {}
  set nets {}
  if {[catch {report_lines $start_pin $end_pin} text]} {
    puts "path_loss: no report for [dict get $figures end]: $text"
    set text ""
  }
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> value]} {
      lappend latencies $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]?\s*input external delay} $line -> value]} {
      dict set figures input_delay $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time} $line -> value]} {
      dict set figures setup $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
      dict set figures crpr $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
      dict set figures report_slack $value
    } elseif {[regexp {^\s*([0-9]+)\s+([0-9.]+)(?:\s+-?[0-9.]+){2,3}\s+[\^v]\s+(\S+)\s+\(} $line -> fanout cap driver]} {
      # Driver lines carry the fanout and load of their net.
      lappend nets [list $fanout $cap $driver]
    }
  }
  if {[llength $latencies] >= 2} {
    dict set figures launch [lindex $latencies 0]
    dict set figures capture [lindex $latencies 1]
  } elseif {[llength $latencies] == 1} {
    # A port's launch side has no latency line when the report leaves it out.
    dict set figures launch [expr {$from_port ? [reference_latency core_clk] : 0.0}]
    dict set figures capture [lindex $latencies 0]
  }
  # A path that starts at the flop's output holds the clock-to-Q in its first arrival.
  if {!$from_port && [get_property $start_pin direction] eq "output" && [dict get $figures launch] ne ""} {
    dict set figures first_cell [expr {$arrival0 - [dict get $figures launch]}]
    dict set figures cells [expr {$cells + [dict get $figures first_cell]}]
  }
  if {[dict get $figures input_delay] eq ""} {
    dict set figures input_delay 0.0
  }
  if {[llength $nets]} {
    lassign [lindex $nets 0] fanout cap
    dict set figures start_fanout $fanout
    dict set figures start_cap $cap
    set largest [lindex [lsort -real -decreasing -index 1 $nets] 0]
    dict set figures max_cap [lindex $largest 1]
    dict set figures max_cap_net [lindex $largest 2]
  }
  return $figures
}

# TABLE
set columns {slack arrival launch capture skew skew_nominal input_delay cells wires first_cell stages setup crpr
  start_fanout start_cap max_cap distance length}
set sums [dict create]
set endpoint_lines {}
set counts [dict create]
set worst [dict create]
foreach {group name} $selected {
  set cell [lookup_cell $name]
  if {$cell eq ""} {
    puts "path_loss: endpoint $name is not in this database"
    continue
  }
  if {[catch {path_figures $block $dbu [dict get $group_from $group] $cell} figures]} {
    puts "path_loss: no figures for $group $name: $figures"
    continue
  }
  set launch [dict get $figures launch]
  set capture [dict get $figures capture]
  if {$launch ne "" && $capture ne ""} {
    dict set figures skew [expr {$capture - $launch}]
    # The derates are 0.95 early (capture) and 1.05 late (launch) on every delay.
    dict set figures skew_nominal [expr {$capture / 0.95 - $launch / 1.05}]
  } else {
    dict set figures skew ""
    dict set figures skew_nominal ""
  }
  set line "PATH group $group end [dict get $figures end] start [dict get $figures start]"
  foreach column $columns {
    set value [dict get $figures $column]
    if {$value eq ""} {
      append line " $column n/a"
      continue
    }
    append line [format " %s %.1f" $column $value]
    dict incr counts $group,$column
    dict set sums $group,$column [expr {([dict exists $sums $group,$column] ? [dict get $sums $group,$column] : 0.0) + $value}]
  }
  append line " max_cap_net [dict get $figures max_cap_net] launch_leaf [dict get $figures launch_leaf] capture_leaf [dict get $figures capture_leaf]"
  puts $line
  if {[dict get $figures report_slack] ne "" && abs([dict get $figures report_slack] - [dict get $figures slack]) > 0.1} {
    puts "path_loss: the report's slack [dict get $figures report_slack] differs from the path's [dict get $figures slack]"
  }
  if {![dict exists $worst $group]} {
    dict set worst $group [list [dict get $figures start_pin] [dict get $figures end_pin]]
  }
  lappend endpoint_lines "ENDPOINT $group $name"
}
foreach group {walker awready} {
  set line "MEAN group $group"
  foreach column $columns {
    if {[dict exists $counts $group,$column]} {
      append line [format " %s %.1f" $column [expr {[dict get $sums $group,$column] / [dict get $counts $group,$column]}]]
    } else {
      append line " $column n/a"
    }
  }
  puts $line
}

# WORST PATH OF EACH GROUP
dict for {group ends} $worst {
  puts "WORST group $group"
  report_checks -path_delay max -from [lindex $ends 0] -to [lindex $ends 1] -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1
}
foreach line $endpoint_lines {
  puts $line
}

# PORT DELAY REFERENCE
foreach key [array names ::clock_arrival::chosen] {
  puts [format "REFERENCE %s pin %s latency_ps %.1f" $key [get_full_name $::clock_arrival::chosen($key)] [reference_latency [lindex [split $key ,] 0]]]
}

# SCAN ENABLE FREE
# The flow's ECO reads its starting slack with scan enable free (it repairs hold of both modes).
if {[llength [get_ports -quiet scan_en]]} {
  unset_case_analysis [get_ports scan_en]
  puts [format "STAGE scan_en free worst_setup_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  foreach path [find_timing_paths -path_delay max -group_path_count 1] {
    puts [format "STAGE worst %s to %s slack_ps %.1f" [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
