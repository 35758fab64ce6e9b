source tests/measure/common.tcl

# standard cells, taps and memories over the core, at placement; 2 points either side of the start
# allow for the port buffers and repair that placement adds
set tolerance 2.0
set lines {}
set failed 0
foreach {level start} {adu_slice 54 adu_queue 52} {
  set block [open_block $::env(PLACED_DATABASE_$level)]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  if {abs($utilization - $start) > $tolerance} {
    incr failed
  }
  lappend lines [format "%s %.1f%% (start %d%%)" $level $utilization $start]
}
finish [expr {$failed ? "FAIL" : "PASS"}] "[join $lines {, }], within $tolerance points"
