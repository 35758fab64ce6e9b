source flow/common.tcl

# netlist and constraints
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_libraries slow
read_verilog $build_dir/1_synth.v
link_design $level
read_constraints constraints/$level.func.sdc
check_constrained

# cell area, flops counted at their scan twin's size since the scan stage follows
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline fixed at RTL freeze, against which the starting utilization is only reported
source flow/partitions.tcl
set partition [string map {adu_ {}} $level]
set die_width [set ${partition}_die_width]
set die_height [set ${partition}_die_height]
set core_area [expr {($die_width - 2 * $core_margin_x) * ($die_height - 2 * $core_margin_y)}]
puts [format "cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, utilization %.1f%% (start %.0f%%)" \
  $cell_area $macro_area $die_width $die_height [expr {100 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100 * $utilization}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

set tech [ord::get_db_tech]
$block setMinRoutingLayer [[$tech findLayer $min_routing_layer] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $max_routing_layer] getRoutingLevel]

# macros
source flow/$level/macros.tcl
check_macros

# taps, with rows cut around the macros' halos
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# pins
source flow/$level/pins.tcl

write_note floorplan
write_db $build_dir/2_floorplan.odb
