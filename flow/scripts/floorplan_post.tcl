# COMPLETION PORT REGION
# The completion port flops are held about a third of the way up the east half, so that both the A0 pins
# (south edge, east half) and the B0 pins (upper quarter of the east edge) are within reach.
set block [ord::get_db_block]
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set dbu [$block getDbUnitsPerMicron]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# The region is sized for its 260 or so cells: the placer keeps other cells out of it.
set region_box [list \
  [expr {$core_x0 + 0.62 * $core_width}] [expr {$core_y0 + 0.30 * $core_height}] \
  [expr {$core_x0 + 0.88 * $core_width}] [expr {$core_y0 + 0.36 * $core_height}]]

set region [odb::dbRegion_create $block completion_port]
$region setRegionType INCLUSIVE
lassign $region_box x0 y0 x1 y1
odb::dbBox_create $region [expr {int($x0 * $dbu)}] [expr {int($y0 * $dbu)}] [expr {int($x1 * $dbu)}] [expr {int($y1 * $dbu)}]
set group [odb::dbGroup_create $region completion_port]

set held 0
foreach port [$block getBTerms] {
  if {![string match cpl_* [$port getName]] || [$port getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    $group addInst $driver
    incr held
    # cpl_valid leaves through the reset gate: hold its flop too.
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        foreach source [[$input getNet] getITerms] {
          if {[$source isOutputSignal] && [string match SDF* [[[$source getInst] getMaster] getName]]} {
            $group addInst [$source getInst]
            incr held
          }
        }
      }
    }
  }
}
puts "floorplan: $held completion port cells held in region $region_box"
