source flow/common.tcl
source flow/repair.tcl

# setup is repaired at the slow corner and hold at the fast one, in one session
define_corners slow fast
foreach corner {slow fast} {
  foreach file [concat [corner_libraries $corner $vt_list] $macro_libraries [block_libraries $corner]] {
    read_liberty -corner $corner $file
  }
}
read_db $build_dir/4_place.odb

# temp_word as in the floorplan
suppress_message STA 1554
read_constraints constraints/$level.func.sdc
use_routing_layers
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
keep_flops_on_first_flavour
restrict_repair_cells

# The partitions and the sensor come off the clock net before the tree is built. The tree builder
# would put them on a macro tree of their own, balanced against the registers only on average.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set block_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend block_clocks $iterm
  }
}
foreach iterm $block_clocks {
  $iterm disconnect
}

# tree, its buffers and the repeaters on its long wires in the first flavour
set other_flavour_buffers [get_lib_cells [lmap vt [lrange $vt_list 1 end] {string cat BUF*_ASAP7_75t_ [dict get $vt_suffix $vt]}]]
set_dont_use $other_flavour_buffers
set clock_root_buffer BUFx24_ASAP7_75t_$primary_suffix
set clock_buffers [list BUFx12f_ASAP7_75t_$primary_suffix]
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 30 \
  -balance_levels \
  -repair_clock_nets
set_propagated_clock [all_clocks]
unset_dont_use $other_flavour_buffers
set clock_net [$clock_port getNet]

# a clock buffer at a place, fed from a net, driving the given pins on a net of its own
set clock_buffer_master [$db findMaster [lindex $clock_buffers 0]]
proc clock_buffer {name input_net loads x y} {
  global clock_buffer_master
  return [drive_loads $clock_buffer_master $name ${name}_net CLOCK $input_net $loads $x $y]
}

# the clock's arrival at a pin in ps, midway between early and late
proc clock_arrival_at {pin_name corner} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  return [expr {[dict get $times clk $corner] * 1e12}]
}

# sensor: a buffer beside its clock pin, fed from the net that feeds the nearest leaf buffer of the
# ungated register tree, so that its alarm launches with the flops there
set leaf_drivers [ungated_leaf_drivers $clock_net]
set partition_clocks {}
foreach iterm $block_clocks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne $sensor_name} {
    lappend partition_clocks $iterm
    continue
  }
  lassign [$iterm getAvgXY] found x y
  lassign [nearest_instance $leaf_drivers $x $y] distance leaf
  clock_buffer [$inst getName]_clock_buffer [[$leaf findITerm A] getNet] [list $iterm] $x [expr {$y - 2000}]
  puts "[$inst getName]: clock buffer beside its pin, fed with [$leaf getName] from [expr {$distance / 1000.0}] um"
}

# Each partition's boundary registers are clocked a fixed time after its clock pin, which its views
# give as the earliest, mean and latest clock arrival at the registers next to its ports; the
# partition's pin must be reached that much before the top's own registers. The timing model's
# clock tree path figures span every clock pin, the memories' too, and are not used (the slice's
# slow view of its finished layout: 194 to 317 ps, against 218 to 276 ps at its port registers).
proc view_insertion {file} {
  if {![file exists $file]} {
    utl::error FLW 60 "$file is missing"
  }
  set handle [open $file]
  set text [string trim [read $handle]]
  close $handle
  if {$text eq "none"} {
    return {}
  }
  if {[llength $text] != 4 || ![string is double -strict [lindex $text 1]]} {
    utl::error FLW 62 "$file: '$text' is not min, mean, max and count"
  }
  lassign $text min mean max
  return [dict create min $min mean $mean max $max]
}

set view_paths {}
foreach name $partition_names {
  foreach corner {slow fast} {
    dict set view_paths $name $corner [view_insertion build/$name/views/${name}_$corner.clock]
  }
}

