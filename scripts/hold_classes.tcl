# Usage: scripts/openroad_script.sh scripts/hold_classes.tcl TREE_DATABASE PLACED_DATABASE OUT_DIR
# Sorts the hold buffers that the repair after the clock tree added (those in TREE_DATABASE and not in
# PLACED_DATABASE) by the endpoint that each one serves, then removes every hold buffer and times hold
# again at the slow and fast corners with placement parasitics, the func constraints and scan enable
# free, as the flow repairs. Writes OUT_DIR/buffers.csv, OUT_DIR/endpoints.csv and OUT_DIR/summary.txt.
lassign $::env(SCRIPT_ARGS) tree_database placed_database out_dir
if {$out_dir eq ""} {
  error "usage: hold_classes.tcl TREE_DATABASE PLACED_DATABASE OUT_DIR"
}
file mkdir $out_dir

# LIBRARIES AND DATABASE
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach lib [glob $lib_dir/asap7sc7p5t_{AO,OA,SIMPLE}_{LVT,RVT}_${tag}_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_INVBUF_{LVT,RVT}_${tag}_nldm_220122.lib.gz $lib_dir/asap7sc7p5t_SEQ_{LVT,RVT}_${tag}_nldm_220123.lib] {
    read_liberty -corner $corner $lib
  }
  foreach lib [glob $lib_dir/{fakeregfile_128x64,fakeregfile_32x46,fakeram_256x128,fakeram7_64x256}.lib] {
    read_liberty -corner $corner $lib
  }
}
read_db $tree_database
set block [ord::get_db_block]

# Hold buffers of the placed database, by name
set placed [odb::dbDatabase_create]
odb::read_db $placed $placed_database
set before [dict create]
foreach inst [[[$placed getChip] getBlock] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set before [$inst getName] 1
  }
}
odb::dbDatabase_destroy $placed

set all_hold {}
set tree_hold {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name]} {
    continue
  }
  lappend all_hold $name
  if {![dict exists $before $name]} {
    lappend tree_hold $name
  }
}
puts "hold_classes: [llength $all_hold] hold buffers, [dict size $before] from placement, [llength $tree_hold] from the tree stage"
if {![llength $tree_hold]} {
  error "hold_classes: no hold buffer of the tree stage in $tree_database"
}

