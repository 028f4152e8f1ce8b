# CLOCKS
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name rx_clk -period 1000 [get_ports rx_clk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]

# MODE
# Functional mode: the tester holds scan enable low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

# Read from the project's root, as the flow and sign-off both run there.
source constraints/pearlite_dtu_common.sdc

# INGRESS STREAM
set rx_outside [at_mean_arrival rx_clk]
set rx_inputs [get_ports {rx_tdata[*] rx_tkeep[*] rx_tuser[*] rx_tlast rx_tvalid}]
set_input_delay {*}$rx_outside -max 400 $rx_inputs
set_input_delay {*}$rx_outside -min 0 $rx_inputs
set_output_delay {*}$rx_outside -max 400 [get_ports rx_tready]
set_output_delay {*}$rx_outside -min 0 [get_ports rx_tready]

# HOST WRITE
set core_outside [at_mean_arrival core_clk]
set host_inputs [get_ports {host_awready host_wready host_bid[*] host_bresp[*] host_bvalid}]
set host_outputs [get_ports {host_awid[*] host_awaddr[*] host_awlen[*] host_awsize[*] host_awburst[*] host_awvalid host_wdata[*] host_wstrb[*] host_wlast host_wvalid host_bready}]
set_input_delay {*}$core_outside -max 424 $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max 377 $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# COMPLETIONS
set_input_delay {*}$core_outside -max 424 [get_ports cpl_ready]
set_input_delay {*}$core_outside -min 0 [get_ports cpl_ready]
set_output_delay {*}$core_outside -max 424 [get_ports {cpl_data[*] cpl_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {cpl_data[*] cpl_valid}]

# SCAN PORTS
# Chains 0 to 3 hold rx flops and the rest core flops. Scan data moves only in shift mode; in
# functional mode the chain ends take the host port's budget.
set rx_scan_in_names {}
set rx_scan_out_names {}
set core_scan_in_names {}
set core_scan_out_names {}
for {set chain 0} {$chain < 32} {incr chain} {
  set domain [expr {$chain < 4 ? "rx" : "core"}]
  lappend ${domain}_scan_in_names "scan_in\[$chain\]"
  lappend ${domain}_scan_out_names "scan_out\[$chain\]"
}
set rx_scan_in [get_ports $rx_scan_in_names]
set rx_scan_out [get_ports $rx_scan_out_names]
set core_scan_in [get_ports $core_scan_in_names]
set core_scan_out [get_ports $core_scan_out_names]
set_input_delay {*}$rx_outside -max 377 $rx_scan_in
set_input_delay {*}$rx_outside -min 0 $rx_scan_in
set_output_delay {*}$rx_outside -max 377 $rx_scan_out
set_output_delay {*}$rx_outside -min 0 $rx_scan_out
set_input_delay {*}$core_outside -max 377 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 377 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
