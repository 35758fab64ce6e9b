source flow/common.tcl
source flow/repair.tcl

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

restrict_repair_cells

# M2 and M3 carry the pin access and most of the demand. The slice's first detailed route left
# about 1,000 M3 spacing markers after three passes with M3 59% full and M4 and M5 under 30%, so
# there M2 and M3 keep half their tracks for the router and the upper layers take the rest. In the
# queue partition only M5 and M6 cross the row of memories along its north edge, and with 15% of
# them kept back its write data to the memories went round the row (one net of 65 um between its
# pins took 499 um of guides) and its global route read setup -193 ps, against -37 ps with M5 and
# M6 given in full.
dict for {layer adjustment} [dict get {
    adu_slice {M2 0.5 M3 0.45 M4-M5 0.15}
    adu_queue {M2 0.25 M3 0.25 M4 0.15 M5-M6 0.0}} $level] {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Registers that the tree builder hung far from their leaf's driver get clock buffers here, where
# the repairs and the router see them: the slice's finished layout missed clock slew on one
# register (iss_valid_reg/CLK, 110.7 ps at TT against 60), 67 um from its driver, which only the
# ECO stage's leaf buffers mended. The leaves' own clusters span up to 30 um.
buffer_far_clock_leaves 40000 [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$primary_suffix] route_clock_leaf_buffer
detailed_placement

global_route -verbose -congestion_iterations 100 -congestion_report_file $build_dir/5_route_congestion.rpt

# The clock pins' slew limit is 60 ps at TT, which reads about 1.36 times as much at SS on these
# estimates (187 ps at SS here against 137.6 ps at sign-off on the same pin), hence 80 ps.
estimate_parasitics -global_routing
buffer_slow_clock_sinks 80 [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$primary_suffix] route_clock_sink_buffer

# Repair on the global routes. Slew keeps a fifth of its limit: repaired at no margin, the slice's
# finished layout missed slew on 35 pins (up to 0.394 ns at SS against 0.32).
estimate_parasitics -global_routing
repair_design -slew_margin 20
if {[route_repairs]} {
  set overflow congested
} else {
  set overflow [repair_timing_on_routes $build_dir/5_route_congestion.rpt 0]
}
check_placement

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_note groute $overflow
set handle [open $build_dir/5_groute_overflow.txt w]
puts $handle $overflow
close $handle
write_db $build_dir/5_groute.odb
