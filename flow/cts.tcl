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

# port budgets follow the tree, so the constraints are read again with it in place
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc

# scan_en is left free in this session so that the QN to SI links of the shift mode get hold
# repair; its own paths are constant in both modes and are not timed
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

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
}
close $handle
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -digits 3 > $build_dir/5_cts_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -digits 3 >> $build_dir/5_cts_paths.txt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_note cts
write_db $build_dir/5_cts.odb
