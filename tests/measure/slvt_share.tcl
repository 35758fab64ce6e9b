source tests/measure/common.tcl

set limit 28.0
set lines {}
set failed 0
foreach level {adu_slice adu_queue adu_top} {
  set block [open_block $::env(DATABASE_$level)]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    if {![is_placed_cell $inst]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  if {!$cells} {
    finish FAIL "$level has no cells"
  }
  set share [expr {100.0 * $slvt / $cells}]
  if {$share > $limit} {
    incr failed
  }
  lappend lines [format "%s %.1f%% (%d of %d)" $level $share $slvt $cells]
}
finish [expr {$failed ? "FAIL" : "PASS"}] "SLVT [join $lines {, }], limit $limit%"
