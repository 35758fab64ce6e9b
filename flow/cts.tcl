source flow/common.tcl
source flow/repair.tcl

# setup is repaired at the slow corner and hold at the fast one, in one session
define_corners slow fast
foreach corner {slow fast} {
  foreach file [concat [corner_libraries $corner $vt_list] $macro_libraries] {
    read_liberty -corner $corner $file
  }
}
read_db $build_dir/4_place.odb
read_constraints constraints/$level.func.sdc
use_routing_layers

# the kit's clock wire estimate is the thin layers' 51 ohm/um; the trunks run on M5 at 19
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
keep_flops_on_first_flavour
restrict_repair_cells

# The tree builder gives macros a tree of their own, balanced only coarsely against the flops, so
# the memories' clock pins come off the net here and join the register tree afterwards.
set clock_net [[$block findBTerm clk] getNet]
set memory_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend memory_clocks $iterm
  }
}
foreach iterm $memory_clocks {
  $iterm disconnect
}

# tree
set clock_root_buffer BUFx24_ASAP7_75t_$primary_suffix
set clock_buffers [list BUFx12f_ASAP7_75t_$primary_suffix]
# Levels balanced across the clock gates, and small leaf clusters: on the queue partition's
# placement the registers' insertion delay then spread over 56 ps at the slow corner, against 90
# with the default clusters and no level balancing.
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 30 \
  -balance_levels \
  -repair_clock_nets

# Each memory gets a buffer of its own beside its clock pins, driven from the net that feeds the
# nearest leaf buffer of the ungated register tree, so that it is clocked with the flops there. The
# two clock pins load it with 50 fF, hence the root's size.
set leaf_drivers [ungated_leaf_drivers $clock_net]
set memories {}
foreach iterm $memory_clocks {
  dict lappend memories [$iterm getInst] $iterm
}
dict for {memory pins} $memories {
  lassign [[lindex $pins 0] getAvgXY] found x y
  lassign [nearest_instance $leaf_drivers $x $y] distance leaf
  drive_loads [$db findMaster $clock_root_buffer] "[$memory getName]_clock_buffer" "[$memory getName]_clock" CLOCK \
    [[$leaf findITerm A] getNet] $pins $x $y
  puts "[$memory getName]: clock buffer beside its pins, fed with [$leaf getName] from [expr {$distance / 1000.0}] um"
}
detailed_placement

# Boundary registers clocked early get delay stages in the register tree, as at the top, since the
# top's tree can only place the partition as a whole against its own port registers. The target is
# half a stage below the latest of them, so that a lifted register is meant to land within half a
# stage of the target. At the top's target, the latest twentieth,
# the queue partition's input registers at 336 ps took one stage and reached 363 ps, and the hold
# delay that their input ports then needed at FF left setup at -16.2 ps on them. The queue
# partition's stages measured 14.6 to 25.2 ps at SS, 19.1 ps at the median.
set_propagated_clock [all_clocks]
set boundary_registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getNet] eq "NULL" || [regexp {^(clk|scan_|test_mode)} [$bterm getName]]} {
    continue
  }
  lappend boundary_registers {*}[port_registers [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]]
}
set boundary_registers [lsort -unique $boundary_registers]
estimate_parasitics -placement
set arrivals [lsort -real [register_arrivals $boundary_registers slow]]
set stage 19.0
set target [expr {[lindex $arrivals end] - $stage / 2}]
set delay_stages [balance_port_registers $clock_net $boundary_registers [$db findMaster [lindex $clock_buffers 0]] $stage $target]
puts "[llength $boundary_registers] boundary registers, $delay_stages delay stages"

# port budgets follow the tree, so the constraints are read again with it in place
set ::clock_tree_built 1
# scan_en is left free in this session so that the QN to SI links of the shift mode get hold
# repair; its own paths are constant in both modes and are not timed
read_func_constraints_scan_free

# setup and hold repair at both corners
repair_after_tree 0

global_connect
check_supplies 0
estimate_parasitics -placement

# clock and timing reports
sta::redirect_file_begin $build_dir/5_cts_clock.txt
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
sta::redirect_file_end
set handle [open $build_dir/5_cts_clock.txt a]
foreach corner {slow fast} {
  puts $handle [insertion_delay_line $corner]
  set arrivals [lsort -real [register_arrivals $boundary_registers $corner]]
  puts $handle [format "%s boundary registers: min %.1f ps, mean %.1f ps, max %.1f ps over %d registers" $corner \
    [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end] \
    [llength $arrivals]]
}
close $handle
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -digits 3 > $build_dir/5_cts_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -digits 3 >> $build_dir/5_cts_paths.txt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_tns -min -digits 3

write_note cts
write_db $build_dir/5_cts.odb
