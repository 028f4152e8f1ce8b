# NETS NAMED AFTER PORTS
# The scan chains are stitched again after the tree, behind the port buffers, so the net that left
# a chain's old last flop keeps its port's name while the port is on the buffer's output. The
# Verilog writer then gives the internal net and the port one name, and readers join them, so
# each such net takes the port's name with a suffix before the views are written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq $net} {
    continue
  }
  $net rename "${name}_internal"
  incr renamed
}
puts "final_pre: $renamed nets named after ports that they do not reach renamed"
