source flow/common.tcl

define_corners slow fast
foreach corner {slow fast} {
  foreach file [concat [corner_libraries $corner $vt_list] $macro_libraries] {
    read_liberty -corner $corner $file
  }
}
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
use_routing_layers
set_wire_rc -clock -layer M5

set first_flavour_only {}
foreach vt [lrange $vt_list 1 end] {
  lappend first_flavour_only SDFH*_ASAP7_75t_[dict get $vt_suffix $vt] CKINV*_ASAP7_75t_[dict get $vt_suffix $vt]
}
set_dont_use [concat [lsearch -all -inline -not $dont_use_cells SDF*] $first_flavour_only]
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*}]

# M2 and M3 carry the pin access and most of the signal demand, so they keep the platform's 0.25;
# the upper layers are a quarter used, and their supply straps are already obstructions
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$max_routing_layer 0.15

utl::teeStringBegin
global_route -verbose -congestion_iterations 100 -congestion_report_file $build_dir/5_route_congestion.rpt
set log [utl::teeStringEnd]
regexp -line {^Total\s.*\s(\d+)\s*$} $log -> overflow

# repair on the global routes
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 0
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# detailed routing starts only on a design that is close to timing; the globally routed database
# stays for a look either way
write_db $build_dir/5_route_global.odb
set setup_slack [sta::worst_slack -max]
if {$setup_slack < -25} {
  utl::error FLW 40 "setup slack is [format %.1f $setup_slack] ps after global routing"
}

# antennas by the technology's rules, diodes if any are needed
repair_antennas -iterations 5 -ratio_margin 20
check_placement

# detailed routing on the layers that use_routing_layers set
global_connect
set_thread_count 4
detailed_route -output_drc $build_dir/5_route_drc.rpt -verbose 1

# antennas that the wires left, each round routed again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -iterations 5 -ratio_margin 20
  detailed_route -output_drc $build_dir/5_route_drc.rpt -verbose 1
}
check_antennas -report_file $build_dir/5_route_antennas.txt

# router markers left in the last report
set violations 0
if {[file exists $build_dir/5_route_drc.rpt]} {
  set handle [open $build_dir/5_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}

estimate_parasitics -global_routing
write_note route "$overflow drc $violations"
write_db $build_dir/5_route.odb
