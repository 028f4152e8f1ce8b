# Usage: scripts/openroad_script.sh scripts/port_budget_timing.tcl DATABASE SPEF SDC CORNER
# Worst setup and hold slack of each port group at one corner (slow or fast), from the database's
# extracted parasitics and a functional-mode SDC, with the clocks propagated. Run it once for each
# SDC and corner, from the project's root. Fails on a missing file and on a group that no timed
# path reaches.
lassign $::env(SCRIPT_ARGS) database spef sdc corner
foreach file [list $database $spef $sdc] {
  if {![file exists $file]} {
    puts "port_budget_timing: $file is missing"
    exit 1
  }
}
if {![dict exists {slow SS fast FF} $corner]} {
  puts "port_budget_timing: the corner is slow or fast, not '$corner'"
  exit 1
}
set corner_tag [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [concat [glob $lib_dir/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner_tag}_*.lib*] [glob $lib_dir/fake*.lib]] {
  read_liberty $lib
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# PORT GROUPS
# Each group is timed from its input ports or to its output ports.
set groups {
  rx_in       from {rx_tdata[*] rx_tkeep[*] rx_tuser[*] rx_tlast rx_tvalid}
  rx_tready   to   {rx_tready}
  host_out    to   {host_awid[*] host_awaddr[*] host_awlen[*] host_awsize[*] host_awburst[*] host_awvalid host_wdata[*] host_wstrb[*] host_wlast host_wvalid host_bready}
  host_in     from {host_awready host_wready host_bid[*] host_bresp[*] host_bvalid}
  cpl_out     to   {cpl_data[*] cpl_valid}
  cpl_ready   from {cpl_ready}
}

# Slack of the worst path in ps, the number of endpoints below zero and the worst path's ends
proc group_slack {direction ports path_delay} {
  set paths [find_timing_paths -$direction [get_ports $ports] -path_delay $path_delay \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    return {}
  }
  set worst ""
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      incr failing
    }
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $path
    }
  }
  set from [get_full_name [get_property $worst startpoint]]
  set to [get_full_name [get_property $worst endpoint]]
  return [list [format %.1f [get_property $worst slack]] $failing [llength $paths] "$from -> $to"]
}

puts "port_budget_timing: [file tail $database], [file tail $sdc], $corner corner"
puts [format "%-10s %-6s %9s %13s %9s %13s  %s" group side setup_ps "failing/all" hold_ps "failing/all" "worst setup path"]
set missing 0
foreach {name direction ports} $groups {
  set setup [group_slack $direction $ports max]
  set hold [group_slack $direction $ports min]
  if {$setup eq {} || $hold eq {}} {
    puts "port_budget_timing: no timed path $direction $name"
    incr missing
    continue
  }
  set side [expr {$direction eq "from" ? "input" : "output"}]
  lassign $setup setup_slack setup_failing setup_count setup_path
  lassign $hold hold_slack hold_failing hold_count
  puts [format "%-10s %-6s %9s %13s %9s %13s  %s" $name $side $setup_slack \
    "$setup_failing/$setup_count" $hold_slack "$hold_failing/$hold_count" $setup_path]
}
if {$missing > 0} {
  exit 1
}
