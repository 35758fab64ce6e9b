set mode $::env(MODE)
set corner $::env(CORNER)
set view $::env(VIEW)
set out $::env(OUT)
set built $::env(CLOCK_TREE_BUILT)
source flow/platform.tcl

# files of the run: every named file must exist; parasitics "none" reads none
set netlists [dict create adu_top $::env(TOP_NETLIST)]
set parasitics [dict create adu_top $::env(TOP_SPEF)]
if {$view eq "flat"} {
  dict set netlists adu_slice $::env(SLICE_NETLIST)
  dict set netlists adu_queue $::env(QUEUE_NETLIST)
  dict set parasitics adu_slice $::env(SLICE_SPEF)
  dict set parasitics adu_queue $::env(QUEUE_SPEF)
}
set libraries [concat [corner_libraries $corner $vt_list] $macro_libraries macros/droop_thermal_sensor_$corner.lib]
if {$view eq "top"} {
  foreach partition {adu_slice adu_queue} {
    lappend libraries build/$partition/views/${partition}_$corner.lib
  }
}
set sdc $::env(SDC)
set missing {}
foreach file [concat [dict values $netlists] $libraries $sdc] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
dict for {level file} $parasitics {
  if {$file ne "none" && ![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "FAIL flat_timing/$view/$mode/$corner: missing [join $missing {, }]"
  exit 1
}

foreach file $libraries {
  read_liberty $file
}
dict for {level file} $netlists {
  read_verilog $file
}
link_design adu_top

# parasitics of each level, a partition's once for each of its copies
set instances [dict create adu_slice {u_slice0 u_slice1 u_slice2 u_slice3} adu_queue {u_queue}]
dict for {level file} $parasitics {
  if {$file eq "none"} {
    puts "parasitics of $level: none"
  } elseif {$level eq "adu_top"} {
    read_spef $file
  } else {
    foreach instance [dict get $instances $level] {
      read_spef -path $instance $file
    }
  }
}

set ::clock_tree_built $built
read_sdc $sdc
if {$built} {
  set_propagated_clock [all_clocks]
}

# setup at the slow corner, hold at the fast one
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 > $out/paths.txt
report_checks -path_delay $side -digits 1 >> $out/paths.txt
set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
puts [format "RESULT %s %s %s %s %.1f" $view $mode $corner $check $slack]
