# MACROS BY TYPE
# Instances are found by master and taken in name order, which is the order of the RAM wrappers' banks.
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc place_at {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

set core [ord::get_core_area]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set block [ord::get_db_block]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / [$block getDbUnitsPerMicron]}]

# The highest row-aligned y at which a macro of this height stays inside the core.
proc top_y {height core_y0 core_y1 row_height} {
  return [expr {$core_y0 + floor(($core_y1 - $height - $core_y0) / $row_height) * $row_height}]
}

set snapshots [macros_of fakeram_256x128]
set datatypes [macros_of fakeram7_64x256]
set payload [macros_of fakeregfile_128x64]
set contexts [macros_of fakeregfile_32x46]

# NORTH ROW
# Snapshot and datatype macros sit against the north edge as back-to-back pairs: the west macro of a
# pair keeps its pins on its west side (R0), the east one is mirrored (MY), so every channel between
# pairs serves the pins of two macros. The four channels share what the row leaves of the core width.
set snapshot_width 16.72
set snapshot_height 84.0
set datatype_width 33.25
set datatype_height 46.8
# A pair stands a few sites apart, since each macro snaps to the placement grid on its own.
set pair_gap 0.27
set row_width [expr {4 * $snapshot_width + 2 * $datatype_width + 3 * $pair_gap}]
set channel [expr {($core_width - $row_width) / 4.0}]

set x [expr {$core_x0 + $channel}]
set snapshot_y [top_y $snapshot_height $core_y0 $core_y1 $row_height]
foreach {west east} $snapshots {
  place_at $west $x $snapshot_y R0
  place_at $east [expr {$x + $snapshot_width + $pair_gap}] $snapshot_y MY
  set x [expr {$x + 2 * $snapshot_width + $pair_gap + $channel}]
}
set datatype_y [top_y $datatype_height $core_y0 $core_y1 $row_height]
lassign $datatypes west east
place_at $west $x $datatype_y R0
place_at $east [expr {$x + $datatype_width + $pair_gap}] $datatype_y MY

# PAYLOAD BUFFER
# Two columns of four a fifth of the width in from the west edge, back to back: the west column's pins
# face the ingress flops, the east column's face the aligner. The column is centred below the north row.
set payload_width 8.36
set payload_height 33.6
set payload_gap 1.08
set column_height [expr {4 * $payload_height + 3 * $payload_gap}]
set payload_x [expr {$core_x0 + 0.2 * $core_width}]
set free_height [expr {$snapshot_y - $core_y0}]
set payload_y [expr {$core_y0 + ($free_height - $column_height) / 2.0}]
set row 0
foreach {west east} $payload {
  set y [expr {$payload_y + $row * ($payload_height + $payload_gap)}]
  place_at $west $payload_x $y R0
  place_at $east [expr {$payload_x + $payload_width + $pair_gap}] $y MY
  incr row
}

# CONTEXT MEMORY
# A row in the south-east quadrant beside the completion tracker, pins facing west. The gaps are wide
# enough that every one holds an M5 strap of each supply past the grid's halo, so the short rows
# between the macros are fed.
set context_width 6.08
set context_pitch [expr {$context_width + 10.0}]
set x [expr {$core_x0 + 0.6 * $core_width}]
set y [expr {$core_y0 + 0.12 * $core_height}]
foreach name $contexts {
  place_at $name $x $y R0
  set x [expr {$x + $context_pitch}]
}
