source tests/measure/common.tcl

# placed cells against the plan, reported only
set lines {}
set counts [dict create]
foreach {level plan} {adu_slice 22000 adu_queue 20000 adu_top 10000} {
  set block [open_block $::env(DATABASE_$level)]
  set cells 0
  foreach inst [$block getInsts] {
    if {[is_placed_cell $inst]} {
      incr cells
    }
  }
  dict set counts $level $cells
  lappend lines [format "%s %d (plan %d, %+.0f%%)" $level $cells $plan [expr {100.0 * ($cells - $plan) / $plan}]]
}
set total [expr {4 * [dict get $counts adu_slice] + [dict get $counts adu_queue] + [dict get $counts adu_top]}]
lappend lines [format "in all %d (plan 118000, %+.0f%%)" $total [expr {100.0 * ($total - 118000) / 118000}]]
finish REPORT [join $lines {, }]
