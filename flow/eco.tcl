source flow/common.tcl
source flow/repair.tcl

# Repairs on the routed database: slew, setup and hold on the extracted wires, each new or changed
# cell placed without moving the others, and only the nets whose pins changed routed again, with
# further router passes over the markers that the route left.
#
# The stage runs in rounds (ECO_ROUND): the first on the route stage's database, the second on the
# first's. The first round judges the nets that it changes on placement estimates (see below), and
# its routes differ: on the slice's layout its repairs read hold met (+5.0 ps), and the finished
# layout's extraction read -14.7 ps on a scan link whose two hold buffers it had placed. The second
# round reads those wires' extraction.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set source_stage [dict get {1 5_route 2 5_eco} $eco_round]
set stage [dict get {1 5_eco 2 5_eco2} $eco_round]

# the top reads its partitions' and the sensor's views as well
define_corners slow fast
foreach corner {slow fast} {
  set files [concat [corner_libraries $corner $vt_list] $macro_libraries]
  if {$level eq "adu_top"} {
    lappend files {*}[block_libraries $corner]
  }
  foreach file $files {
    read_liberty -corner $corner $file
  }
}
if {$level eq "adu_top"} {
  # temp_word as in the floorplan
  suppress_message STA 1554
}
read_db $build_dir/$source_stage.odb
set ::clock_tree_built 1
read_func_constraints_scan_free
use_routing_layers
set_wire_rc -clock -layer M5

restrict_repair_cells

# The repairs read the routed wires' extraction, and a net that a repair changes its placement
# estimate (see below). On placement estimates alone the slice's ECO stage read 79 ps better than
# its extraction and left setup at -41 ps (runs/eco_pass.rst). The setup margin covers a changed
# net's estimate against its route and the gap between this extraction and sign-off's. Hold gets
# the 5 ps by which a partition's hold reads worse in flat timing than alone. Slew keeps a fifth of
# its limit, since the router's detours lengthen the changed nets.
set setup_margin 10
set hold_margin 5
set slew_margin 20

# What a level's rounds repair. "all" is every repair below. "input hold" is the hold margin on the
# input ports' registers alone (repair_input_hold, flow/repair.tcl), on the constraints read again
# on the extracted wires: the slice's whole run of 2026-12-24 00:17 missed only hold, by 0.9 ps at FF
# on 3 input ports' paths, where its global-route stage had read each of them above its 6 ps
# margin, on a reference register chosen before any wire was estimated. Its round of all repairs
# on the layout of 12:21 changed 812 nets, and their route did not converge. Neither did this
# round's on the layout of 2026-12-24 00:10 (34 nets changed; 1,151 markers after the router's
# first pass, 1,145 partway through its second, when it was stopped), so the slice finishes from its
# route stage (Makefile, ECO_LAST_adu_slice).
set eco_scope [dict get {adu_slice {input hold} adu_queue all adu_top all} $level]
set input_hold_margin 3

# The router's threads, pinned by level, and its last pass. The slice's router takes 4 threads,
# about 11 GB, so that it fits in memory beside the queue partition's route stage (about 31 GB on
# 11 threads).
set route_threads [dict get {adu_slice 4 adu_queue 11 adu_top 6} $level]
set route_end_iteration [dict get {adu_slice 3 adu_queue 3 adu_top 3} $level]

# The queue partition's route stage ended after the router's first pass in the first full pass
# (47,403 markers). On those wires its ECO route stopped three times with DRT-1231, each time on
# unchanged register pins (D and SI) in its first pass, 10 to 30 minutes in, as the rip-up of that
# pass's markers reached nets whose wires no longer met an access point, and its router then routed
# every net again from the global routes, which replaced the wires that its repairs had read. Its
# route stage now runs ten passes, and this stage reroutes only the changed nets at every level.

set block [ord::get_db_block]
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}
proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# what each cell is and where, and what each net joins, before the repairs
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [inst_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# the routed wires' extraction at both corners, made in a session of its own (see flow/extract.tcl)
set ::env(SOURCE) $build_dir/$source_stage.odb
set ::env(SPEF) $build_dir/${stage}_source.spef
exec openroad -no_init -no_splash -threads 4 -exit flow/extract.tcl > $build_dir/${stage}_extract.log 2>@1
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/${stage}_source.spef
}
file delete $build_dir/${stage}_source.spef

# the global router follows every change from here on, for the changed nets' guides
global_route -start_incremental

# A net that a repair changes is estimated on placement, every other net keeps its extraction.
# OpenROAD's repair_timing takes the detailed-routing source on a routed database, which builds a
# changed net's tree from the global routes, and that stopped the slice's repairs with RSZ-0074
# ('found route to 1 pins, expected 2', a driver and its load in one routing cell), on the saved
# routes and on a fresh global route alike; the routed-database check is therefore answered no for
# the repairs' length.
est::set_parasitics_src placement
rename design_is_routed database_is_routed
proc design_is_routed {args} {
  return 0
}

