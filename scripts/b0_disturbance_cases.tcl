# Usage: scripts/openroad_script.sh scripts/b0_disturbance_cases.tcl DIRECTORY
# Small databases for the disturbance report's self-test: start.odb has two clock trees (a root buffer,
# two leaf buffers and a clock gate on core_clk, one buffer on rx_clk) and 60 flops behind them.
# good.odb adds one buffer and resizes one flop; share.odb adds three buffers (5% of the start's
# instances); leaf.odb moves one flop to the other leaf of its tree.
set directory [lindex $::env(SCRIPT_ARGS) 0]
file mkdir $directory
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

# NETLIST
set flops 60
set verilog [open $directory/small.v w]
puts $verilog "module small (core_clk, rx_clk, enable, d, q);"
puts $verilog "  input core_clk, rx_clk, enable;"
puts $verilog "  input \[[expr {$flops - 1}]:0\] d;"
puts $verilog "  output \[[expr {$flops - 1}]:0\] q;"
puts $verilog "  wire root, leaf_0, leaf_1, gated, rx_leaf;"
puts $verilog "  BUFx12f_ASAP7_75t_L clkbuf_root (.A(core_clk), .Y(root));"
puts $verilog "  BUFx12f_ASAP7_75t_L clkbuf_leaf_0 (.A(root), .Y(leaf_0));"
puts $verilog "  BUFx12f_ASAP7_75t_L clkbuf_leaf_1 (.A(root), .Y(leaf_1));"
puts $verilog "  ICGx1_ASAP7_75t_L clock_gate (.CLK(leaf_1), .ENA(enable), .SE(1'b0), .GCLK(gated));"
puts $verilog "  BUFx12f_ASAP7_75t_L clkbuf_rx (.A(rx_clk), .Y(rx_leaf));"
for {set i 0} {$i < $flops} {incr i} {
  set clock [lindex {leaf_0 gated rx_leaf} [expr {$i % 3}]]
  puts $verilog "  DFFHQNx1_ASAP7_75t_L flop_$i (.CLK($clock), .D(d\[$i\]), .QN(q\[$i\]));"
}
puts $verilog "endmodule"
close $verilog
read_verilog $directory/small.v
link_design small

# PLACEMENT
# Cells stand on the rows at fixed spacing; legality does not matter to the report.
initialize_floorplan -die_area {0 0 40 40} -core_area {2 2 38 38} -site asap7sc7p5t
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set x 2000
set y 2160
foreach inst [$block getInsts] {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr x 1500
  if {$x > 36000} {
    set x 2000
    incr y $row_height
  }
}
write_db $directory/start.odb

proc add_buffer {block name flop} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  set pin [$flop findITerm D]
  set net [$pin getNet]
  set inner [odb::dbNet_create $block ${name}_net]
  $pin disconnect
  $pin connect $inner
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  $buffer setLocation 20000 30000
  $buffer setPlacementStatus PLACED
}

# ONE BUFFER AND ONE RESIZED FLOP
add_buffer $block repair_0 [$block findInst flop_1]
[$block findInst flop_2] swapMaster [[ord::get_db] findMaster DFFHQNx2_ASAP7_75t_L]
write_db $directory/good.odb

# THREE BUFFERS
add_buffer $block repair_1 [$block findInst flop_4]
add_buffer $block repair_2 [$block findInst flop_5]
write_db $directory/share.odb

# A FLOP ON THE OTHER LEAF
set leaf_db [odb::dbDatabase_create]
odb::read_db $leaf_db $directory/start.odb
set block [[$leaf_db getChip] getBlock]
set clock_pin [[$block findInst flop_0] findITerm CLK]
$clock_pin disconnect
$clock_pin connect [$block findNet leaf_1]
odb::write_db $leaf_db $directory/leaf.odb
