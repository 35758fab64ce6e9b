source flow/common.tcl

# the top reads its partitions' and the sensor's views as well
define_corners slow fast
foreach corner {slow fast} {
  set files [concat [corner_libraries $corner $vt_list] $macro_libraries]
  if {$level eq "adu_top"} {
    lappend files {*}[block_libraries $corner]
  }
  foreach file $files {
    read_liberty -corner $corner $file
  }
}
if {$level eq "adu_top"} {
  # temp_word as in the floorplan
  suppress_message STA 1554
}
read_db $build_dir/5_groute.odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
use_routing_layers
set_wire_rc -clock -layer M5

# detailed routing starts only on a design that is close to timing and has no overflow; the
# globally routed database stays for a look either way
estimate_parasitics -global_routing
set setup_slack [sta::worst_slack -max]
set handle [open $build_dir/5_groute_overflow.txt]
set overflow [string trim [read $handle]]
close $handle
if {![string is integer -strict $overflow] || $overflow > 0} {
  utl::error FLW 41 "global route overflow is '$overflow'"
}
# The ECO stage repairs what is left on the routed database, which must be little.
set setup_floor [dict get {adu_slice -25 adu_queue -25 adu_top -25} $level]
if {$setup_slack < $setup_floor} {
  utl::error FLW 40 "setup slack is [format %.1f $setup_slack] ps after global routing"
}

# The router's thread count is pinned by level, since its result depends on it, and its last pass,
# counted from 0, is capped so that a level reaches a stream in a working day. The queue partition's
# route takes about 31 GB on 11 threads, so it runs alone. The slice runs ten passes as well since
# its grid leaves the M3 tracks to the router (its first routes stopped after three passes with
# 2,399 markers, 972 of them at the supply via stacks). The queue partition's ten passes of
# 2026-12-23 left 28 markers with the count still falling (227, 121 and 28 in the last three), so it
# runs fifteen; the router ends earlier once no marker is left.
set route_threads [dict get {adu_slice 8 adu_queue 11 adu_top 6} $level]
set route_end_iteration [dict get {adu_slice 9 adu_queue 14 adu_top 2} $level]

# antennas by the technology's rules, diodes if any are needed
repair_antennas -iterations 5 -ratio_margin 20
check_placement

# detailed routing on the layers that use_routing_layers set
global_connect
set_thread_count $route_threads
detailed_route -output_drc $build_dir/5_route_drc.rpt -verbose 1 -droute_end_iter $route_end_iteration

# router markers left in the report
set violations 0
if {[file exists $build_dir/5_route_drc.rpt]} {
  set handle [open $build_dir/5_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}

# antennas that the wires left, each round routed again; a route that still has markers is left
# as it is, since each round costs another full detailed route
for {set round 0} {$violations == 0 && $round < 3 && [check_antennas]} {incr round} {
  repair_antennas -iterations 5 -ratio_margin 20
  detailed_route -output_drc $build_dir/5_route_drc.rpt -verbose 1 -droute_end_iter $route_end_iteration
}
check_antennas -report_file $build_dir/5_route_antennas.txt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_note route "- drc $violations"
write_db $build_dir/5_route.odb