# a partition without a tree in its views is fed but not balanced
set insertions {}
foreach iterm $partition_clocks {
  set inst [$iterm getInst]
  set name [[$inst getMaster] getName]
  if {![dict size [dict get $view_paths $name slow]] || ![dict size [dict get $view_paths $name fast]]} {
    utl::warn FLW 61 "[$inst getName]: the $name views have no clock tree, so its clock is not balanced"
    continue
  }
  foreach corner {slow fast} {
    dict set insertions [$inst getName] $corner [dict get $view_paths $name $corner mean]
  }
}

# Each partition clock runs from a buffer beside the clock port along the top of the south strip,
# then north up the channel west of the partition, to a buffer beside its pin, with a buffer at
# most every 80 um between.
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 + 2000}]
set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set strip_y [expr {[[[[lindex $partition_clocks 0] getInst] getBBox] yMin] - 1500}]
set repeater_pitch 80000
set chain_heads {}
foreach iterm $partition_clocks {
  set name [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set channel_x [expr {$pin_x - 2000}]
  set across [expr {abs($channel_x - $port_x)}]
  set length [expr {$across + abs($pin_y - $strip_y) + abs($strip_y - $port_y)}]
  set count [expr {max(1, int(ceil($length / double($repeater_pitch))))}]
  set loads [list $iterm]
  for {set index $count} {$index >= 0} {incr index -1} {
    set along [expr {$length * $index / double($count)}]
    set rise [expr {abs($strip_y - $port_y)}]
    if {$along <= $rise} {
      set x $port_x
      set y [expr {$port_y + ($strip_y > $port_y ? 1 : -1) * $along}]
    } elseif {$along <= $rise + $across} {
      set x [expr {$port_x + ($along - $rise)}]
      set y $strip_y
    } else {
      set x $channel_x
      set y [expr {$strip_y + ($along - $rise - $across)}]
    }
    set buffer [clock_buffer ${name}_clock_feed$index $clock_net $loads $x $y]
    set loads [list [$buffer findITerm A]]
  }
  dict set chain_heads $name $buffer
  puts "$name: clock feed of [expr {$count + 1}] buffers over [format %.1f [expr {$length / 1000.0}]] um"
}

# the port registers of the core and accelerator ports
set top_port_registers {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(core|acc)} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend top_port_registers {*}[port_registers [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]]
  }
}
set top_port_registers [lsort -unique $top_port_registers]
puts "[llength $top_port_registers] port registers at the top"

proc port_arrivals {corner} {
  global top_port_registers
  return [register_arrivals $top_port_registers $corner]
}

