set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc box_um {box} {
  return [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}

# offset of a strap pattern within a grid area that starts at origin, so that the pattern lines up
# with one anchored at anchor
proc phase {anchor origin pitch} {
  set value [expr {fmod($anchor - $origin, $pitch)}]
  return [expr {$value < 0 ? $value + $pitch : $value}]
}

# pdngen stops the core grid's straps short of a macro grid. Where a strap of the macro grid lies on
# the same track, the gap between the two is filled so that the meshes are one. The ground straps on
# M9 under the queue partition's south edge stop 14.5 um short of its grid's, so gaps up to 20 um
# are filled; the gaps around the sensor are wider.
proc bridge_straps {net layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set along_x [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set shapes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
        continue
      }
      if {$along_x} {
        lappend shapes [list [$shape yMin] [$shape yMax] [$shape xMin] [$shape xMax] $swire]
      } else {
        lappend shapes [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax] $swire]
      }
    }
  }
  set shapes [lsort -integer -index 2 $shapes]
  set shapes [lsort -integer -index 1 [lsort -integer -index 0 $shapes]]
  set bridges 0
  set previous {}
  foreach shape $shapes {
    lassign $shape low high start end swire
    if {[llength $previous] && [lindex $previous 0] == $low && [lindex $previous 1] == $high} {
      set gap_start [lindex $previous 3]
      if {$start > $gap_start && $start - $gap_start < 20000} {
        if {$along_x} {
          odb::dbSBox_create $swire $layer $gap_start $low $start $high STRIPE
        } else {
          odb::dbSBox_create $swire $layer $low $gap_start $high $start STRIPE
        }
        incr bridges
      }
      if {$end < [lindex $previous 3]} {
        set end [lindex $previous 3]
      }
    }
    set previous [list $low $high $start $end]
  }
  puts "$net $layer_name: $bridges gaps bridged"
}