# PARASITICS AND CONSTRAINTS, AS IN THE REPAIR AFTER THE TREE
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/pearlite_dtu_func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# ENDPOINTS OF EACH HOLD BUFFER
# Forward through hold buffers, inverters and buffers (the scan flops have only QN) to the first
# other pins.
proc is_hold_inst {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc terminal_pins {inst} {
  set found {}
  set queue [list $inst]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [[$current findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $current || [$iterm isOutputSignal]} {
        continue
      }
      if {[is_hold_inst $load] || [regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
        lappend queue $load
      } else {
        lappend found [list pin "[$load getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $found
}

# Kind of a load pin: scan input, register data, macro pin, clock gate enable or logic
proc pin_kind {kind name} {
  if {$kind eq "port"} {
    return output_port
  }
  set block [ord::get_db_block]
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  set pin [string range $name [expr {$slash + 1}] end]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {[string match SDF* $master]} {
    return [expr {$pin eq "SI" ? "scan_in_pin" : ($pin eq "D" ? "register" : "register_other")}]
  }
  if {[string match DFF* $master]} {
    return [expr {$pin eq "D" ? "register" : "register_other"}]
  }
  if {[string match ICG* $master]} {
    return clock_gate
  }
  return logic
}

set buffer_loads [dict create]
foreach name $tree_hold {
  set loads [terminal_pins [$block findInst $name]]
  dict set buffer_loads $name $loads
}

# TIMING WITHOUT HOLD BUFFERS
# remove_buffers with an empty or unmatched list strips every buffer, the clock tree too.
set before_count [llength [$block getInsts]]
remove_buffers {*}$all_hold
set removed [expr {$before_count - [llength [$block getInsts]]}]
puts "hold_classes: removed $removed of [llength $all_hold] hold buffers"
if {$removed != [llength $all_hold]} {
  error "hold_classes: remove_buffers took $removed instances, not [llength $all_hold]"
}
estimate_parasitics -placement

set margin 15.0
proc ui {value} {
  return [sta::time_sta_ui $value]
}

# Database name of a timing pin: INSTANCE/PIN, or the port's name
proc db_name {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  set iterm [sta::sta_to_db_pin $pin]
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Earliest arrival of a clock edge at a clock pin, at one corner
proc clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ \S+ [v^] \(clock prop\)} [$path tag] -> path_corner]} {
      continue
    }
    if {$path_corner ne $corner} {
      continue
    }
    set time [ui [$path arrival]]
    if {$found eq "" || $time < $found} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# Worst hold path of every endpoint under LIMIT ps of slack, at one corner
proc hold_ends {corner limit} {
  set result [dict create]
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $limit] {
    set end [db_name [get_property $path_end endpoint]]
    set start [get_property $path_end startpoint]
    set start_name [db_name $start]
    set start_is_port [expr {[get_property $start is_port] ? 1 : 0}]
    # The launch clock at a register's clock pin, or the input's arrival at a port
    set launch [ui [[[$path_end path] start_path] arrival]]
    if {!$start_is_port} {
      set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_clock==1"]
      if {[llength $clock_pin]} {
        set time [clock_arrival [lindex $clock_pin 0] $corner]
        if {$time ne ""} {
          set launch $time
        }
      }
    }
    set capture [ui [$path_end target_clk_delay]]
    set hold_time [ui [$path_end margin]]
    set arrival [ui [$path_end data_arrival_time]]
    set required [ui [$path_end data_required_time]]
    # Capture clock less the pessimism removed, less the launch clock, from the required time
    set uncertainty $::hold_uncertainty
    set crpr [expr {$capture + $hold_time + $::hold_uncertainty - $required}]
    set slack [get_property $path_end slack]
    dict set result $end [list $slack $start_name $start_is_port $launch $capture $crpr $hold_time $uncertainty $arrival]
  }
  return $result
}

set limit 60.0
# Both clocks carry 8 ps of hold uncertainty in the func constraints.
set hold_uncertainty 8.0
set timed [dict create]
foreach corner {slow fast} {
  dict set timed $corner [hold_ends $corner $limit]
  puts "hold_classes: $corner corner, [dict size [dict get $timed $corner]] endpoints under $limit ps of hold slack"
}

# The same endpoints without the derates, for the derates' share
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach macro {fakeregfile_128x64 fakeregfile_32x46 fakeram_256x128 fakeram7_64x256} {
  set_timing_derate -cell_delay -early 1.0 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.0 [get_lib_cells */$macro]
}
set underated [dict create]
foreach corner {slow fast} {
  dict set underated $corner [hold_ends $corner [expr {$limit + 40.0}]]
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach macro {fakeregfile_128x64 fakeregfile_32x46 fakeram_256x128 fakeram7_64x256} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# The scan inputs with the scan flops' own SE pins held at 1, as in shift mode. The clock gates'
# test enables stay free, because a gate held open by case analysis passes no edge in OpenSTA.
set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*" *] -filter "name == SE"]
set_case_analysis 1 $scan_enables
set shifting [dict create]
foreach corner {slow fast} {
  dict set shifting $corner [hold_ends $corner [expr {$limit + 40.0}]]
}
unset_case_analysis $scan_enables

# CLASSES
# scan: the endpoint is a scan flop's SI. macro: an SRAM macro pin. input: a register or gate whose
# worst hold path starts at an input port. register: register to register. other: the rest
# (output ports, clock gate enables, reset and enable pins).
proc endpoint_class {end start_is_port} {
  set block [ord::get_db_block]
  set slash [string last / $end]
  if {$slash < 0} {
    return other
  }
  set inst [$block findInst [string range $end 0 [expr {$slash - 1}]]]
  set pin [string range $end [expr {$slash + 1}] end]
  if {$inst eq "NULL"} {
    return other
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match SDF* [$master getName]] && $pin eq "SI"} {
    return scan
  }
  if {$start_is_port} {
    return input
  }
  if {([string match SDF* [$master getName]] || [string match DFF* [$master getName]]) && $pin eq "D"} {
    return register
  }
  return other
}

# Endpoint rows: worst corner, slack, and its parts at that corner
set classes {scan register input macro other}
set rows [dict create]
set endpoints [lsort -unique [concat [dict keys [dict get $timed slow]] [dict keys [dict get $timed fast]]]]
foreach end $endpoints {
  set worst_corner ""
  set worst ""
  foreach corner {slow fast} {
    if {[dict exists $timed $corner $end]} {
      set slack [lindex [dict get $timed $corner $end] 0]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_corner $corner
      }
    }
  }
  lassign [dict get $timed $worst_corner $end] slack start start_is_port launch capture crpr hold_time uncertainty arrival
  set class [endpoint_class $end $start_is_port]
  set skew [expr {$capture - $launch - $crpr}]
  set no_derate 1e9
  foreach corner {slow fast} {
    if {[dict exists $underated $corner $end]} {
      set no_derate [expr {min($no_derate, [lindex [dict get $underated $corner $end] 0])}]
    }
  }
  set shift_slack ""
  foreach corner {slow fast} {
    if {[dict exists $shifting $corner $end]} {
      set value [lindex [dict get $shifting $corner $end] 0]
      if {$shift_slack eq "" || $value < $shift_slack} {
        set shift_slack $value
      }
    }
  }
  if {$shift_slack eq ""} {
    set shift_slack 1e9
  }
  # Launch and capture flops on one clock net
  set same_leaf ""
  if {$class eq "scan" && !$start_is_port} {
    set start_inst [$block findInst [string range $start 0 [expr {[string last / $start] - 1}]]]
    set end_inst [$block findInst [string range $end 0 [expr {[string last / $end] - 1}]]]
    if {$start_inst ne "NULL" && $end_inst ne "NULL"} {
      set same_leaf [expr {[[$start_inst findITerm CLK] getNet] eq [[$end_inst findITerm CLK] getNet]}]
    }
  }
  dict set rows $end [list $class $worst_corner $slack $start $launch $capture $crpr $skew $hold_time $uncertainty \
    $arrival $no_derate $shift_slack $same_leaf]
}

# Logic loads: the worst hold path through the pin names its endpoint.
proc timing_pin {name} {
  set slash [string last / $name]
  set cell [get_cells -quiet [string range $name 0 [expr {$slash - 1}]]]
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq [string range $name [expr {$slash + 1}] end]} {
      return $pin
    }
  }
  return ""
}

