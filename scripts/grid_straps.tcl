# Usage: scripts/openroad_script.sh scripts/grid_straps.tcl DATABASE
# Lists the supply straps of a routed database on M8 (horizontal) and M9 (vertical), one line per rail
# and layer: strap count, first and last centre, pitch, widths and extent along the strap, in um.
# Fails when no database is given, a rail has no strap on either layer or a layer has straps of the
# other direction.
set database [lindex [split [string trim $::env(SCRIPT_ARGS)]] 0]
if {$database eq "" || ![file exists $database]} {
  puts "GRID_STRAPS FAIL: no database '$database'"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set failed 0
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    puts "GRID_STRAPS FAIL: no net $rail"
    exit 1
  }
  foreach layer {M8 M9} {
    set centres {}
    set widths {}
    set low {}
    set high {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
        set x0 [expr {[$wire xMin] / $dbu}]
        set y0 [expr {[$wire yMin] / $dbu}]
        set x1 [expr {[$wire xMax] / $dbu}]
        set y1 [expr {[$wire yMax] / $dbu}]
        # M8 straps run along x, M9 straps along y
        if {$layer eq "M8"} {
          if {$x1 - $x0 < $y1 - $y0} { set failed 1; puts "GRID_STRAPS FAIL: vertical $layer wire of $rail" }
          lappend centres [format %.3f [expr {($y0 + $y1) / 2}]]
          lappend widths [format %.3f [expr {$y1 - $y0}]]
          lappend low $x0
          lappend high $x1
        } else {
          if {$y1 - $y0 < $x1 - $x0} { set failed 1; puts "GRID_STRAPS FAIL: horizontal $layer wire of $rail" }
          lappend centres [format %.3f [expr {($x0 + $x1) / 2}]]
          lappend widths [format %.3f [expr {$x1 - $x0}]]
          lappend low $y0
          lappend high $y1
        }
      }
    }
    if {[llength $centres] == 0} {
      puts "GRID_STRAPS FAIL: no $layer strap on $rail"
      set failed 1
      continue
    }
    set centres [lsort -real -unique $centres]
    set pitches {}
    for {set i 1} {$i < [llength $centres]} {incr i} {
      lappend pitches [format %.3f [expr {[lindex $centres $i] - [lindex $centres [expr {$i - 1}]]}]]
    }
    set along [expr {$layer eq "M8" ? "x" : "y"}]
    set across [expr {$layer eq "M8" ? "y" : "x"}]
    puts [format "GRID_STRAPS %s %s straps %d centres %s %s to %s pitch %s width %s extent %s %.3f to %.3f" \
      $rail $layer [llength $centres] $across [lindex $centres 0] [lindex $centres end] \
      [join [lsort -unique $pitches] ,] [join [lsort -unique $widths] ,] $along \
      [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
  }
}
if {$failed} {
  puts "GRID_STRAPS FAIL"
  exit 1
}
puts "GRID_STRAPS PASS"
