set block [ord::get_db_block]

proc span {instance} {
  set box [[[ord::get_db_block] findInst $instance] getBBox]
  return [list [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]]
}

# core ports in spine order, the two cores of each slice spread under it
# Each slice has 408 pins, an even number, so M5 and M7 keep alternating from one slice to the next.
foreach slice {0 1 2 3} {
  set names {}
  foreach core [list [expr {2 * $slice}] [expr {2 * $slice + 1}]] {
    foreach bus {cmd_valid cmd_ready cmd_data wb_valid wb_data wb_reg wb_thread} {
      lappend names {*}[bus_bits core${core}_$bus]
    }
  }
  place_edge_pins south $names {*}[span u_slice$slice]
}

# accelerator ports under the queue partition
set names {}
foreach accelerator {0 1 2 3} {
  foreach bus {cmd_valid cmd_ready cmd_data res_valid res_data res_credit} {
    lappend names {*}[bus_bits acc${accelerator}_$bus]
  }
}
place_edge_pins south $names {*}[span u_queue]

# clock, reset, modes and scan on the west edge beside slice 0, the clock at the south end next
# to the port registers
set names {clk rst_n scan_en test_mode}
foreach chain [lsort -integer [lmap name [bus_bits scan_in] {regexp -inline {\d+} $name}]] {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set slice0 [[$block findInst u_slice0] getBBox]
place_edge_pins west $names [expr {[$slice0 yMin] / 1000.0}] [expr {[$slice0 yMax] / 1000.0}]
