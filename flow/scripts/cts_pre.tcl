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

# TEST NETS
# scan_en and test_mode are held by case analysis in both modes, so the flow's repair after placement
# passes them by, and scan_en reaches every scan flop and clock gate (about 15,300 pins). Released from
# the case analysis, they are buffered like any other net. The SDC is sourced again after the tree.
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
