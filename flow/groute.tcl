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

set first_flavour_only {}
foreach vt [lrange $vt_list 1 end] {
  lappend first_flavour_only SDFH*_ASAP7_75t_[dict get $vt_suffix $vt] CKINV*_ASAP7_75t_[dict get $vt_suffix $vt]
}
set_dont_use [concat [lsearch -all -inline -not $dont_use_cells SDF*] $first_flavour_only]
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*}]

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

# Repair on the global routes. Slew keeps a fifth of its limit: repaired at no margin, the slice's
# finished layout missed slew on 35 pins (up to 0.394 ns at SS against 0.32).
estimate_parasitics -global_routing
repair_design -slew_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Timing repair on the global routes, with hold margins for the change to extracted wires on the
# scan links and the memories' inputs. The repaired nets are routed again incrementally, and if
# that ends with congestion the design is routed again in full and repaired once more: the queue
# partition's incremental route after its repairs ended with congestion (GRT-0116) where its first
# route had none, with M2 63% full. A full route moves other nets too (a gated clock leaf of the
# slice took a 40 um detour and left hold at -81 ps), so it is not the first choice.
proc repair_on_routes {} {
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 10 -repair_tns 100
  repair_timing -hold -hold_margin 0
  repair_scan_hold 5 HB1xp67_ASAP7_75t_R
  repair_memory_hold 20 10 HB1xp67_ASAP7_75t_R
  global_route -start_incremental
  detailed_placement
  if {[catch {global_route -end_incremental} message]} {
    if {![string match "*GRT-0116*" $message]} {
      error $message
    }
    return 1
  }
  return 0
}
set overflow 0
set congested [repair_on_routes]
if {$congested} {
  utl::teeStringBegin
  global_route -verbose -congestion_iterations 100 -allow_congestion -congestion_report_file $build_dir/5_route_congestion.rpt
  set log [utl::teeStringEnd]
  regexp -line {^Total\s.*\s(\d+)\s*$} $log -> overflow
  if {$overflow == 0} {
    set congested [repair_on_routes]
  }
}

# The delay cells' legalization moves other cells (up to 18 um in the queue partition, where it
# left setup at -18.9 ps and hold at -9.9 ps on input ports), so the repairs run again while setup
# or more than 1 ps of hold is missed.
for {set round 2} {!$congested && $overflow == 0 && $round <= 3} {incr round} {
  estimate_parasitics -global_routing
  if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= -1e-12} {
    break
  }
  set congested [repair_on_routes]
}
if {$congested} {
  set overflow congested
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
