# MACRO CLOCK PINS ONTO THE REGISTER TREE
# Each macro clock pin joins the input net of the nearest leaf buffer of its own clock: the SRAMs are
# clocked a buffer ahead of the registers around them, which leaves their inputs the 50 ps hold
# time that the macros ask for, while their outputs (about 240 ps after the clock) have hold to spare.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match "clkbuf_leaf_*" [$inst getName]]} {
    lappend leaves $inst
  }
}

# Root clock that a clock net is driven from, through the tree's buffers only
proc clock_root_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || [[[$driver getInst] getMaster] getName] ni $::env(CTS_BUF_LIST)} {
      return ""
    }
    set net $input
  }
  return ""
}

set leaf_roots {}
foreach leaf $leaves {
  set output ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  set input ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input [$iterm getNet]
    }
  }
  if {$output eq "" || $input eq ""} {
    continue
  }
  lappend leaf_roots [list $leaf $input [clock_root_of $input]]
}

foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  set best ""
  set best_distance 0
  foreach candidate $leaf_roots {
    lassign $candidate leaf input root
    if {$root ne $root_name} {
      continue
    }
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $input
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts_post: no leaf buffer of $root_name for $inst_name/$pin_name"
  }
  $iterm connect $best
  puts "cts_post: $inst_name/$pin_name on [$best getName], [expr {$best_distance / 1000.0}] um away"
}

# TREE WIRES
# A wider rule on the tree's trunk and branch nets. The kit's width table allows no double width on
# M5 to M7 (0.024 then 0.120 um on M5, 0.032 then 0.160 um on M6 and M7), so the rule takes the next
# legal width and doubles the spacing. Leaf nets keep the default rule.
create_ndr -name clock_wide \
  -width {M5 0.120 M6 0.160 M7 0.160} \
  -spacing {M5 0.048 M6 0.064 M7 0.064}
set wide 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "clkbuf_*" $name] || [string match "clkbuf_leaf_*" $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      assign_ndr -ndr clock_wide -net [[$iterm getNet] getName]
      incr wide
    }
  }
}
puts "cts_post: $wide trunk and branch nets on the wide rule"

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
