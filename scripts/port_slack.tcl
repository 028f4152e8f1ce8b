# Usage: scripts/openroad_script.sh scripts/port_slack.tcl DATABASE SPEF CORNER SDC
# The worst setup and hold slack of each port group of the func mode at one corner (slow, typ or
# fast) under one SDC, one corner and one SDC a session, with the clocks propagated. It times A0's routed
# database under A0's budgets and under B0's, so that a port path that B0's budgets would break shows
# before B0 is made. SPEF may be "none" for placement parasitics. Prints one line per SDC, group and
# check, and fails on a missing file, a group that matches no port, or a group without a timed path.
lassign $::env(SCRIPT_ARGS) database spef corner sdc
if {$sdc eq ""} {
  error "port_slack: no SDC given"
}
foreach file [list $database $sdc] {
  if {![file exists $file]} {
    error "port_slack: $file is missing"
  }
}
set corner_tag [dict get {slow SS typ TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [concat [glob $lib_dir/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner_tag}_*.lib*] [glob $lib_dir/fake*.lib]] {
  read_liberty $lib
}
read_db $database
if {$spef eq "none"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  if {![file exists $spef]} {
    error "port_slack: $spef is missing"
  }
  read_spef $spef
}

# Port groups: name, direction and the ports' name patterns
set groups {
  rx_in     from {rx_tdata[*] rx_tkeep[*] rx_tuser[*] rx_tlast rx_tvalid}
  rx_out    to   {rx_tready}
  host_in   from {host_awready host_wready host_bid[*] host_bresp[*] host_bvalid}
  host_out  to   {host_aw* host_w* host_bready}
  cpl_in    from {cpl_ready}
  cpl_out   to   {cpl_data[*] cpl_valid}
}

proc worst {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set failed 0
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach {group direction patterns} $groups {
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] == 0} {
    puts "port_slack: group $group matches no port"
    incr failed
    continue
  }
  if {$direction eq "to"} {
    set ports [get_ports -quiet $ports -filter "direction == output"]
  } else {
    set ports [get_ports -quiet $ports -filter "direction == input"]
  }
  foreach check {max min} {
    set paths [find_timing_paths -$direction $ports -path_delay $check -group_path_count 1 -endpoint_path_count 1]
    set slack [worst $paths]
    if {$slack eq ""} {
      puts "port_slack: group $group has no timed $check path under [file tail $sdc]"
      incr failed
      continue
    }
    set name [dict get {max setup min hold} $check]
    puts [format "port_slack %-26s %-3s %-8s %-5s %8.1f ps" [file tail $sdc] $corner_tag $group $name $slack]
  }
}
if {$failed} {
  error "port_slack: $failed groups without a figure"
}
