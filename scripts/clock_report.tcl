# Usage: scripts/openroad_script.sh scripts/clock_report.tcl DATABASE SPEF CORNER [LIMIT_PS]
# Insertion delay and skew of each clock, and the port registers' offsets from the mean arrival, at
# one corner (slow or fast) in one session, in func mode with the clocks propagated. SPEF may be
# "none" for placement parasitics. Fails on a clock without a built tree, on a clock that reaches
# no register, and at the slow corner on insertion over LIMIT_PS (350 by default).
lassign $::env(SCRIPT_ARGS) database spef corner limit
if {$limit eq ""} {
  set limit 350
}
set corner_tag [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [concat [glob $lib_dir/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner_tag}_*.lib*] [glob $lib_dir/fake*.lib]] {
  read_liberty $lib
}
read_db $database
if {$spef eq "none"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  # as in the flow: the tree is routed on M5 and above
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc constraints/pearlite_dtu_func.sdc
set_propagated_clock [all_clocks]
# Arrivals exist once the timer has run.
sta::worst_slack_cmd max

proc rise_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Clock pins of the SRAM macros that a clock reaches
proc macro_clock_pins {clock} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name {clk wclk rclk} {
      set pin [get_pins -quiet "[get_full_name [get_cells [$inst getName]]]/$name"]
      if {[llength $pin] && [lsearch -exact [get_full_name [get_property $pin clocks]] $clock] >= 0} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Clock pins of registers and macros whose data pins connect to a port, directly or through logic
proc port_register_pins {} {
  set instances {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port] == 0} {
      dict set instances [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {[get_property $pin is_port] == 0} {
      dict set instances [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set pins {}
  foreach name [dict keys $instances] {
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "is_clock==1"] {
      lappend pins $pin
    }
  }
  return $pins
}

set port_pins [port_register_pins]
set failures 0
foreach clock {core_clk rx_clk} {
  set period [get_property [get_clocks $clock] period]
  set sinks [all_registers -clock $clock -clock_pins]
  set arrivals {}
  foreach pin $sinks {
    set arrival [rise_arrival $pin]
    if {$arrival ne ""} {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  set macro_arrivals {}
  foreach pin [macro_clock_pins $clock] {
    set arrival [rise_arrival $pin]
    if {$arrival ne ""} {
      dict set macro_arrivals [get_full_name $pin] $arrival
    }
  }
  set count [dict size $arrivals]
  if {$count == 0} {
    puts "FAIL $corner $clock: no register clock pin has an arrival"
    incr failures
    continue
  }
  set values [dict values $arrivals]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  puts [format "RESULT corner %s clock %s sinks %d insertion_min_ps %.1f insertion_max_ps %.1f mean_ps %.1f skew_ps %.1f" \
    $corner $clock $count $low $high $mean [expr {$high - $low}]]
  if {$high < 1.0} {
    puts "FAIL $corner $clock: no clock tree (insertion $high ps)"
    incr failures
  }
  if {$corner eq "slow" && $high > $limit} {
    puts "FAIL $corner $clock: insertion $high ps over $limit ps"
    incr failures
  }
  foreach {name arrival} $macro_arrivals {
    puts [format "RESULT corner %s clock %s macro %s arrival_ps %.1f offset_ps %+.1f" $corner $clock $name $arrival [expr {$arrival - $mean}]]
  }
  set register_values {}
  dict for {name arrival} $arrivals {
    if {![dict exists $macro_arrivals $name]} {
      lappend register_values $arrival
    }
  }
  puts [format "RESULT corner %s clock %s registers %d insertion_min_ps %.1f insertion_max_ps %.1f skew_ps %.1f" \
    $corner $clock [llength $register_values] [tcl::mathfunc::min {*}$register_values] \
    [tcl::mathfunc::max {*}$register_values] [expr {[tcl::mathfunc::max {*}$register_values] - [tcl::mathfunc::min {*}$register_values]}]]
  set ranked [lsort -real -stride 2 -index 1 $arrivals]
  puts "earliest registers: [lrange $ranked 0 5]"
  puts "latest registers: [lrange $ranked end-5 end]"
  set worst 0.0
  set worst_pin none
  foreach pin $port_pins {
    set name [get_full_name $pin]
    if {![dict exists $arrivals $name]} {
      continue
    }
    set offset [expr {[dict get $arrivals $name] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin $name
    }
  }
  puts [format "RESULT corner %s clock %s port_register_offset_ps %.1f at %s (5%% of the period: %.1f ps)" \
    $corner $clock $worst $worst_pin [expr {0.05 * $period}]]
}
if {$failures} {
  puts "CLOCK REPORT FAIL $failures"
  exit 1
}
puts "CLOCK REPORT PASS $corner"
