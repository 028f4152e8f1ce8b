# ROOT DELAY BUFFERS
# The tree builder balances the clock gates' subtrees against the free register tree coarsely. On the
# routed r13 it had put one delay buffer between core_clk and the root of its register tree, which left
# the free registers 36 ps after the gated ones at its own estimate, and core_clk at 363 ps of insertion
# after routing. Such a chain of delay buffers stays only where it brings the mean arrival of the free
# registers closer to that of the gated ones (their gap exceeds half the chain's delay).
proc clock_source_of {pin_iterm} {
  # Walks from a clock pin to its port through buffers and clock gates; returns {port gated}.
  set gated 0
  set net [$pin_iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $gated]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input NULL
    if {[string match "ICG*" [[$driver getMaster] getName]]} {
      set gated 1
      set input [[$driver findITerm CLK] getNet]
    } else {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input [$iterm getNet]
        }
      }
    }
    set net $input
  }
  return [list "" $gated]
}

proc pin_arrival {inst_name pin_name} {
  set pin [get_pins -quiet "[get_full_name [get_cells $inst_name]]/$pin_name"]
  if {![llength $pin]} {
    return ""
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc trim_root_delay_buffers {} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set ports [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match "*DF*" $master]} {
      continue
    }
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL"} {
      continue
    }
    lassign [clock_source_of $clk] port gated
    set arrival [pin_arrival [$inst getName] CLK]
    if {$port eq "" || $arrival eq ""} {
      continue
    }
    if {![info exists sum($port,$gated)]} {
      set sum($port,$gated) 0.0
      set count($port,$gated) 0
    }
    set sum($port,$gated) [expr {$sum($port,$gated) + $arrival}]
    incr count($port,$gated)
    dict set ports $port 1
  }
  foreach port [dict keys $ports] {
    if {![info exists count($port,0)] || ![info exists count($port,1)]} {
      puts "cts_post: $port has no free or no gated registers"
      continue
    }
    set free [expr {$sum($port,0) / $count($port,0)}]
    set gated [expr {$sum($port,1) / $count($port,1)}]
    # The chain of delay buffers from the port to the register tree's root buffer
    set chain {}
    set net [[$block findBTerm $port] getNet]
    while {1} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match "delaybuf_*" [[$iterm getInst] getName]]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} {
        break
      }
      lappend chain $next
      set net [[$next findITerm Y] getNet]
    }
    set feeds_regs 0
    foreach iterm [$net getITerms] {
      if {[string match "clkbuf_regs_*" [[$iterm getInst] getName]]} {
        set feeds_regs 1
      }
    }
    if {![llength $chain] || !$feeds_regs} {
      puts "cts_post: $port free registers [format %.1f $free] ps, gated [format %.1f $gated] ps, no delay buffers at the register root"
      continue
    }
    set delay [expr {[pin_arrival [[lindex $chain end] getName] Y] - [pin_arrival [[lindex $chain 0] getName] A]}]
    puts "cts_post: $port free registers [format %.1f $free] ps, gated [format %.1f $gated] ps, [llength $chain] delay buffers of [format %.1f $delay] ps at the register root"
    if {$free - $gated <= $delay / 2} {
      continue
    }
    foreach buffer [lreverse $chain] {
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      puts "cts_post: removed [$buffer getName]"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
  }
}
trim_root_delay_buffers

# MACRO CLOCK BUFFERS
# Each SRAM clock pin gets a buffer of its own beside the macro, driven from the net two levels above
# the nearest leaf buffer of its clock, through a cluster buffer where the macros lie far from it. The
# SRAMs are then clocked about a buffer ahead of the registers around them, which leaves their inputs
# the 50 ps hold time that the macros ask for, while their outputs (about 240 ps after the clock) have
# hold to spare. Hung on a tree net directly, the macros' pins and wires loaded it to 214 fF and slowed
# its leaves by 500 ps.
set block [ord::get_db_block]

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Root clock that a clock net is driven from, through the tree's buffers only
proc clock_root_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_inst $net]
    if {$driver eq "" || [[$driver getMaster] getName] ni $::env(CTS_BUF_LIST)} {
      return ""
    }
    set net [input_net $driver]
    if {$net eq ""} {
      return ""
    }
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  if {[string match "clkbuf_leaf_*" [$inst getName]]} {
    set input [input_net $inst]
    if {$input ne ""} {
      lappend leaves [list $inst $input [clock_root_of $input]]
    }
  }
}

# Each pin's source net, two levels above the nearest leaf buffer of its clock
set groups {}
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
  foreach candidate $leaves {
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
  set source $best
  set parent [driver_inst $best]
  if {$parent ne "" && [[$parent getMaster] getName] in $::env(CTS_BUF_LIST)} {
    set source [input_net $parent]
  }
  dict lappend groups [$source getName] [list $iterm $x $y]
}

