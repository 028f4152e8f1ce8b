# Usage: scripts/openroad_script.sh scripts/b0_move_clock_buffer.tcl IN.odb OUT.odb
# Deliberate fault for the disturbance report: moves the first clock buffer of the core_clk tree by
# ten sites along its row.
lassign $::env(SCRIPT_ARGS) source target
read_db $source
set block [ord::get_db_block]
set buffer NULL
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    set buffer [$iterm getInst]
    break
  }
}
if {$buffer eq "NULL"} {
  error "b0_move_clock_buffer: no clock buffer on core_clk"
}
lassign [$buffer getLocation] x y
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
$buffer setLocation [expr {$x + 10 * $site_width}] $y
puts "b0_move_clock_buffer: [$buffer getName] moved from $x $y to [expr {$x + 10 * $site_width}] $y"
write_db $target
