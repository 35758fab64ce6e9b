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
read_func_constraints_scan_free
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

# The constraints again, on the estimated clock wires with the sink buffers above: the port budgets
# count from the register nearest the mean clock arrival, which the SDC finds when it is read. Read
# only before the wires were estimated, the slice's input hold read +2.1 ps here and -0.9 ps at FF
# at sign-off (whole run of 2026-12-24 00:17, 3 endpoints), and read again on extracted wires in
# the ECO stage it moved from +0.455 to -1.014 ps.
read_func_constraints_scan_free

# The signal layers' capacitance for the repairs, scaled by level from the platform's values that
# use_routing_layers set. On the queue partition's layout of 2026-12-23 (whole run of 12:18),
# sign-off's extraction read the nets with 10 to 20 fF of estimated wire at 1.22 times their
# global-route estimate and those over 20 fF at 1.23 (medians; flow/scripts/wire_estimates.py), and
# the worst path's last two nets at about 1.5, so that setup read -81.9 ps where these estimates had
# read +3.4 ps. The clock tree's sinks are judged above on the platform's values. The slice, whose
# whole runs met setup, keeps them.
#
# Margins in ps for repair_on_routes (flow/repair.tcl). Until 2026-12-23 23:13 the scale was set
# with the capacitance alone, which set the signal layers' resistance to zero; the queue partition's
# global routes of that run read +23.8 ps so and -43.2 ps with the resistance (flow/repair.tcl,
# signal_cap_scale). With the platform's resistance and capacitance, the run of 12:18 read +3.4 ps on
# these estimates and -81.9 ps at sign-off, and the scale of 1.25 moves that run's worst path by 99
# ps, about the whole gap, so the queue partition's setup repair keeps 10 ps, as the slice's does.
# Its scan links missed hold by 2.2 ps on 24 links at FF in the run of 12:18 with 5 ps, so they get
# 10 ps; hold is repaired on the platform's values. Its functional paths get 3 ps. The slice's input
# ports' registers, clocked later since the clock-tree stage balances the boundary registers, read
# hold -1 ps here and -3.4 ps at FF at sign-off (whole run of 20:12), so they get 6 ps. Its
# functional paths get 2 ps: at no margin the repairs, which run again only while more than 1 ps of
# hold is missed, left -0.64 ps on a path from a pin register with 51 ps of clock skew (21:55).
set groute_cap_scale [dict get {adu_slice 1.0 adu_queue 1.25} $level]
set groute_setup_margin [dict get {adu_slice 10 adu_queue 10} $level]
set groute_hold_margin [dict get {adu_slice 2 adu_queue 3} $level]
set groute_scan_hold_margin [dict get {adu_slice 5 adu_queue 10} $level]
set groute_input_hold_margin [dict get {adu_slice 6 adu_queue 0} $level]
signal_cap_scale $groute_cap_scale

# Repair on the global routes. Slew keeps a fifth of its limit: repaired at no margin, the slice's
# finished layout missed slew on 35 pins (up to 0.394 ns at SS against 0.32).
estimate_parasitics -global_routing
repair_design -slew_margin 20
if {[route_repairs]} {
  set overflow congested
} else {
  set overflow [repair_timing_on_routes $build_dir/5_route_congestion.rpt 0]
}

# Slew once more after the timing repairs, whose buffers and smaller cells the first slew repair
# did not see, and then timing again: on the queue partition's global routes of 2026-12-24 01:14,
# 13 pins missed slew after the timing repairs (up to 0.406 ns at SS against 0.32, as at sign-off
# on its layout of 18:15), and the 24 buffers that mended them moved cells by up to 19.7 um in
# their legalization, after which setup read -41.1 ps and hold -14.1 ps.
# Timing is repaired again only where the slew repair changed a cell.
proc cell_masters {} {
  return [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]
}
if {$overflow eq "0"} {
  signal_cap_scale $groute_cap_scale
  estimate_parasitics -global_routing
  report_check_types -max_slew -max_capacitance -violators
  set masters_before [cell_masters]
  repair_design -slew_margin 20
  set slew_changed [expr {[cell_masters] ne $masters_before}]
  if {[route_repairs]} {
    set overflow congested
  }
  signal_cap_scale 1.0
  if {$slew_changed && $overflow eq "0"} {
    set overflow [repair_timing_on_routes $build_dir/5_route_congestion.rpt 0]
  }
}
signal_cap_scale $groute_cap_scale
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
check_placement

# setup on the scaled capacitance, hold on the platform's
signal_cap_scale $groute_cap_scale
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
signal_cap_scale 1.0
estimate_parasitics -global_routing
report_worst_slack -min -digits 3

write_note groute $overflow
set handle [open $build_dir/5_groute_overflow.txt w]
puts $handle $overflow
close $handle
write_db $build_dir/5_groute.odb
