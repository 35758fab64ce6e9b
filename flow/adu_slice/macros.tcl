set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]

# the payload memories, found by their cell and ordered by payload slice
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [$inst getName]
  }
}
set memories [lsort -dictionary $memories]
if {[llength $memories] != 3} {
  utl::error FLW 21 "expected three payload memories, found [llength $memories]"
}

# stacked against the west edge of the north half, pins turned east (MY) to the accept and issue
# logic between them and the issue pins on the east edge; the bottom edge of each is set so that
# its pins sit on M4 tracks
set master [[$block findInst [lindex $memories 0]] getMaster]
set macro_height [expr {[$master getHeight] / 1000.0}]
set pin_box [[$master findMTerm {rdata_out[0]}] getBBox]
set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]
set x [expr {0.432 * ceil($core_left / 0.432)}]
set y [expr {[track_below M4 [expr {$core_top - $macro_height + $pin_offset}]] - $pin_offset}]
foreach memory $memories {
  place_macro -macro_name $memory -location [list $x $y] -orientation MY
  set y [expr {$y - $macro_height}]
}
