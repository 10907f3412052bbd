# Threshold-voltage swaps of flow/backend/slew_swap.tcl on the routed database
source flow/common/asap7.tcl
set build $::env(LEVEL_BUILD)

read_db $build/5_2_route.odb
set block [ord::get_db_block]
set file [open $build/5_3_slew_swaps.txt]
set count 0
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $file
puts "slew swaps applied: $count"
write_db $build/5_3_slew.odb
