# DETAILED ROUTING OF AN ECO ROUND
# Routes the nets that an ECO round left without wires, from the round's checkpoint, and keeps every
# other wire as it is. A run of the router that stops on an error leaves the database without any
# wire, so each attempt is a session of its own: where a pin had no access point (DRT-1231), its name
# is added to the round's access list, the session ends, and the next one routes the nets of that
# pin's cell and of the cells beside it again too. An attempt that ends with violations fails as well.
# With ECO_ROUTE_ALL = 1 the session destroys every signal wire and routes all nets again from the
# checkpoint's guides, as the main route did; the checkpoint holds a guide for every routed net.
# Where the router ends with a few violations, up to two repair rounds follow in the same session:
# the wires of the nets that its markers name, and of the cells within 0.5 um of each marker, are
# destroyed and those nets routed again.
#   ECO_ROUTE_ALL    1 to route every net again from its guide, else 0
#   ECO_ROUTE_START  the checkpoint in the results folder (every guide kept)
#   ECO_ROUTE_SDC    its constraints in the results folder
#   ECO_ROUTE_ACCESS the access list (one pin a line)
#   ECO_ROUTE_DRC    the router's report in the reports folder
source $::env(SCRIPTS_DIR)/load.tcl
foreach variable {ECO_ROUTE_ALL ECO_ROUTE_START ECO_ROUTE_SDC ECO_ROUTE_ACCESS ECO_ROUTE_DRC} {
  if {![info exists ::env($variable)]} {
    error "eco_route: $variable is not set"
  }
}
load_design $::env(ECO_ROUTE_START) $::env(ECO_ROUTE_SDC)
source $::env(PROJECT_ROOT)/flow/scripts/eco_lib.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach_x [expr {int(1.0 * $dbu)}]
set reach_y [expr {int(0.3 * $dbu)}]

# PINS WITHOUT ACCESS IN EARLIER ATTEMPTS
set access_file $::env(RESULTS_DIR)/$::env(ECO_ROUTE_ACCESS)
set stream [open $access_file]
set pins [split [string trim [read $stream]] \n]
close $stream
set rows [cells_by_row $block]
foreach pin $pins {
  if {$pin eq "" || [string index $pin 0] eq "#"} {
    continue
  }
  set inst [find_inst $block [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    # The list names pins of the placements it was found on; a netlist of another synthesis (r21:
    # the tracker's registers named by entry) may not have the cell.
    puts "eco_route: $pin had no access point on an earlier placement; no such cell in this netlist, not used"
    continue
  }
  set around [nets_of [concat [list $inst] [dict values [cells_beside [list $inst] $rows $reach_x $reach_y]]]]
  puts "eco_route: $pin had no access point; [free_wires $around] nets of its cell and the cells beside it are routed again"
}
if {$::env(ECO_ROUTE_ALL) eq "1"} {
  set signal_nets {}
  set unguided 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      lappend signal_nets $net
      if {[$net getWire] ne "NULL" && [llength [$net getGuides]] == 0} {
        incr unguided
      }
    }
  }
  if {$unguided} {
    error "eco_route: $unguided routed nets have no guide, so not every net can be routed again"
  }
  puts "eco_route: every net is routed again from its guide; [free_wires $signal_nets] wires destroyed"
  # r22's route of every net went 29,863, 4,304, 3,298, 114, 5, 5 violations in its first six
  # iterations and held one M4 spacing violation from the 17th to the 27th; later iterations cost a
  # minute and a half each, so a repair round takes over after the 30th.
  set end_iteration 30
} elseif {$::env(ECO_ROUTE_ALL) eq "0"} {
  # On r21's placement the incremental route of 711 nets went 1,624, 132, 84, 60, 52, 50, 50, 50
  # violations in its first eight iterations, about seven minutes each, and was stopped; ten iterations
  # show whether it converges, and where it does not the next attempt routes every net again.
  set end_iteration 10
} else {
  error "eco_route: ECO_ROUTE_ALL is $::env(ECO_ROUTE_ALL), not 0 or 1"
}
puts "eco_route: [keep_guides_of_unrouted $block] nets to route"

set report $::env(REPORTS_DIR)/$::env(ECO_ROUTE_DRC)
set repair_rounds 2
set repair_pad 0.5
set repair_limit 200
for {set round 0} {1} {incr round} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $report -droute_end_iter $end_iteration -verbose 1
  } message]
  set text [utl::teeStringEnd]
  if {$failed} {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin] && $pin ni $pins} {
      set stream [open $access_file a]
      puts $stream $pin
      close $stream
      puts "eco_route: $pin has no access point; added to $access_file"
    }
    error "eco_route: detailed routing failed: $message"
  }
  # The router's own count after its last iteration; a route that ends with violations after the
  # repair rounds fails the stage.
  set remaining [router_count $text]
  puts "eco_route: round $round ends with $remaining violations in the router's count"
  if {$remaining == 0} {
    break
  }
  if {$round >= $repair_rounds} {
    error "eco_route: $remaining violations after $repair_rounds repair rounds; the route did not converge"
  }
  if {$remaining > $repair_limit} {
    error "eco_route: $remaining violations after $end_iteration iterations, more than a repair round takes ($repair_limit)"
  }
  lassign [marker_nets $block $report $repair_pad] markers cells nets
  set guided {}
  set unguided 0
  foreach net $nets {
    if {[llength [$net getGuides]]} {
      lappend guided $net
    } else {
      incr unguided
    }
  }
  puts "eco_route: repair round [expr {$round + 1}]: $markers markers name or lie within $repair_pad um of\
    [llength $nets] nets ($cells cells); [free_wires $guided] wires destroyed, $unguided nets without guides kept"
  if {![llength $guided]} {
    error "eco_route: no net of the markers has a guide to be routed again from"
  }
  puts "eco_route: [keep_guides_of_unrouted $block] nets to route"
  set end_iteration 20
}
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