set through [dict create]
dict for {name loads} $buffer_loads {
  foreach load $loads {
    lassign $load kind pin
    if {$kind ne "pin" || [dict exists $rows $pin] || [dict exists $through $pin]} {
      continue
    }
    set sta_pin [timing_pin $pin]
    if {$sta_pin eq ""} {
      continue
    }
    set paths [find_timing_paths -path_delay min -through $sta_pin -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths]} {
      dict set through $pin [db_name [get_property [lindex $paths 0] endpoint]]
    }
  }
}
puts "hold_classes: [dict size $through] logic loads traced to their worst hold endpoint"

# Buffers by the class of the endpoints they serve. A buffer whose loads are logic, or several
# endpoints, takes the class of its worst timed endpoint; one that reaches none is "untraced".
set buffer_class [dict create]
set out [open $out_dir/buffers.csv w]
puts $out "buffer,class,loads"
foreach name $tree_hold {
  set best ""
  set best_slack ""
  set load_names {}
  foreach load [dict get $buffer_loads $name] {
    lassign $load kind pin
    lappend load_names $pin
    if {[dict exists $through $pin]} {
      set pin [dict get $through $pin]
    }
    if {[dict exists $rows $pin]} {
      set slack [lindex [dict get $rows $pin] 2]
      if {$best_slack eq "" || $slack < $best_slack} {
        set best_slack $slack
        set best [lindex [dict get $rows $pin] 0]
      }
    }
  }
  if {$best eq ""} {
    # Loads are logic or endpoints with slack to spare: named by the first load's kind
    lassign [lindex [dict get $buffer_loads $name] 0] kind pin
    set best "untraced_[pin_kind $kind $pin]"
  }
  dict set buffer_class $name $best
  puts $out "$name,$best,[join $load_names { }]"
}
close $out

set out [open $out_dir/endpoints.csv w]
puts $out "endpoint,class,corner,slack_ps,startpoint,launch_ps,capture_ps,crpr_ps,skew_ps,hold_time_ps,uncertainty_ps,arrival_ps,slack_no_derate_ps,slack_scan_enable_ps,same_leaf"
dict for {end row} $rows {
  puts $out "$end,[join [lmap value $row {expr {[string is double -strict $value] ? [format %.2f $value] : $value}}] ,]"
}
close $out

