# Usage: scripts/openroad_script.sh scripts/report_placed_timing.tcl DATABASE.odb MODE
# Setup and hold at the slow corner (SS, 0.63 V, 100 C) with placement parasitics, per clock.
lassign $::env(SCRIPT_ARGS) database mode
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [concat [glob $lib_dir/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_*.lib*] [glob $lib_dir/fake*.lib]] {
  read_liberty $lib
}
read_db $database
read_sdc constraints/pearlite_dtu_$mode.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

foreach clock {core_clk rx_clk} {
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
  set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  puts "RESULT mode $mode clock $clock setup_wns_ps $slack"
}
puts "RESULT mode $mode setup_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]] setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]"
puts "RESULT mode $mode hold_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {input fanout} -digits 1
