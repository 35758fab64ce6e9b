source flow/common.tcl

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

# flops and the tree's dummy loads stay on the first flavour, whatever placement's repair chose
set db [ord::get_db]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH\w+_ASAP7_75t_)(\w+)$} [[$inst getMaster] getName] -> stem suffix] && $suffix ne $primary_suffix} {
    $inst swapMaster [$db findMaster $stem$primary_suffix]
  }
}
set first_flavour_only {}
foreach vt [lrange $vt_list 1 end] {
  lappend first_flavour_only SDFH*_ASAP7_75t_[dict get $vt_suffix $vt] CKINV*_ASAP7_75t_[dict get $vt_suffix $vt]
}
set_dont_use [concat [lsearch -all -inline -not $dont_use_cells SDF*] $first_flavour_only]

# Hold repair may use the two smaller delay cells, which the platform's xp pattern bars. At about
# 20 ps a stage at the fast corner they meet the scan links in one step, and a port input's need
# is met in steps that cost little setup at the slow corner, where each is two to three times slower.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*}]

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
set leaf_drivers {}
set nets [list $clock_net]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set flops 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set name [[[$load getInst] getMaster] getName]
      if {[string match SDFH* $name]} {
        incr flops
      } elseif {[string match BUF* $name]} {
        set output [[$load getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    if {$flops && $net ne $clock_net} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend leaf_drivers [$iterm getInst]
        }
      }
    }
  }
  set nets $next
}

set memories {}
foreach iterm $memory_clocks {
  dict lappend memories [$iterm getInst] $iterm
}
dict for {memory pins} $memories {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set best {}
  foreach driver $leaf_drivers {
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $driver]
    }
  }
  set leaf [lindex $best 1]
  set buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] "[$memory getName]_clock_buffer"]
  set net [odb::dbNet_create $block "[$memory getName]_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "[$memory getName]: clock buffer beside its pins, fed with [$leaf getName] from [expr {[lindex $best 0] / 1000.0}] um"
}
detailed_placement

# port budgets follow the tree, so the constraints are read again with it in place
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc

# scan_en is left free in this session so that the QN to SI links of the shift mode get hold
# repair; its own paths are constant in both modes and are not timed
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# setup and hold repair at both corners, setup with a margin for the change to extracted wires
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 0
detailed_placement
optimize_mirroring
check_placement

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
  set latencies {}
  dict for {pin corners} [lindex [::clock_arrival::measure clk] 1] {
    dict for {name time} $corners {
      if {$name eq $corner} {
        lappend latencies $time
      }
    }
  }
  set latencies [lsort -real $latencies]
  puts $handle [format "%s insertion delay: min %.1f ps, mean %.1f ps, max %.1f ps over %d registers" $corner \
    [expr {[lindex $latencies 0] * 1e12}] [expr {[mean_clock_arrival clk $corner]}] \
    [expr {[lindex $latencies end] * 1e12}] [llength $latencies]]
}
close $handle
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -digits 3 > $build_dir/5_cts_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -digits 3 >> $build_dir/5_cts_paths.txt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_note cts
write_db $build_dir/5_cts.odb