# SUMMARY
# Needed delay at an endpoint is the margin less its slack. Buffers for a scenario are the class's
# buffers scaled by its needed delay against that of the repair as run (15 ps margin).
proc need {slack margin} {
  return [expr {max(0.0, $margin - $slack)}]
}
foreach class [concat $classes untraced] {
  set buffers($class) 0
  foreach key {ends base margin5 no_derate shift zero_skew ends5 ends_no_derate ends_shift ends_zero_skew same_leaf} {
    set sum($class,$key) 0.0
  }
}
dict for {name class} $buffer_class {
  if {[string match untraced* $class]} {
    incr buffers(untraced)
  } else {
    incr buffers($class)
  }
}
dict for {end row} $rows {
  lassign $row class corner slack start launch capture crpr skew hold_time uncertainty arrival no_derate shift_slack same_leaf
  if {$slack >= $margin} {
    continue
  }
  set zero_skew [expr {$skew > 0 ? $slack + $skew : $slack}]
  set sum($class,ends) [expr {$sum($class,ends) + 1}]
  set sum($class,base) [expr {$sum($class,base) + [need $slack $margin]}]
  set sum($class,margin5) [expr {$sum($class,margin5) + [need $slack 5.0]}]
  set sum($class,no_derate) [expr {$sum($class,no_derate) + [need $no_derate $margin]}]
  set sum($class,shift) [expr {$sum($class,shift) + [need [expr {$class eq "scan" ? $shift_slack : $slack}] $margin]}]
  set sum($class,zero_skew) [expr {$sum($class,zero_skew) + [need $zero_skew $margin]}]
  set sum($class,ends5) [expr {$sum($class,ends5) + ($slack < 5.0)}]
  set sum($class,ends_no_derate) [expr {$sum($class,ends_no_derate) + ($no_derate < $margin)}]
  set sum($class,ends_shift) [expr {$sum($class,ends_shift) + (($class eq "scan" ? $shift_slack : $slack) < $margin)}]
  set sum($class,ends_zero_skew) [expr {$sum($class,ends_zero_skew) + ($zero_skew < $margin)}]
  if {$same_leaf eq "1"} {
    set sum($class,same_leaf) [expr {$sum($class,same_leaf) + 1}]
  }
  lappend skews($class) $skew
  lappend derate_share($class) [expr {$no_derate - $slack}]
}

proc scaled {buffers base value} {
  if {$base <= 0.0} {
    return 0
  }
  return [expr {round($buffers * $value / $base)}]
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set out [open $out_dir/summary.txt w]
set header [format "%-9s %7s %9s %9s | %7s %7s | %7s %7s | %7s %7s | %7s %7s | %8s %8s %6s" class buffers endpoints need_ns \
  margin5 ends nodrt ends shift ends skew0 ends mean_skw mean_drt leaf]
foreach channel [list stdout $out] {
  puts $channel "Hold buffers of the tree stage by class, and the estimate for each change (buffers scaled by needed delay)"
  puts $channel $header
}
set total_buffers 0
foreach class [concat $classes untraced] {
  set base $sum($class,base)
  set line [format "%-9s %7d %9d %9.2f | %7d %7d | %7d %7d | %7d %7d | %7d %7d | %8.1f %8.1f %6d" $class $buffers($class) \
    [expr {int($sum($class,ends))}] [expr {$base / 1000.0}] \
    [scaled $buffers($class) $base $sum($class,margin5)] [expr {int($sum($class,ends5))}] \
    [scaled $buffers($class) $base $sum($class,no_derate)] [expr {int($sum($class,ends_no_derate))}] \
    [scaled $buffers($class) $base $sum($class,shift)] [expr {int($sum($class,ends_shift))}] \
    [scaled $buffers($class) $base $sum($class,zero_skew)] [expr {int($sum($class,ends_zero_skew))}] \
    [mean [expr {[info exists skews($class)] ? $skews($class) : {}}]] \
    [mean [expr {[info exists derate_share($class)] ? $derate_share($class) : {}}]] [expr {int($sum($class,same_leaf))}]]
  incr total_buffers $buffers($class)
  foreach channel [list stdout $out] {
    puts $channel $line
  }
}
foreach channel [list stdout $out] {
  puts $channel "total buffers $total_buffers"
}
close $out