proc port_mean {corner} {
  set arrivals [port_arrivals $corner]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc partition_errors {} {
  global insertions
  estimate_parasitics -placement
  set errors {}
  set target [port_mean slow]
  dict for {name insertion} $insertions {
    dict set errors $name [expr {[clock_arrival_at $name/clk slow] + [dict get $insertion slow] - $target}]
  }
  puts "partition clocks against the top's port registers:[dict map {name error} $errors {format %.1f $error}]"
  return $errors
}

proc stage_delay {stages} {
  if {![llength $stages]} {
    return 15.0
  }
  set total 0.0
  foreach buffer $stages {
    set total [expr {$total + [clock_arrival_at [$buffer getName]/Y slow] - [clock_arrival_at [$buffer getName]/A slow]}]
  }
  return [expr {$total / [llength $stages]}]
}

# Port registers clocked early against the latest twentieth of them get delay stages in the
# register tree, a stage taken as 17 ps at SS. The tree builder's own level balancing left them
# spread over 82 ps at SS (588.6 to 670.3 ps), with the gated trees of cores 4 and 5 behind a
# repeater on a long wire and the result trees of accelerator port 2 the earliest. Its other
# settings did not narrow that (no delay buffers: 80 ps; no insertion delay: 201 ps; its own wire
# buffering in place of the repair: 122 ps). The partitions' feeds hang on the clock net beside the
# register tree, and the walk ends at each partition.
estimate_parasitics -placement
set arrivals [lsort -real [port_arrivals slow]]
set port_target [lindex $arrivals [expr {[llength $arrivals] * 19 / 20}]]
balance_port_registers $clock_net $top_port_registers $clock_buffer_master 17.0 $port_target

# Delay stages go in front of the register tree until no partition is reached late, then in front
# of each partition's feed until its boundary registers are within half a stage of the mean of the
# top's port registers at the slow corner. Legalization spreads the stages, which stand at the
# clock port, and moved the partitions 3 to 11 ps later, so the balance is made twice. A stage is
# first taken as 15 ps and then as the stages already placed measure.
proc balance_partitions {} {
  global stages tree_stages clock_net chain_heads port_x port_y
  for {set round 0} {$round < 10} {incr round} {
    set errors [partition_errors]
    set worst [tcl::mathfunc::max 0 {*}[dict values $errors]]
    if {$worst <= 0} {
      break
    }
    set count [expr {int(ceil($worst / [stage_delay $stages]))}]
    for {set index 0} {$index < $count} {incr index} {
      set loads {}
      foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ni [dict values $chain_heads]} {
          lappend loads $iterm
        }
      }
      lappend stages [clock_buffer clock_tree_delay$tree_stages $clock_net $loads $port_x $port_y]
      incr tree_stages
    }
  }
  for {set round 0} {$round < 10} {incr round} {
    set errors [partition_errors]
    set stage [stage_delay $stages]
    set added 0
    dict for {name error} $errors {
      set count [expr {int(round(-$error / $stage))}]
      for {set index 0} {$index < $count} {incr index} {
        set head [dict get $chain_heads $name]
        set buffer [clock_buffer ${name}_clock_delay[llength $stages] $clock_net [list [$head findITerm A]] $port_x $port_y]
        dict set chain_heads $name $buffer
        lappend stages $buffer
        incr added
      }
    }
    if {!$added} {
      break
    }
  }
}
set stages {}
set tree_stages 0
balance_partitions
detailed_placement
balance_partitions
puts [format "register tree behind %d delay stages, %d stages in all, %.1f ps each at the slow corner" \
  $tree_stages [llength $stages] [stage_delay $stages]]
detailed_placement

# port budgets follow the tree, so the constraints are read again with it in place
set ::clock_tree_built 1
# scan_en is left free in this session so that it gets buffers and the QN to SI links of the
# shift mode get hold repair; its own paths are constant in both modes and are not timed
read_func_constraints_scan_free

# setup and hold repair at both corners
repair_after_tree 1

global_connect
check_supplies 0
estimate_parasitics -placement

# clock reports, the partitions' registers against the top's
sta::redirect_file_begin $build_dir/5_cts_clock.txt
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
sta::redirect_file_end
set handle [open $build_dir/5_cts_clock.txt a]
foreach corner {slow fast} {
  set top_mean [mean_clock_arrival clk $corner]
  puts $handle [insertion_delay_line $corner]
  set port_arrivals [lsort -real [port_arrivals $corner]]
  puts $handle [format "%s port registers: min %.1f ps, mean %.1f ps, max %.1f ps over %d of %d registers" $corner \
    [lindex $port_arrivals 0] [port_mean $corner] [lindex $port_arrivals end] [llength $port_arrivals] \
    [llength $top_port_registers]]
  foreach iterm $partition_clocks {
    set name [[$iterm getInst] getName]
    set arrival [clock_arrival_at $name/clk $corner]
    set paths [dict get $view_paths [[[$iterm getInst] getMaster] getName] $corner]
    if {![dict size $paths]} {
      continue
    }
    set registers [expr {$arrival + [dict get $paths mean]}]
    set target [port_mean $corner]
    puts $handle [format "%s %s: clock pin at %.1f ps, boundary registers %.1f to %.1f ps after it, at %.1f ps, %+.1f ps from the top's port registers, %+.1f ps from the top's mean" \
      $corner $name $arrival [dict get $paths min] [dict get $paths max] $registers \
      [expr {$registers - $target}] [expr {$registers - $top_mean}]]
  }
}
close $handle
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -digits 3 > $build_dir/5_cts_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -digits 3 >> $build_dir/5_cts_paths.txt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_note cts
write_db $build_dir/5_cts.odb