# sensor supplies: VDDQ from its own bump, the sense pin on the core grid, ground shared
add_global_connection -net VDDQ -inst_pattern {^u_sensor$} -pin_pattern {^VDDQ$} -power
add_global_connection -net VDD -inst_pattern {^u_sensor$} -pin_pattern {^VSENSE$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDQ

lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
lassign [box_um [[$block findInst u_sensor] getBBox]] sensor_left sensor_bottom sensor_right sensor_top
lassign [box_um [[$block findInst u_queue] getBBox]] queue_left queue_bottom queue_right queue_top

# core grid: rails on M1 and M2, M5 straps where the top has cells, and the M8 and M9 mesh over the
# whole die. The M8 pattern is set so that one VDD and one VSS strap cross the sensor's south half,
# where its VSS and VSENSE straps join them. The north half is left to VDDQ.
set mesh_pitch 10.8
set mesh_width 1.6
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set dense_spacing [expr {$mesh_pitch / 4 - $mesh_width}]
set m8_offset [phase [expr {$sensor_bottom + 1.2}] $core_bottom $mesh_pitch]
set m9_offset [phase [expr {$queue_left + 2.7}] $core_left $mesh_pitch]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5 -nets {VDD VSS}

# south strip: M8 at twice the density over the port registers, with a VSS strap along the south
# edge, so that no cell is more than about 4 um of M5 from either net's M8. The six straps are one
# group ahead of the mesh, because pdngen builds nothing of a later strap set on the same layer
# whose straps fall between those of an earlier set.
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $dense_spacing -pitch [expr {2 * $mesh_pitch}] \
  -offset [expr {$m8_offset - $mesh_pitch / 4}] -number_of_straps 1 -nets {VSS VDD VDD VSS VSS VDD}

add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: their M5 supply pins meet the M8 straps by via stacks of two cuts a layer, which keep the
# stacks to a few M6 tracks each under the buses that run east over the slices
define_pdn_grid -name slices -voltage_domains CORE -macro -cells adu_slice -grid_over_boundary
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078 -max_rows 2

# queue partition: M7 straps over its M6 supply pins, spaced for the signals that cross it on M7,
# and the mesh at twice the density over its memories. Each layer is one group of four straps a
# quarter pitch apart, VDD VDD VSS VSS, whose first VDD and VSS line up with the core grid's. As
# two sets, the second one was silently left out.
define_pdn_grid -name queue -voltage_domains CORE -macro -cells adu_queue -grid_over_boundary
set queue_m8 [phase [expr {$core_bottom + $m8_offset}] $queue_bottom $mesh_pitch]
set queue_m9 [phase [expr {$core_left + $m9_offset}] $queue_left $mesh_pitch]
add_pdn_stripe -grid queue -layer M7 -width 0.544 -spacing 3.776 -pitch 8.64 -offset 2.16 -nets {VDD VSS}
add_pdn_stripe -grid queue -layer M8 -width $mesh_width -spacing $dense_spacing -pitch $mesh_pitch -offset $queue_m8 -nets {VDD VDD VSS VSS}
add_pdn_stripe -grid queue -layer M9 -width $mesh_width -spacing $dense_spacing -pitch $mesh_pitch -offset $queue_m9 -nets {VDD VDD VSS VSS}
add_pdn_connect -grid queue -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid queue -layers {M7 M8}
add_pdn_connect -grid queue -layers {M8 M9} -cut_pitch 0.114

# sensor VSS and VSENSE: M7 straps between the VDDQ straps, down to the M8 pair over the south half
set sensor_strap_pitch 4.8
define_pdn_grid -name sensor_supplies -voltage_domains CORE -macro -cells droop_thermal_sensor -grid_over_boundary
add_pdn_stripe -grid sensor_supplies -layer M7 -width 0.544 -spacing 1.056 -pitch $sensor_strap_pitch -offset 2.1 -nets {VSS VDD}
add_pdn_connect -grid sensor_supplies -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sensor_supplies -layers {M7 M8}

# the north half of the sensor, and all of it on M9, stay clear of VDD and VSS for VDDQ
# The M8 straps stop 4 um short of it, so that their ends leave room for the VDDQ straps.
set obstructions {}
foreach {layer left bottom right} [list \
    M8 [expr {$sensor_left - 4.0}] [expr {$sensor_bottom + 8.8}] [expr {$sensor_right + 4.0}] \
    M9 [expr {$sensor_left - 1.0}] [expr {$sensor_bottom - 1.0}] [expr {$sensor_right + 1.0}]] {
  lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($left * 1000)}] [expr {round($bottom * 1000)}] [expr {round($right * 1000)}] [expr {round($core_top * 1000)}]]
}
pdngen
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach net {VDD VSS} {
  foreach layer {M8 M9} {
    bridge_straps $net $layer
  }
}

# VDDQ on its own straps: M7 over the sensor, M8 over its north half and M9 under its bump, built
# onto the finished grid. VDDQ has no pin yet, so pdngen would trim its M9 straps as loose ends.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDQ
define_pdn_grid -name existing -existing
define_pdn_grid -name sensor_vddq -voltage_domains CORE -macro -cells droop_thermal_sensor -grid_over_boundary
add_pdn_stripe -grid sensor_vddq -layer M7 -width 0.544 -spacing 1.0 -pitch $sensor_strap_pitch -offset 0.5 -nets {VDDQ}
add_pdn_stripe -grid sensor_vddq -layer M8 -width $mesh_width -spacing 1.4 -pitch 3.0 -offset 13.2 -number_of_straps 1 -nets {VDDQ}
add_pdn_stripe -grid sensor_vddq -layer M9 -width $mesh_width -spacing 1.4 -pitch 3.0 -offset 1.5 -nets {VDDQ}
add_pdn_connect -grid sensor_vddq -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sensor_vddq -layers {M7 M8}
add_pdn_connect -grid sensor_vddq -layers {M8 M9} -cut_pitch 0.114
pdngen -skip_trim

# the VDDQ straps on M9 are its pin, under its bump
set vddq [$block findNet VDDQ]
set pin [odb::dbBPin_create [odb::dbBTerm_create $vddq VDDQ]]
[$block findBTerm VDDQ] setSigType POWER
[$block findBTerm VDDQ] setIoType INOUT
foreach swire [$vddq getSWires] {
  foreach shape [$swire getWires] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
      odb::dbBox_create $pin [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
}
$pin setPlacementStatus FIRM

# the shared stage's own pdngen finds only the finished grid
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDQ
define_pdn_grid -name existing -existing