# A group of pins spread more than 30 um from its source's driver gets one cluster buffer, so the
# tree net takes one load instead of a wire to every macro.
set dbu [$block getDbUnitsPerMicron]
set cluster_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set pin_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

proc add_clock_buffer {block master name net_name x y input} {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $net
}

set index 0
set cluster 0
dict for {source_name pins} $groups {
  set source [$block findNet $source_name]
  lassign [[driver_inst $source] getLocation] dx dy
  set far 0
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign $pin iterm x y
    set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set feed $source
  if {$far > 30 * $dbu} {
    # The cluster buffer and its wire cost about two tree levels, so it starts two levels higher.
    set cluster_source $source
    for {set level 0} {$level < 2} {incr level} {
      set driver [driver_inst $cluster_source]
      if {$driver eq "" || [[$driver getMaster] getName] ni $::env(CTS_BUF_LIST)} {
        break
      }
      set cluster_source [input_net $driver]
    }
    set count [llength $pins]
    # The cluster buffer stands beside the driver of its source net, so that the tree net carries
    # one more pin and no long wire: at the macros' centre, its wire (up to 174 um) slowed one half
    # of core_clk's register tree by 27 ps against the other at the tree's estimate (r15).
    set cx [expr {$sum_x / $count}]
    set cy [expr {$sum_y / $count}]
    set source_driver [driver_inst $cluster_source]
    if {$source_driver ne ""} {
      lassign [$source_driver getLocation] cx cy
    }
    set feed [add_clock_buffer $block $cluster_master "clkbuf_macro_cluster_$cluster" "clknet_macro_cluster_$cluster" \
      $cx $cy $cluster_source]
    puts "cts_post: cluster $cluster of $count macro clock pins from [$cluster_source getName], [expr {$far / $dbu}] um spread"
    incr cluster
  }
  foreach pin $pins {
    lassign $pin iterm x y
    set net [add_clock_buffer $block $pin_master "clkbuf_macro_$index" "clknet_macro_$index" $x $y $feed]
    $iterm connect $net
    puts "cts_post: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on clkbuf_macro_$index from [$feed getName]"
    incr index
  }
}
global_connect
detailed_placement

# SCAN CHAINS BY CLOCK LEAF
# Stitched by placement alone, a chain passed between leaves and clock gates with up to 90 ps of skew
# between neighbours, and hold repair of the shift paths put 11,328 buffers on scan inputs. The chains
# are stitched again with each leaf net's flops kept together: leaf groups follow one another in
# serpentine order of their centres (10 um bands), and the flops of a group in the same order.
source $::env(PROJECT_ROOT)/flow/scripts/scan_lib.tcl

proc serpentine_key {x y band_height} {
  set band [expr {int($y / $band_height)}]
  set along [expr {$band % 2 ? -$x : $x}]
  return [format "%06d %012d" $band [expr {int($along) + 500000000}]]
}

proc stitch_by_leaf {} {
  set block [ord::get_db_block]
  set band_height [expr {10 * [$block getDbUnitsPerMicron]}]
  set leaves [dict create rx_clk {} core_clk {}]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set port [scan::clock_port $inst]
    if {![dict exists $leaves $port]} {
      error "cts_post: [$inst getName] is clocked from '$port', not a functional clock port"
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![info exists members($leaf)]} {
      dict lappend leaves $port $leaf
    }
    lappend members($leaf) $inst
  }
  foreach {port chains} [list rx_clk $scan::rx_chains core_clk $scan::core_chains] {
    set keyed {}
    foreach leaf [dict get $leaves $port] {
      set sum_x 0.0
      set sum_y 0.0
      foreach inst $members($leaf) {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $members($leaf)]
      set group_key "[serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] $band_height] $leaf"
      foreach inst $members($leaf) {
        lassign [$inst getLocation] x y
        lappend keyed [list "$group_key [serpentine_key $x $y $band_height] [$inst getName]" $inst]
      }
    }
    set ordered {}
    foreach entry [lsort -index 0 $keyed] {
      lappend ordered [lindex $entry 1]
    }
    set count [llength $chains]
    set length [expr {([llength $ordered] + $count - 1) / $count}]
    puts "cts_post: $port has [llength $ordered] flops under [llength [dict get $leaves $port]] leaf nets, $count chains of at most $length"
    set first 0
    foreach chain $chains {
      scan::connect_chain $chain [lrange $ordered $first [expr {$first + $length - 1}]]
      incr first $length
    }
  }
}
stitch_by_leaf
source $::env(PROJECT_ROOT)/flow/scripts/dangling_buffers.tcl
remove_dangling_buffers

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
# The flow repairs with scan enable free, so that the scan paths of the shift mode get hold repair too.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
