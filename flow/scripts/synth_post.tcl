# SCAN FLOPS
# The flow's scan_replace does not work on this kit, so the swap is done on the database.
source $::env(PROJECT_ROOT)/flow/scripts/scan_lib.tcl
scan::replace_flops
scan::stitch 0

# CROSSING BOUND ON THE HEADER WORDS
# The swap recreated the head register's flops, so the bound read with the SDC lost its endpoints and
# would now apply from rx_clk to everything. Drop it and bind it again to the new flops.
unset_path_exceptions -from [get_clocks rx_clk]
set header_words [get_cells {u_headers.head[*]*}]
set_max_delay 900 -ignore_clock_latency -from [get_clocks rx_clk] -to $header_words
set_false_path -hold -from [get_clocks rx_clk] -to $header_words
puts "scan: header-word bound set again on [llength $header_words] flops"
