# Removes buffers whose output drives nothing, with the buffers before them that then drive nothing.
# Restitching a chain leaves the old port buffer of each scan output behind, still driving a net that
# the netlist writer names after the port, which then has two drivers.
proc remove_dangling_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
        continue
      }
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set input_net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 0 && [llength [$input_net getBTerms]] == 0} {
        odb::dbNet_destroy $input_net
      }
      incr removed
      set again 1
    }
  }
  puts "removed $removed buffers that drove nothing"
}
