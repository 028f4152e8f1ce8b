# CLOCKS
# The tester drives both clock ports at 100 MHz while chains shift.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name rx_clk -period 10000 [get_ports rx_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk rx_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk rx_clk}]

# MODE
# Shift mode: scan enable is held high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset pins bypass the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: the tester holds both resets released while chains shift.
set_case_analysis 1 [get_ports {rx_rst_n core_rst_n}]

# Read from the project's root, as the flow and sign-off both run there.
source constraints/pearlite_dtu_common.sdc

# PORTS, 40% OF THE SHIFT PERIOD
# Chains 0 to 3 hold rx flops and the rest core flops.
set rx_scan_in_names {}
set rx_scan_out_names {}
set core_scan_in_names {}
set core_scan_out_names {}
for {set chain 0} {$chain < 32} {incr chain} {
  set domain [expr {$chain < 4 ? "rx" : "core"}]
  lappend ${domain}_scan_in_names "scan_in\[$chain\]"
  lappend ${domain}_scan_out_names "scan_out\[$chain\]"
}
set rx_outside [at_mean_arrival rx_clk]
set core_outside [at_mean_arrival core_clk]

set rx_inputs [get_ports [concat {rx_tdata[*] rx_tkeep[*] rx_tuser[*] rx_tlast rx_tvalid} $rx_scan_in_names]]
set rx_outputs [get_ports [concat rx_tready $rx_scan_out_names]]
set core_inputs [get_ports [concat {host_awready host_wready host_bid[*] host_bresp[*] host_bvalid cpl_ready} $core_scan_in_names]]
set core_outputs [get_ports [concat {host_awid[*] host_awaddr[*] host_awlen[*] host_awsize[*] host_awburst[*] host_awvalid host_wdata[*] host_wstrb[*] host_wlast host_wvalid host_bready cpl_data[*] cpl_valid} $core_scan_out_names]]

set_input_delay {*}$rx_outside -max 4000 $rx_inputs
set_input_delay {*}$rx_outside -min 0 $rx_inputs
set_output_delay {*}$rx_outside -max 4000 $rx_outputs
set_output_delay {*}$rx_outside -min 0 $rx_outputs

set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
