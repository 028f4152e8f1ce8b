# CLOCK WIRE ESTIMATE
# The tree is routed on M5 and above; the platform's default clock wire is a mean over all layers.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS OFF THE TREE
# The tree builder would give the SRAMs a tree of their own, balanced coarsely against the
# registers. Their clock pins leave the clock nets here and join the register tree's leaves after it.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[lsearch -exact {clk wclk rclk} $pin_name] < 0} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "macro clock pin [$inst getName]/$pin_name is not connected"
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin_name [$net getName]]
    $iterm disconnect
  }
}
puts "cts_pre: [llength $::macro_clock_pins] macro clock pins taken off the clock nets"
