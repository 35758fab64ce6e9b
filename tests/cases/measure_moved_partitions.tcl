# this session's copy of each database is changed: the queue partition 4 um further east, the first
# two south pins swapped, and every third cell made SLVT

if {[$block getName] eq "adu_top"} {
  set queue [$block findInst u_queue]
  lassign [$queue getLocation] x y
  $queue setPlacementStatus PLACED
  $queue setLocation [expr {$x + 4000}] $y

  set first [lindex [[$block findBTerm core0_cmd_valid] getBPins] 0]
  set second [lindex [[$block findBTerm core0_cmd_ready] getBPins] 0]
  set first_box [lindex [$first getBoxes] 0]
  set second_box [lindex [$second getBoxes] 0]
  set first_shape [list [$first_box getTechLayer] [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
  set second_shape [list [$second_box getTechLayer] [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
  odb::dbBox_destroy $first_box
  odb::dbBox_destroy $second_box
  odb::dbBox_create $first {*}$second_shape
  odb::dbBox_create $second {*}$first_shape
}

set index 0
foreach inst [$block getInsts] {
  if {[is_placed_cell $inst] && [incr index] % 3 == 0} {
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} {
      set master [[$block getDataBase] findMaster ${stem}SL]
      if {$master ne "NULL"} {
        $inst swapMaster $master
      }
    }
  }
}