# Clock leaves that reach far (see buffer_far_clock_leaves), registers more than 25 um from their
# leaf's driver; the global-route stage does the same on its placement
set round_prefix [dict get {1 {} 2 eco2_} $eco_round]
if {$eco_scope eq "all"} {
  set clock_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$primary_suffix]
  buffer_far_clock_leaves 25000 $clock_buffer_master ${round_prefix}clock_leaf_buffer

  # Signal nets whose slew misses its limit on the extracted wires. repair_design below judges every
  # net on its placement estimate, which read the slice's 29-load net9131 (a BUFx24 over about 160 um
  # of wire) as met, where sign-off read 0.382 ns at FF against 0.32. Such a net's loads more than
  # 20 um from its driver get buffers by group; the repairs below then size them.
  set split_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$primary_suffix]
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set slew_report [utl::teeStringEnd]
  set slow_nets [dict create]
  foreach line [split $slew_report \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        continue
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set slow_nets [$net getName] $net
      }
    }
  }
  set split_groups 0
  set split_nets 0
  dict for {net_name net} $slow_nets {
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set iterm
    }]
    set added [buffer_far_loads $net $loads 20000 $split_buffer_master ${round_prefix}slew_split_buffer $split_groups]
    incr split_groups $added
    incr split_nets [expr {$added > 0}]
  }
  puts "[dict size $slow_nets] signal nets miss their slew limit on the extracted wires; $split_nets of\
    them have loads over 20 um from their driver: $split_groups buffers added"

  # timing before the repairs, on the extracted wires
  puts "before the repairs, on the extracted wires:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -violators

  repair_design -slew_margin $slew_margin

  # Port budgets count from the mean clock arrival at the registers (the SDC's reference pin), which
  # is found when the constraints are read. They are read again here, on the extracted wires with
  # the new clock-leaf buffers estimated by the repair above, as sign-off reads them. Read only once,
  # before any parasitics, the slice's input hold read +5 ps in this stage and -25 ps at sign-off,
  # whose reference register is clocked 38 ps before the capturing one.
  read_func_constraints_scan_free
  # Buffer removal merges two nets' global routes, which stopped the queue partition's setup repair
  # with GRT-0703 (no routing segment at a pin position), so buffers are kept.
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
  repair_hold_rounds $hold_margin
} else {
  puts "before the repairs, on the extracted wires:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  read_func_constraints_scan_free
  puts "constraints read again on the extracted wires:"
  report_worst_slack -min -digits 3
  report_checks -path_delay min -format end -group_path_count 10
  repair_input_hold $input_hold_margin 10 HB1xp67_ASAP7_75t_R
}
rename design_is_routed {}
rename database_is_routed design_is_routed
puts "after the repairs, changed nets on placement estimates:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators

# new and resized cells find a legal site; every other cell stays where it is
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# every net whose pins changed, or that reaches a cell that moved or changed, loses its wires
proc net_changes {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [$net getName] $net
    }
  }
  return $nets
}
set changed {}
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set is_changed [expr {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [inst_state $inst]}]
  if {$is_changed} {
    set changed [dict merge $changed [net_changes $inst]]
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $is_changed $inst]
}

# The cells that abut a new or changed cell in its row lose their nets' wires as well. With those
# wires in place the router may find no access point on such a cell's pins, and stops with
# DRT-1231 once a later pass rips one of its nets up.
set neighbours 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set index 1} {$index < [llength $cells]} {incr index} {
    lassign [lindex $cells [expr {$index - 1}]] - left_end left_changed left
    lassign [lindex $cells $index] right_start - right_changed right
    if {$right_start > $left_end || $left_changed == $right_changed} {
      continue
    }
    set changed [dict merge $changed [net_changes [expr {$left_changed ? $right : $left}]]]
    incr neighbours
  }
}
puts "$neighbours unchanged cells abut a new or changed one"
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed [$net getName]]} {
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
}
set destroyed 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "[dict size $changed] nets changed, $destroyed of them lose their wires"

# The queue partition's incremental route stayed in its congestion iterations for over 90 minutes.
# Its demand is about the changed nets' own wire, so it appears to load no other route, and the
# overflow that those nets meet where capacity is blocked does not clear. With three iterations
# its 8,170 rerouted nets took 193 s and kept 2,425 overflow, which is left to the detailed router;
# no detailed route has followed such a global route yet (runs/route_passes.rst). The other
# levels' incremental routes end in minutes with the default.
global_route -end_incremental {*}[dict get {adu_slice {} adu_queue {-congestion_iterations 3 -allow_congestion} adu_top {}} $level]

# Should the router still stop with DRT-1231 (the slice's first ECO route did, in its third pass,
# on the scan pins of two unchanged registers), every net on that pin's cell loses its wires, and
# the route runs again from the start. The queue partition's route stopped so in its first pass
# on two cells, then on two others, each stop some 10 minutes in, so up to ten attempts are made.
global_connect
set_thread_count $route_threads
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build_dir/${stage}_drc.rpt -verbose 1 -droute_end_iter $route_end_iteration} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $log]
  if {![llength $pins] || $attempt == 10} {
    error $message
  }
  foreach {- pin} $pins {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "DRT-1231 on $pin, whose cell is not found"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "[$net getName] loses its wires for a new access point at $pin"
      }
    }
  }
}

set violations 0
if {[file exists $build_dir/${stage}_drc.rpt]} {
  set handle [open $build_dir/${stage}_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
check_antennas -report_file $build_dir/${stage}_antennas.txt

write_note [dict get {1 eco 2 eco2} $eco_round] "- drc $violations"
write_db $build_dir/$stage.odb
