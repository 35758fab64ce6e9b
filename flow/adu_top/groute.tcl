source flow/common.tcl
source flow/repair.tcl

define_corners slow fast
foreach corner {slow fast} {
  foreach file [concat [corner_libraries $corner $vt_list] $macro_libraries [block_libraries $corner]] {
    read_liberty -corner $corner $file
  }
}
read_db $build_dir/5_cts.odb

# temp_word as in the floorplan
suppress_message STA 1554
set ::clock_tree_built 1
read_func_constraints_scan_free
use_routing_layers
set_wire_rc -clock -layer M5

restrict_repair_cells

# Global route, kept where it overflows so that the database and the picture can be looked at.
# The detailed route refuses to start on any overflow.
# M6 and M7 carry the long buses over the partitions and few pins. The router counts only part of
# M6 over the slices as free (runs/top_global_route.rst), so these two layers keep no reserve.
set_global_routing_layer_adjustment $min_routing_layer-M5 $routing_adjustment
set_global_routing_layer_adjustment M6-$max_routing_layer 0.0
utl::teeStringBegin
global_route -congestion_report_file $build_dir/5_groute_congestion.rpt -congestion_iterations 100 \
  -allow_congestion -verbose
set log [utl::teeStringEnd]
set overflow -
regexp -line {^Total\s.*\s(\d+)\s*$} $log -> overflow

# M6 over slice 3: the east-west wires that cross cuts at a tenth, a half and nine tenths of its
# width, against the M6 tracks over its height
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M6]
set slice [[$block findInst u_slice3] getBBox]
set grid [$block findTrackGrid $layer]
set tracks 0
foreach y [$grid getGridY] {
  if {$y > [$slice yMin] && $y < [$slice yMax]} {
    incr tracks
  }
}
set lines [list [format "M6 over u_slice3, %.1f um high: %d tracks" [expr {([$slice yMax] - [$slice yMin]) / 1000.0}] $tracks]]
foreach fraction {0.1 0.5 0.9} {
  set cut [expr {round([$slice xMin] + $fraction * ([$slice xMax] - [$slice xMin]))}]
  set crossing 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$guide getLayer] eq $layer && [$box xMin] < $cut && [$box xMax] > $cut &&
          [$box yMax] > [$slice yMin] && [$box yMin] < [$slice yMax]} {
        incr crossing
      }
    }
  }
  lappend lines [format "x = %.1f um: %d wires, %.1f%% of the tracks" [expr {$cut / 1000.0}] $crossing \
    [expr {100.0 * $crossing / $tracks}]]
}
set handle [open $build_dir/5_groute_m6_slice3.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

# congestion on M6, the layer that the buses over the slices take, as a small picture
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing Layer M6
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]] -width 800 \
  $build_dir/5_groute_congestion_m6.png

# Repair on the global routes as in the partitions, hold in rounds (see repair_hold_rounds). The
# top's incremental routes after its repairs have ended on overflow on M6 (GRT-0116) where the whole
# route before them had none, so the shared repair routes the design again in full then. The
# constraints are read again on the estimated clock wires, as in the partitions' global-route stage.
estimate_parasitics -global_routing
read_func_constraints_scan_free
repair_design -slew_margin 20
if {[route_repairs]} {
  set overflow congested
} else {
  set overflow [repair_timing_on_routes $build_dir/5_groute_congestion.rpt 1]
}
check_placement

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 > $build_dir/5_groute_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $build_dir/5_groute_paths.txt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_note groute $overflow
set handle [open $build_dir/5_groute_overflow.txt w]
puts $handle $overflow
close $handle
write_db $build_dir/5_groute.odb
