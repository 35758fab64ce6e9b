set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]

# queue M's two memories, low word above high word, form column M; the columns stand west to east
# in the order of the accelerator pins on the south edge
set columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_command_queue(\d)\.u_ram_(low|high)\.u_macro} [$inst getName] -> queue half]} {
    dict set columns $queue $half [$inst getName]
  }
}
if {[dict size $columns] != 4} {
  utl::error FLW 20 "expected four command queues with two memories each, found [dict size $columns]"
}

# columns 0 and 1 face each other across the west channel, 2 and 3 across the east one, and column 3
# closes the east edge; the input FIFOs take the strip left on the west side
set master [[$block findInst [dict get $columns 0 low]] getMaster]
set macro_width [expr {[$master getWidth] / 1000.0}]
set macro_height [expr {[$master getHeight] / 1000.0}]
set free [expr {$core_right - $core_left - 4 * $macro_width}]
set strip [expr {$free * $west_strip_share}]
set channel [expr {($free - $strip) / 2}]

set column0 [expr {0.432 * floor(($core_left + $strip) / 0.432)}]
set column1 [expr {0.432 * floor(($column0 + $macro_width + $channel) / 0.432)}]
set column2 [expr {$column1 + $macro_width}]
set column3 [expr {0.432 * floor(($core_right - $macro_width) / 0.432)}]
set column_left [list $column0 $column1 $column2 $column3]
set column_orient {MY R0 MY R0}

# the pins are all on the west side of the macro in R0, so MY turns them east; the bottom edge is
# set so that the pins sit on M4 tracks
set pin_box [[$master findMTerm {rdata_out[0]}] getBBox]
set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]
foreach queue {0 1 2 3} {
  set x [lindex $column_left $queue]
  set y [expr {[track_below M4 [expr {$core_top - $macro_height + $pin_offset}]] - $pin_offset}]
  foreach half {low high} {
    place_macro -macro_name [dict get $columns $queue $half] \
      -location [list $x $y] \
      -orientation [lindex $column_orient $queue]
    set y [expr {$y - $macro_height}]
  }
}
