# PIN SIDES
# Ingress on the west edge, host write on the lower three quarters of the east edge, completions on the
# east half of the south edge, test on the north edge. The upper quarter of the east edge stays free for
# the completion pins of the B0 revision.
set die [ord::get_die_area]
set die_width [expr {[lindex $die 2] - [lindex $die 0]}]
set die_height [expr {[lindex $die 3] - [lindex $die 1]}]
set host_top [expr {0.75 * $die_height}]
set south_middle [expr {0.5 * $die_width}]

set_io_pin_constraint -region left:* -pin_names [get_ports {rx_tdata[*] rx_tkeep[*] rx_tuser[*] rx_tlast rx_tvalid rx_tready rx_rst_n}]
set_io_pin_constraint -region right:0-$host_top -pin_names [get_ports {host_* core_rst_n}]
set_io_pin_constraint -region bottom:$south_middle-* -pin_names [get_ports {cpl_*}]
set_io_pin_constraint -region top:* -pin_names [get_ports {scan_en test_mode scan_in[*] scan_out[*]}]

# CLOCK PORTS
# Each clock enters at the middle of its edge, so both trees start from the centre of their side. The
# pin has the shape of the other M4 pins: along its track, so the router finds an access point.
set pin_size {0.084 0.024}
place_pin -pin_name rx_clk -layer M4 -location [list [lindex $die 0] [expr {[lindex $die 1] + 0.5 * $die_height}]] -pin_size $pin_size -force_to_die_boundary
place_pin -pin_name core_clk -layer M4 -location [list [lindex $die 2] [expr {[lindex $die 1] + 0.5 * $die_height}]] -pin_size $pin_size -force_to_die_boundary
