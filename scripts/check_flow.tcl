# Usage: scripts/openroad_script.sh scripts/check_flow.tcl DATABASE.odb SDC FLOW_LOG...
# Fails on an unconstrained endpoint, an SDC name that matches nothing, a macro off the grid or
# outside the core, or a supply pin that is not on its net. Ends with CHECK PASS or CHECK FAIL.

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
set database [lindex $argv 0]
set sdc [lindex $argv 1]
set logs [lrange $argv 2 end]
if {![file exists $database] || ![file exists $sdc] || [llength $logs] == 0} {
  puts "usage: check_flow.tcl DATABASE.odb SDC FLOW_LOG..."
  puts "CHECK FAIL"
  exit 1
}

# LIBRARIES AND DESIGN
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [concat [glob $lib_dir/asap7sc7p5t_*_SS_*.lib*] [glob $lib_dir/fake*.lib]] {
  if {[string match *SRAM* $lib] || [string match *DFFHQN*V* $lib]} {
    continue
  }
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

# CONSTRAINTS THAT MATCH NOTHING
# The SDC is read here afresh; every flow log is searched for the timer's "not found" warnings too.
set unmatched {}
set sdc_log [file join [file dirname $database] check_flow_sdc.log]
sta::redirect_file_begin $sdc_log
set failed [catch {read_sdc $sdc} message]
sta::redirect_file_end
if {$failed} {
  lappend unmatched "read_sdc: $message"
}
foreach log [concat [list $sdc_log] $logs] {
  if {![file exists $log]} {
    lappend unmatched "missing log $log"
    continue
  }
  if {[file extension $log] eq ".sdc"} {
    continue
  }
  set handle [open $log]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {STA-\d+\] .*'[^']+' not found} $line]} {
      lappend unmatched [string trim $line]
    }
  }
  close $handle
}
# The flow writes its own SDC between stages: an exception there that kept only a clock as its start
# point has lost its endpoints and would cover every path from that clock.
set blankets {}
foreach log $logs {
  if {[file extension $log] ne ".sdc" || ![file exists $log]} {
    continue
  }
  set handle [open $log]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  foreach line [split $text "\n"] {
    if {[regexp {^set_(max_delay|false_path|multicycle_path)} $line] && ![regexp -- {-to|-through} $line] && [regexp -- {-from \[get_clocks} $line]} {
      lappend blankets [string range [string trim $line] 0 80]
    }
  }
}
report_item flow_sdc_exceptions [expr {[llength $blankets] == 0}] "[llength $blankets] exceptions from a clock with no endpoint [lrange $blankets 0 1]"

report_item sdc_matches [expr {[llength $unmatched] == 0}] "[llength $unmatched] unmatched [lrange $unmatched 0 2]"

# UNCONSTRAINED ENDPOINTS
# check_setup lists each kind of issue; only the asynchronous reset pins may lack an input delay.
set setup_report [file join [file dirname $database] check_flow_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -generated_clocks -loops > $setup_report
set handle [open $setup_report]
set kind ""
set issues {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> kind]} {
    continue
  }
  set item [string trim $line]
  if {$item eq "" || $kind eq ""} {
    continue
  }
  if {[string match "input ports missing set_input_delay" $kind] && $item in {rx_rst_n core_rst_n}} {
    continue
  }
  lappend issues "$kind: $item"
}
close $handle
report_item constrained [expr {[llength $issues] == 0}] "[llength $issues] issues [lrange $issues 0 3]"

# MACROS
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set bad {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  if {$x % $grid || $y % $grid} {
    lappend bad "[$inst getName] off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] outside the core"
  }
  if {![$inst isPlaced]} {
    lappend bad "[$inst getName] unplaced"
  }
}
report_item macros_legal [expr {[llength $bad] == 0}] "[llength $bad] illegal [lrange $bad 0 3]"

# SUPPLIES
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report_item supplies_connected [expr {[llength $floating] == 0}] "[llength $floating] supply pins off their net [lrange $floating 0 3]"
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} result] && $result != 0}]
  report_item grid_$net $ok "check_power_grid $result"
}

puts "$items checks, $failures failed"
if {$failures} {
  puts "CHECK FAIL"
  exit 1
}
puts "CHECK PASS"
