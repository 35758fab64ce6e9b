set block [ord::get_db_block]

# core ports, channel 0 (core 2S) on the west half, each bus in ascending bit order as on the
# top's south edge
set names {}
foreach channel {0 1} {
  foreach bus {cmd_valid cmd_fire cmd_data cmd_ready wb_valid wb_data wb_reg wb_thread} {
    lappend names {*}[bus_bits ch${channel}_$bus]
  }
}
place_edge_pins [dict get $pin_edges cores] $names

# queue buses facing the top's M6 route, issue at the north beside the memories' read side,
# results below
set names {}
foreach bus {iss_valid iss_data iss_credit queue_space res0_valid res0_data res0_tag res1_valid res1_data res1_tag} {
  lappend names {*}[bus_bits $bus]
}
place_edge_pins [dict get $pin_edges queue] [lreverse $names]

# clock, reset, scan and issue control below the memories
set names {}
foreach port {clk rst_n scan_en test_mode scan_in scan_out preferred_target issue_stop issue_oldest} {
  lappend names {*}[bus_bits $port]
}
set lowest_memory [lindex [lsort -real [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMin] / 1000.0 : 1e9}
}]] 0]
place_edge_pins [dict get $pin_edges control] $names 2.0 [expr {$lowest_memory - $macro_halo}]
