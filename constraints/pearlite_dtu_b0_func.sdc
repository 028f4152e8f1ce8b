# Read from the project's root, as the flow and sign-off both run there.
source constraints/pearlite_dtu_func.sdc

# B0 PORT BUDGETS
# The neighbours' boundary logic of the B0 stepping takes more of the cycle on the ingress stream, in
# both directions, and on the host write outputs. Each delay below replaces the A0 value for its ports.
# Host write inputs and the completion stream keep their A0 budgets.

# INGRESS STREAM
set rx_outside [at_mean_arrival rx_clk]
set_input_delay {*}$rx_outside -max 500 [get_ports {rx_tdata[*] rx_tkeep[*] rx_tuser[*] rx_tlast rx_tvalid}]
set_output_delay {*}$rx_outside -max 500 [get_ports rx_tready]

# HOST WRITE OUTPUTS
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max 490 [get_ports {host_awid[*] host_awaddr[*] host_awlen[*] host_awsize[*] host_awburst[*] host_awvalid host_wdata[*] host_wstrb[*] host_wlast host_wvalid host_bready}]
