source flow/common.tcl

# netlist and constraints, partitions and sensor by their views
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs [block_lefs]] {
  read_lef $file
}
read_libraries slow
foreach file [block_libraries slow] {
  read_liberty $file
}
read_verilog $build_dir/1_synth.v
link_design $level

# the sensor's temp_word pins have no arcs, so OpenSTA warns that they are no start points and
# still times the bound on them as internal start points
suppress_message STA 1554
read_constraints constraints/$level.func.sdc

set db [ord::get_db]
set block [ord::get_db_block]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

proc snap {value grid} {
  return [expr {$grid * round(ceil($value / $grid - 1e-6))}]
}

lassign [master_size adu_slice] slice_width slice_height
lassign [master_size adu_queue] queue_width queue_height
lassign [master_size $sensor_name] sensor_width sensor_height

# the views placed here must be those of the partitions' recorded outlines
source flow/partitions.tcl
foreach {name width height recorded_width recorded_height} [list \
    adu_slice $slice_width $slice_height $slice_die_width $slice_die_height \
    adu_queue $queue_width $queue_height $queue_die_width $queue_die_height] {
  if {abs($width - $recorded_width) > 0.001 || abs($height - $recorded_height) > 0.001} {
    utl::warn FLW 50 "$name views are $width x $height um, flow/partitions.tcl records $recorded_width x $recorded_height um"
  }
}

# outline
# The slices stand west to east over their cores' pins, and the queue partition closes the east end
# of the core over the accelerator pins. All stand on one south strip for the port registers. The
# configuration block, the sensor interface and the sensor sit north of the queue partition.
# Partitions stand on x multiples of 0.432 um and y multiples of 0.192 um, so that their M4, M5 and
# M6 pins sit on the top's tracks.
set slice_x {}
set x $edge_margin
foreach slice {0 1 2 3} {
  lappend slice_x $x
  set x [snap [expr {$x + $slice_width + $channel_width}] 0.432]
}
set queue_x $x
set partition_y [snap [expr {$core_margin_y + $south_strip}] 0.192]
set die_width [snap [expr {$queue_x + $queue_width + $core_margin_x}] 0.432]
set slice_top [expr {$partition_y + $slice_height + $north_margin}]
set queue_top [expr {$partition_y + $queue_height + $north_strip}]
set die_height [snap [expr {max($slice_top, $queue_top)}] 2.16]
puts [format "die %.3f x %.3f um, ratio %.2f" $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

set tech [ord::get_db_tech]
$block setMinRoutingLayer [[$tech findLayer $min_routing_layer] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $max_routing_layer] getRoutingLevel]

# partitions
foreach slice {0 1 2 3} {
  place_macro -macro_name u_slice$slice -location [list [lindex $slice_x $slice] $partition_y] -orientation R0
}
place_macro -macro_name u_queue -location [list $queue_x $partition_y] -orientation R0

# sensor against the north edge, centred over the queue partition's memories, where the current peaks
set memory_left 1e9
set memory_right -1e9
set handle [open build/adu_queue/views/adu_queue.macros]
foreach line [split [string trim [read $handle]] \n] {
  lassign $line name master left bottom right top
  set memory_left [expr {min($memory_left, $left)}]
  set memory_right [expr {max($memory_right, $right)}]
}
close $handle
set core_top [expr {$die_height - $core_margin_y}]
set sensor_x [expr {0.432 * round(($queue_x + ($memory_left + $memory_right - $sensor_width) / 2) / 0.432)}]
set sensor_y [expr {0.192 * floor(($core_top - $sensor_height) / 0.192)}]
place_macro -macro_name u_sensor -location [list $sensor_x $sensor_y] -orientation R0
check_macros

# sensor halo free of cells
# The sensor's LEF obstructs M1 to M6, so no signal crosses it below M7 without routing blockages.
set sensor [$block findInst u_sensor]
set box [$sensor getBBox]
set halo [expr {round($sensor_halo * 1000)}]
odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
  [expr {[$box xMax] + $halo}] [expr {min([$box yMax] + $halo, round($core_top * 1000))}]

# taps, with rows cut around the macros' halos
# tapcell does not see the blockage, so the taps that it puts inside the sensor's halo are taken out.
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst getMaster] eq [$db findMaster $tap_cell] &&
        [$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      odb::dbInst_destroy $inst
    }
  }
}

# pins
source flow/$level/pins.tcl

write_note floorplan
write_db $build_dir/2_floorplan.odb
