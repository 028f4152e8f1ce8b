# Drivers, loads, derates and clock-domain crossings shared by every mode.

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have only a typical view, so their own delays carry 10% each way.
foreach macro {fakeregfile_128x64 fakeregfile_32x46 fakeram_256x128 fakeram7_64x256} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl

# RESETS
# The reset pins are asynchronous; each meets only its synchronizers' clear pins.
set_max_delay 900 -ignore_clock_latency -from [get_ports {rx_rst_n core_rst_n}]
set_false_path -hold -from [get_ports {rx_rst_n core_rst_n}]

# CLOCK-DOMAIN CROSSINGS
# Every single-bit and Gray-coded signal between the clocks enters the first flop of a two-flop
# synchronizer. The bound keeps the bits of a Gray pointer within one period of each other.
set synchronizers [get_cells {u_flush.u_*_sync.stage1* u_headers.u_*_sync.stage1* u_payload.u_*_sync.stage1*}]
set_max_delay 900 -ignore_clock_latency -to $synchronizers
set_false_path -hold -to $synchronizers

# The core loads a header word only after its write pointer has crossed, two or more rx cycles
# after the word was written, so the word is stable while it is read.
set header_words [get_cells {u_headers.head[*]*}]
set_max_delay 900 -ignore_clock_latency -from [get_clocks rx_clk] -to $header_words
set_false_path -hold -from [get_clocks rx_clk] -to $header_words
