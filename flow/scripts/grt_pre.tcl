# BEFORE GLOBAL ROUTING
# The global-route stage repairs slew and capacitance from the routing estimate, buffering long wires,
# and then legalizes the new buffers with detailed placement, which searches only 500 sites and 100 rows
# around each. A buffer with no free site that near, inside a macro or a filled region, stops the stage:
# on the first build of the packed tracker (run r20) wire26960 did so (DPL-0036). Where the plain
# legalization fails, the cells it could not place are reported with their places, and it runs again
# with four times the reach; a stage that places every cell at the first try runs as before.
if {[info commands ::grt_pre_legalize] eq ""} {
  rename ::detailed_placement ::grt_pre_legalize
  proc ::detailed_placement {args} {
    utl::teeStringBegin
    set failed [catch {grt_pre_legalize {*}$args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach {- name} [regexp -all -inline {DPL-0035\]\s+(\S+)} $text] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {[$box xMin] / double($dbu)}]
      set y [expr {[$box yMin] / double($dbu)}]
      set under {}
      foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} {
          set macro [$other getBBox]
          if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] && [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
            lappend under [$other getName]
          }
        }
      }
      puts [format "grt_pre: %s (%s) not placed at (%.3f, %.3f) um, over macro: %s" $name \
        [[$inst getMaster] getName] $x $y [expr {[llength $under] ? [join $under ", "] : "none"}]]
    }
    puts "grt_pre: detailed placement failed ($message); again with a reach of 2000 sites and 400 rows"
    grt_pre_legalize -max_displacement {2000 400} {*}$args
  }
}

# The global-route stage routes the cells that its timing repair added in incremental mode, which
# reroutes only the nets that changed and has no congestion iterations of its own. On r20's build the
# first route had no overflow (26.8% of the resources used) and the incremental route after the repair
# (180 setup and 687 hold buffers) stopped in congestion (GRT-0116), leaving no database. Where an
# incremental route ends in congestion, every net is routed again from scratch with the stage's
# congestion iterations, and that route's final congestion table is in the log; any other failure, or
# congestion in that route too, still ends the stage.
if {[info commands ::grt_pre_route] eq ""} {
  rename ::global_route ::grt_pre_route
  proc ::global_route {args} {
    if {"-end_incremental" ni $args} {
      return [grt_pre_route {*}$args]
    }
    utl::teeStringBegin
    set failed [catch {grt_pre_route {*}$args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![string match *GRT-0116* "$text $message"]} {
      error $message
    }
    set report {}
    set at [lsearch -exact $args -congestion_report_file]
    if {$at >= 0} {
      set report [list -congestion_report_file [lindex $args [expr {$at + 1}]]]
    }
    puts "grt_pre: incremental global routing ended in congestion ($message); every net is routed again"
    grt_pre_route {*}$report {*}$::env(GLOBAL_ROUTE_ARGS)
  }
}
