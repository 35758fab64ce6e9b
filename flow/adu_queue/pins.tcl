set block [ord::get_db_block]

# slice buses, slice 0 first from the north, facing the top's M6 route over the slices; clock,
# reset, scan and the shared flags sit between slices 1 and 2
set slice_buses {iss_valid iss_data iss_credit res0_valid res0_data res0_tag res1_valid res1_data res1_tag}
set control_ports {clk rst_n scan_en test_mode scan_in scan_out issue_slot queue_space}
set names {}
foreach slice {0 1 2 3} {
  if {$slice == 2} {
    foreach port $control_ports {
      lappend names {*}[bus_bits $port]
    }
  }
  foreach bus $slice_buses {
    lappend names {*}[bus_bits slice${slice}_$bus]
  }
}
place_edge_pins [dict get $pin_edges slices] [lreverse $names]

# accelerator ports, accelerator 0 at the west, under the memory columns
set names {}
foreach accelerator {0 1 2 3} {
  foreach bus {cmd_valid cmd_data cmd_credit res_valid res_data res_credit} {
    lappend names {*}[bus_bits acc${accelerator}_$bus]
  }
}
place_edge_pins [dict get $pin_edges accelerators] $names

# configuration requests and replies over the input FIFOs' strip, west of the first memory column
set names {}
foreach bus {cfg_req_valid cfg_req_data cfg_rep_valid cfg_rep_data cfg_rep_tag} {
  lappend names {*}[bus_bits $bus]
}
set column0 [lindex [lsort -real [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] xMin] / 1000.0 : 1e9}
}]] 0]
place_edge_pins [dict get $pin_edges config] $names 2.0 [expr {$column0 - $macro_halo}]
