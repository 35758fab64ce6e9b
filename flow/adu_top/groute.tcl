source flow/common.tcl

read_libraries slow
foreach file [block_libraries slow] {
  read_liberty $file
}
read_db $build_dir/4_place.odb

# temp_word as in the floorplan
suppress_message STA 1554
read_constraints constraints/$level.func.sdc
use_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# first global route, kept even where it overflows, since its congestion is what is judged
utl::teeStringBegin
global_route -congestion_report_file $build_dir/5_groute_congestion.rpt -congestion_iterations $congestion_iterations \
  -allow_congestion -verbose
set log [utl::teeStringEnd]
set overflow [lindex [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*$} $log] end]
if {$overflow eq ""} {
  set overflow -
}

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 > $build_dir/5_groute_paths.txt
report_worst_slack -max -digits 1
report_tns -digits 1

# M6 over slice 3: the east-west wires that cross cuts at a tenth, a half and nine tenths of its
# width, against the M6 tracks over its height, raw and as the router's adjustment leaves them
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
set usable [expr {int($tracks * (1 - $routing_adjustment))}]
set lines [list [format "M6 over u_slice3, %.1f um high: %d tracks, %d after the %.2f adjustment" \
  [expr {([$slice yMax] - [$slice yMin]) / 1000.0}] $tracks $usable $routing_adjustment]]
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
  lappend lines [format "x = %.1f um: %d wires, %.1f%% of the tracks, %.1f%% after adjustment" \
    [expr {$cut / 1000.0}] $crossing [expr {100.0 * $crossing / $tracks}] [expr {100.0 * $crossing / $usable}]]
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
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]] -width 800 \
  $build_dir/5_groute_congestion_m6.png

write_note groute $overflow
write_db $build_dir/5_groute.odb
