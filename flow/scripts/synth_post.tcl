# CROSSING BOUND ON THE HEADER WORDS
# The swap below recreates the head register's flops, so the bound read with the SDC would lose its
# endpoints and then apply from rx_clk to everything. It is dropped while its pins still exist (after
# the swap the timer crashed on them) and bound again to the new flops.
unset_path_exceptions -from [get_clocks rx_clk]

# SCAN FLOPS
# The flow's scan_replace does not work on this kit, so the swap is done on the database.
source $::env(PROJECT_ROOT)/flow/scripts/scan_lib.tcl
scan::replace_flops
scan::stitch 0

set header_words [get_cells {u_headers.head[*]*}]
set_max_delay 900 -ignore_clock_latency -from [get_clocks rx_clk] -to $header_words
set_false_path -hold -from [get_clocks rx_clk] -to $header_words
puts "scan: header-word bound set again on [llength $header_words] flops"
