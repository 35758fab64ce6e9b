# partitions and sensor, placed as macros
set partition_names {adu_slice adu_queue}
set sensor_name droop_thermal_sensor
set block_names [concat $partition_names $sensor_name]

proc block_libraries {corner} {
  global partition_names sensor_name
  set files {}
  foreach name $partition_names {
    lappend files build/$name/views/${name}_$corner.lib
  }
  lappend files macros/${sensor_name}_$corner.lib
  return $files
}

proc block_lefs {} {
  global partition_names sensor_name
  set files {}
  foreach name $partition_names {
    lappend files build/$name/views/$name.lef
  }
  lappend files macros/$sensor_name.lef
  return $files
}

# floorplan
# The south strip holds the port registers and port FIFOs. The north strip over the queue partition
# holds the configuration block, the sensor interface and the sensor with its halo.
set core_margin_x 0.864
set core_margin_y 1.08
set edge_margin 10.8
set channel_width 10.8
set south_strip 17.28
set north_margin 2.16
set north_strip 24.0
set sensor_halo 5.0
set macro_halo 1.08

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# pins
set pin_layers [dict create south {M5 M7} west {M4 M6}]

# power
set bump_pitch 40.0
set bump_pad 16.0

# placement
set place_density 0.60
set scan_chains 4

# global route
# The adjustment is the platform's. The first route stops after a few rounds of rip-up, since its
# congestion is what decides the floorplan.
set routing_adjustment 0.25
set congestion_iterations 10
