# Usage: scripts/openroad_script.sh scripts/damage_pin.tcl IN.odb OUT.odb
# Deliberate faults for the floorplan check: moves cpl_valid into the free B0 segment of the east edge,
# and widens the die by one micron off its fixed outline.
set argv $::env(SCRIPT_ARGS)
lassign $argv source target
read_db $source
set block [ord::get_db_block]
set die [$block getDieArea]
set pin [lindex [[$block findBTerm cpl_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set y [expr {[$die yMax] - [$die dy] / 10}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - 200}] $y [$die xMax] [expr {$y + 96}]
set x0 [$die xMin]
set y0 [$die yMin]
set x1 [$die xMax]
set y1 [expr {[$die yMax] + 1000}]
$block setDieArea [odb::new_Rect $x0 $y0 $x1 $y1]
write_db $target
