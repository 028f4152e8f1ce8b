# Scan flop replacement and chain stitching on the database, shared by the synthesis and placement hooks.
namespace eval scan {
  variable rx_chains {0 1 2 3}
  variable core_chains {4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31}
}

# CLOCK DOMAIN OF A FLOP
# Walks up from the clock pin through clock gates and buffers to the clock port.
proc scan::clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match CLKBUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The cell behind an input pin, looking through inverters and buffers (the kit's flops give only QN).
proc scan::driver_of {iterm} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {![string match INV* $master] && ![string match BUF* $master]} {
      return $driver
    }
    set iterm [$driver findITerm A]
  }
  return ""
}

proc scan::is_flop {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match DFF* $master] || [string match SDF* $master]}]
}

# SYNCHRONIZER STAGES
# A first stage takes its D from a flop of the other clock, or from an asynchronously cleared
# reset synchronizer flop; a second stage takes its D from a first stage.
# These flops stay plain so that no chain starts, ends or passes inside a synchronizer.
proc scan::synchronizer_flops {flops} {
  set first {}
  foreach inst $flops {
    set source [scan::driver_of [$inst findITerm D]]
    if {$source eq "" || ![scan::is_flop $source]} {
      continue
    }
    if {[string match DFFASR* [[$source getMaster] getName]]} {
      dict set first [$inst getName] 1
    } elseif {[scan::clock_port $source] ne [scan::clock_port $inst]} {
      dict set first [$inst getName] 1
    }
  }
  set stages $first
  foreach inst $flops {
    set source [scan::driver_of [$inst findITerm D]]
    if {$source ne "" && [dict exists $first [$source getName]]} {
      dict set stages [$inst getName] 1
    }
  }
  return $stages
}

# REPLACEMENT
# DFFHQN and SDFH share D, CLK and QN; the new cell keeps the old name, so register names survive.
proc scan::replace_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[123]_ASAP7_75t_} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set keep [scan::synchronizer_flops $flops]
  set enable [$block findNet scan_en]
  set replaced 0
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $keep $name]} {
      continue
    }
    regexp {^DFFHQN(x[123]_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> suffix
    set master [$db findMaster SDFH$suffix]
    set d [[$inst findITerm D] getNet]
    set clk [[$inst findITerm CLK] getNet]
    set qn [[$inst findITerm QN] getNet]
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    [$scan_flop findITerm D] connect $d
    [$scan_flop findITerm CLK] connect $clk
    if {$qn ne "NULL"} {
      [$scan_flop findITerm QN] connect $qn
    }
    [$scan_flop findITerm SE] connect $enable
    incr replaced
  }
  puts "scan: replaced $replaced flops, kept [dict size $keep] synchronizer flops plain"
}

# STITCHING
# Chains never mix clocks. Each domain's flops are cut into its chains in serpentine order of
# placement (rows of 10 um, alternating direction), or in name order before placement.
proc scan::stitch {by_location} {
  variable rx_chains
  variable core_chains
  set block [ord::get_db_block]
  set domains [dict create rx_clk {} core_clk {}]
  set band_height [expr {10 * [$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set port [scan::clock_port $inst]
    if {![dict exists $domains $port]} {
      error "scan: [$inst getName] is clocked from '$port', not a functional clock port"
    }
    set key [$inst getName]
    if {$by_location} {
      lassign [$inst getLocation] x y
      set band [expr {int($y / $band_height)}]
      set along [expr {$band % 2 ? -$x : $x}]
      set key [format "%06d %012d %s" $band [expr {$along + 500000000}] [$inst getName]]
    }
    dict lappend domains $port [list $key $inst]
  }
  foreach {port chains} [list rx_clk $rx_chains core_clk $core_chains] {
    set ordered {}
    foreach entry [lsort -index 0 [dict get $domains $port]] {
      lappend ordered [lindex $entry 1]
    }
    set count [llength $chains]
    set length [expr {([llength $ordered] + $count - 1) / $count}]
    puts "scan: $port has [llength $ordered] flops in $count chains of at most $length"
    set first 0
    foreach chain $chains {
      scan::connect_chain $chain [lrange $ordered $first [expr {$first + $length - 1}]]
      incr first $length
    }
  }
}

# PORT BUFFERS
# The buffer that the flow put between a scan port and the chain, if there is one.
proc scan::port_buffer_load {net} {
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    return ""
  }
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [[$inst findITerm A] getNet] ne $net} {
    return ""
  }
  return $inst
}

proc scan::port_buffer_driver {net} {
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    return ""
  }
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  if {![$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

proc scan::connect_chain {chain members} {
  set block [ord::get_db_block]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $input connect $previous
  }
  # Stitched again after placement, the chain starts behind the input's port buffer.
  set buffer [scan::port_buffer_load $previous]
  if {$buffer ne ""} {
    set previous [[$buffer findITerm Y] getNet]
  }
  foreach inst $members {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $qn connect $net
    }
    set previous [$qn getNet]
  }

  # The port is tied low in the RTL; the chain's last flop takes it over. After placement the
  # output's port buffer stays, and its input moves to the new last flop.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  set buffer [scan::port_buffer_driver $old]
  if {$buffer ne ""} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne $previous} {
      $input disconnect
      $input connect $previous
    }
    return
  }
  if {$old ne "NULL" && $old ne $previous} {
    $port disconnect
    set sinks [$old getITerms]
    if {[llength [$old getBTerms]] == 0 && [llength $sinks] == 1} {
      set tie [[lindex $sinks 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }
  }
  $port connect $previous
}
