# Flops and the tree's dummy loads stay on the first flavour, whatever placement's repair chose.
proc keep_flops_on_first_flavour {} {
  global primary_suffix
  set db [ord::get_db]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(SDFH\w+_ASAP7_75t_)(\w+)$} [[$inst getMaster] getName] -> stem suffix] && $suffix ne $primary_suffix} {
      $inst swapMaster [$db findMaster $stem$primary_suffix]
    }
  }
}

# Repairs keep flops and clock inverters on the first flavour. Hold repair may use the two smaller
# delay cells, which the platform's xp pattern bars. At about 20 ps a stage at the fast corner they
# meet the scan links in one step, and a port input's need is met in steps that cost little setup at
# the slow corner, where each is two to three times slower.
proc restrict_repair_cells {} {
  global vt_list vt_suffix dont_use_cells
  set first_flavour_only {}
  foreach vt [lrange $vt_list 1 end] {
    lappend first_flavour_only SDFH*_ASAP7_75t_[dict get $vt_suffix $vt] CKINV*_ASAP7_75t_[dict get $vt_suffix $vt]
  }
  set_dont_use [concat [lsearch -all -inline -not $dont_use_cells SDF*] $first_flavour_only]
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*}]
}

# Hold repair in rounds.
# repair_timing -hold ends its passes as soon as it takes back a buffer that cost setup slack below
# the margin, and it then counts only the buffers placed after that one (OpenROAD's RepairHold,
# repairEndHold resets its count on a restore). In the top's clock-tree and global-route stages it
# stopped after 17 buffers with the worst hold at -52 ps, where one more call in a later session
# went on to meet hold. It is therefore called again while the total negative hold slack shrinks.
proc repair_hold_rounds {margin} {
  for {set round 1} {$round <= 8} {incr round} {
    set before [sta::total_negative_slack_cmd min]
    if {[sta::worst_slack_cmd min] >= $margin * 1e-12} {
      break
    }
    repair_timing -hold -hold_margin $margin
    set after [sta::total_negative_slack_cmd min]
    puts [format "hold repair round %d: total negative hold slack %.1f ps, then %.1f ps" $round \
      [expr {$before * 1e12}] [expr {$after * 1e12}]]
    if {$after <= $before} {
      break
    }
  }
}


# A buffer at a place, fed from a net, driving the given pins on a net of its own.
proc drive_loads {master name net_name sig_type input_net loads x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType $sig_type
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The drivers of the register tree's leaves below the clock net, through buffers alone, so that no
# leaf behind a clock gate is among them.
proc ungated_leaf_drivers {clock_net} {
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
  return $leaf_drivers
}

# the instance nearest to a point, with its distance
proc nearest_instance {instances x y} {
  set best {}
  foreach inst $instances {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  return $best
}

# one line of the clock report: the registers' insertion delay at a corner
proc insertion_delay_line {corner} {
  set latencies {}
  dict for {pin corners} [lindex [::clock_arrival::measure clk] 1] {
    lappend latencies [dict get $corners $corner]
  }
  set latencies [lsort -real $latencies]
  return [format "%s insertion delay: min %.1f ps, mean %.1f ps, max %.1f ps over %d registers" $corner \
    [expr {[lindex $latencies 0] * 1e12}] [mean_clock_arrival clk $corner] \
    [expr {[lindex $latencies end] * 1e12}] [llength $latencies]]
}

# The registers that a port's net reaches through buffers and inverters alone, fed from an input or
# feeding an output, as the cross-level skew check counts them.
proc port_registers {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$direction eq "in" && ![$iterm isInputSignal] || $direction eq "out" && ![$iterm isOutputSignal]} {
      continue
    }
    if {[regexp {^(BUF|HB|INV)} $master]} {
      foreach other [$inst getITerms] {
        if {($direction eq "in" ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
          lappend found {*}[port_registers [$other getNet] $direction]
        }
      }
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# the clock's arrival at the named registers in ps, midway between early and late
proc register_arrivals {registers corner} {
  set wanted [dict create]
  foreach register $registers {
    dict set wanted $register 1
  }
  set arrivals {}
  dict for {pin corners} [lindex [::clock_arrival::measure clk] 1] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    if {[dict exists $wanted [$inst getName]]} {
      lappend arrivals [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  if {![llength $arrivals]} {
    utl::error FLW 63 "no clock arrival at the port registers"
  }
  return $arrivals
}

# Port registers clocked early against a target arrival at SS (in ps) get delay stages of the given
# master, each placed as high in the register tree as every port register below it is early, so
# that one buffer serves many. A register gets as many stages as the whole number nearest its lag
# over the given stage delay. Three rounds, each legalized, since legalization moves the stages and
# their loads. Returns the stages added.
proc balance_port_registers {clock_net registers master stage target} {
  set ::port_clock_delays 0
  for {set round 0} {$round < 3} {incr round} {
    set added [port_leaf_balance $clock_net $registers $target $stage $master]
    puts [format "%d delay stages in front of port registers, towards %.1f ps" $added $target]
    if {!$added} {
      break
    }
    detailed_placement
  }
  return $::port_clock_delays
}

# one round of stages below the clock net towards the target arrival in ps at SS
proc port_leaf_balance {clock_net registers target stage master} {
  estimate_parasitics -placement
  set wanted [dict create]
  foreach register $registers {
    dict set wanted $register 1
  }
  set need [dict create]
  dict for {pin corners} [lindex [::clock_arrival::measure clk] 1] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    if {[dict exists $wanted [$inst getName]]} {
      dict set need [$inst getName] [expr {int(round(($target - [dict get $corners slow] * 1e12) / $stage))}]
    }
  }
  set added 0
  foreach load [$clock_net getITerms] {
    if {[$load isInputSignal]} {
      incr added [balance_below $load $need 0 $master]
    }
  }
  return $added
}

# The fewest stages that every port register below a clock input still needs, or "none". The walk
# ends at macros, whose first output is a data pin: the partitions' memories and the top's
# partitions and sensor hang on the tree.
proc subtree_need {iterm need} {
  set inst [$iterm getInst]
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name] || [string match DFF* $name]} {
    if {[dict exists $need [$inst getName]]} {
      return [dict get $need [$inst getName]]
    }
    return none
  }
  if {[[$inst getMaster] isBlock]} {
    return none
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return none
  }
  set least none
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal]} {
      set found [subtree_need $load $need]
      if {$found ne "none" && ($least eq "none" || $found < $least)} {
        set least $found
      }
    }
  }
  return $least
}

proc balance_below {iterm need done master} {
  set least [subtree_need $iterm $need]
  if {$least eq "none"} {
    return 0
  }
  set added 0
  set more [expr {$least - $done}]
  if {$more >= 1} {
    lassign [$iterm getAvgXY] found x y
    set net [$iterm getNet]
    set loads [list $iterm]
    for {set index 0} {$index < $more} {incr index} {
      set name port_clock_delay$::port_clock_delays
      set buffer [drive_loads $master $name ${name}_net CLOCK $net $loads $x $y]
      incr ::port_clock_delays
      set loads [list [$buffer findITerm A]]
    }
    incr added $more
    set done $least
  }
  set inst [$iterm getInst]
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name] || [string match DFF* $name]} {
    return $added
  }
  set output [$inst getFirstOutput]
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal]} {
      incr added [balance_below $load $need $done $master]
    }
  }
  return $added
}

# Repair after the tree on placement estimates, setup with a margin for the change to extracted
# wires. Hold is repaired in one call or in rounds.
proc repair_after_tree {hold_rounds} {
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin 20 -repair_tns 100
  if {$hold_rounds} {
    repair_hold_rounds 0
  } else {
    repair_timing -hold -hold_margin 0
  }
  detailed_placement
  optimize_mirroring
  check_placement
}

# Loads of a net that lie more than reach (in DBU) from its driver, gathered in groups of at most
# 12 um around the farthest; each group gets a buffer of its own at its centre, fed from the net.
# Returns the number of buffers added, named with the prefix and a count that goes on from start.
proc buffer_far_loads {net loads reach master prefix start} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    return 0
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $reach} {
      lappend far [list $iterm $x $y $distance]
    }
  }
  set far [lsort -real -decreasing -index 3 $far]
  set added 0
  while {[llength $far]} {
    lassign [lindex $far 0] seed seed_x seed_y
    set group {}
    set rest {}
    foreach load $far {
      lassign $load iterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= 12000} {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    set far $rest
    set sum_x 0
    set sum_y 0
    foreach load $group {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set name [format "%s%d" $prefix [expr {$start + $added}]]
    drive_loads $master $name ${name}_net [$net getSigType] $net [lmap load $group {lindex $load 0}] \
      [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    incr added
  }
  return $added
}

# Clock leaves whose registers lie more than reach (in DBU) from the leaf's driver get clock buffers
# by group (see buffer_far_loads). The first full pass left 131 ps of clock slew at the typical
# corner in the slice, on a gated leaf whose registers lay up to 33 um from its driver, and 157 ps
# at the top, on leaves of 60 to 160 um, against 60 ps. Returns the number of buffers added.
proc buffer_far_clock_leaves {reach master prefix} {
  set block [ord::get_db_block]
  set far_leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      set registers [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
          continue
        }
        set iterm
      }]
      if {[llength $registers]} {
        lappend far_leaves $net $registers
      }
    }
  }
  set buffers 0
  set reached 0
  foreach {net registers} $far_leaves {
    set added [buffer_far_loads $net $registers $reach $master $prefix $buffers]
    incr buffers $added
    incr reached [expr {$added > 0}]
  }
  puts "$reached clock leaves reach over [expr {$reach / 1000.0}] um: $buffers clock buffers added"
  return $buffers
}

# Register clock pins whose slew on the global routes exceeds the limit (in the library's unit, ps)
# get clock buffers by group (see buffer_far_loads). A gated leaf of nine registers in the slice,
# spread over 40 um around its driver but none of them 40 um from it, read 187 ps at SS here and
# 137.6 ps at TT at sign-off against 60, on three pins. Returns the number of buffers added.
proc buffer_slow_clock_sinks {limit master prefix} {
  set slow [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $limit} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend slow [$iterm getNet] $iterm
    }
  }
  if {![dict size $slow]} {
    return 0
  }
  global_route -start_incremental
  set buffers 0
  dict for {net iterms} $slow {
    incr buffers [buffer_far_loads $net $iterms 0 $master $prefix $buffers]
  }
  detailed_placement
  global_route -end_incremental
  puts "[dict size $slow] clock nets with slew over $limit ps: $buffers clock buffers added"
  return $buffers
}

# Hold margin by delay cells in front of the given input pins alone: each pin whose hold slack is
# below the margin gets one more cell per round. A cell after which the pin's setup slack falls
# below the setup floor (in ps) is taken out again and the pin is left as it was: in the slice a
# delay cell at the end of a 116 um wire to a register-file input took 350 ps at SS, since the wire
# gives it a slow input edge. Returns the number of cells kept.
proc repair_pin_hold {pins margin setup_floor cell label} {
  set block [ord::get_db_block]
  set total 0
  set removed 0
  for {set round 1} {$round <= 8} {incr round} {
    set short {}
    foreach pin $pins {
      set slack [get_property $pin slack_min]
      if {$slack ne "INF" && $slack < $margin} {
        lappend short $pin
      }
    }
    if {![llength $short]} {
      break
    }
    set kept {}
    foreach pin $short {
      set name ${label}_hold$total
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name $name -net_name ${label}_hold_net$total
      incr total
      set setup [get_property $pin slack_max]
      if {$setup eq "INF" || $setup >= $setup_floor} {
        lappend kept $pin
        continue
      }
      set buffer {}
      foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [[$iterm getInst] getName]
        }
      }
      if {$buffer eq ""} {
        error "repair_pin_hold: no delay cell in front of [get_full_name $pin]"
      }
      remove_buffers $buffer
      incr removed
    }
    set pins $kept
    puts [format "%s hold round %d: %d inputs below %.0f ps, %d of them kept a delay cell" $label $round \
      [llength $short] $margin [llength $kept]]
  }
  puts "$label hold: [expr {$total - $removed}] delay cells in front of its inputs, $removed taken out for setup"
  return [expr {$total - $removed}]
}

# The delay cells of repair_pin_hold with the given labels whose loads' setup slack is below the
# floor (in ps) on the present parasitics are taken out. repair_pin_hold judges setup on the
# platform's capacitance, and where the global-route stage scales it for setup, a cell kept so can
# miss there: on the queue partition's global routes of 2026-12-24 02:27 the worst path (setup
# -41.3 ps on the scaled capacitance) ended at a memory's write-data input through a memory delay
# cell of 82.6 ps. All are judged first and then taken out together by the resizer: taken out one
# at a time by odb, with timing read between, the queue partition's stage stopped in OpenSTA's
# required-time search (signal 11, 10:52). Returns the number taken out.
proc release_hold_cells {labels setup_floor} {
  set block [ord::get_db_block]
  set total 0
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set labelled 0
    foreach label $labels {
      if {[string match ${label}_hold* $name]} {
        set labelled 1
      }
    }
    if {!$labelled} {
      continue
    }
    incr total
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set slack [get_property [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]] slack_max]
        if {$slack ne "INF" && $slack < $setup_floor} {
          lappend names $name
          break
        }
      }
    }
  }
  set names [lsort -unique $names]
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  set left [llength [lmap name $names {expr {[$block findInst $name] eq "NULL" ? [continue] : $name}}]]
  if {$left} {
    error "release_hold_cells: $left of [llength $names] delay cells still in place after remove_buffers"
  }
  puts "[join $labels { and }] hold: [llength $names] of $total delay cells taken out below $setup_floor ps of setup"
  return [llength $names]
}

# Scan links get a hold margin from delay cells in front of the scan input alone, which no
# functional path crosses, so setup keeps its slack. The routed levels missed hold by 15 to 66 ps on
# scan links only, after a repair at no margin on estimated wires.
proc repair_scan_hold {margin cell} {
  set flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
  set inputs [get_pins -of_objects $flops -filter "lib_pin_name == SI"]
  return [repair_pin_hold $inputs $margin -1e6 $cell scan]
}

# The memories' data, address and enable inputs, which the memories' views give a hold time of
# their own, get a hold margin the same way. The slice, repaired at no margin on global routes,
# missed hold at sign-off by 11.2 ps on 30 register-file write-data inputs, and nothing else.
proc repair_memory_hold {margin setup_floor cell} {
  set memories [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"]
  if {![llength $memories]} {
    return 0
  }
  set pins [get_pins -of_objects $memories -filter "direction == input && lib_pin_name !~ *clk"]
  return [repair_pin_hold $pins $margin $setup_floor $cell memory]
}

# The repaired nets routed again incrementally. Returns 1 where that ends with congestion
# (GRT-0116), 0 otherwise.
proc route_repairs {} {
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

# The input ports' registers get a hold margin the same way, in front of the register inputs that the
# input ports reach. The slice, whose boundary registers the clock-tree stage clocks later, read
# hold -1 ps on those paths on its global routes and -3.4 ps at FF at sign-off (whole run of
# 2026-12-23 20:12), on 12 endpoints and nowhere else.
proc repair_input_hold {margin setup_floor cell} {
  set pins {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    lappend pins $pin
  }
  puts "input hold: [llength $pins] register inputs from the input ports below $margin ps"
  if {![llength $pins]} {
    return 0
  }
  return [repair_pin_hold $pins $margin $setup_floor $cell input]
}

# The signal layers' capacitance at the given multiple of the platform's values, where it is not
# there already. The global-route stage may scale it for setup (groute_cap_scale). Each layer gets
# the platform's resistance with it: set_layer_rc with -capacitance alone sets the layer's
# resistance to zero, which on the queue partition's global routes of 23:13 read setup +17.8 ps on
# the platform's capacitance, against -43.2 ps with the resistance kept.
proc signal_cap_scale {scale} {
  if {![info exists ::signal_rc_base]} {
    set ::signal_rc_base {}
    set ::signal_cap_now 1.0
    set handle [open $::platform_dir/setRC.tcl]
    foreach line [split [read $handle] \n] {
      if {[regexp {^set_layer_rc -layer (M[2-9]) -resistance (\S+) -capacitance (\S+)} $line -> layer \
          resistance capacitance]} {
        dict set ::signal_rc_base $layer [list $resistance $capacitance]
      }
    }
    close $handle
    if {[lsort [dict keys $::signal_rc_base]] ne {M2 M3 M4 M5 M6 M7}} {
      error "signal_cap_scale: layers [dict keys $::signal_rc_base] in setRC.tcl, not M2 to M7"
    }
  }
  if {$scale == $::signal_cap_now} {
    return
  }
  dict for {layer rc} $::signal_rc_base {
    lassign $rc resistance capacitance
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  set ::signal_cap_now $scale
}

# The functional constraints with the scan enable left free, so that the shift mode's links get
# hold repair: read by the global-route and ECO stages, and again wherever the clock's wires
# change, since the port budgets count from the register nearest the mean clock arrival, found when
# the constraints are read.
proc read_func_constraints_scan_free {} {
  read_constraints constraints/$::level.func.sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# Timing repair on the global routes, with hold margins for the change to extracted wires on the
# scan links, the memories' inputs and the input ports' registers. Hold is repaired in one call or
# in rounds. The global-route stage may give other margins in ps (groute_setup_margin,
# groute_hold_margin, groute_scan_hold_margin, groute_input_hold_margin; 10, 0, 5 and 0 if unset)
# and a capacitance scale for the setup repair (groute_cap_scale, 1 if unset). Hold is repaired on
# the platform's capacitance: the scale fits long wires, and the short nets of hold paths read
# below the estimate at sign-off (flow/groute.tcl).
proc repair_on_routes {hold_rounds} {
  set setup_margin [expr {[info exists ::groute_setup_margin] ? $::groute_setup_margin : 10}]
  set hold_margin [expr {[info exists ::groute_hold_margin] ? $::groute_hold_margin : 0}]
  set scan_hold_margin [expr {[info exists ::groute_scan_hold_margin] ? $::groute_scan_hold_margin : 5}]
  set input_hold_margin [expr {[info exists ::groute_input_hold_margin] ? $::groute_input_hold_margin : 0}]
  set cap_scale [expr {[info exists ::groute_cap_scale] ? $::groute_cap_scale : 1.0}]
  if {$cap_scale != 1.0} {
    signal_cap_scale $cap_scale
  }
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  if {$cap_scale != 1.0} {
    signal_cap_scale 1.0
    estimate_parasitics -global_routing
  }
  if {$hold_rounds} {
    repair_hold_rounds $hold_margin
  } else {
    repair_timing -hold -hold_margin $hold_margin
  }
  repair_scan_hold $scan_hold_margin HB1xp67_ASAP7_75t_R
  repair_memory_hold 20 10 HB1xp67_ASAP7_75t_R
  if {$input_hold_margin > 0} {
    repair_input_hold $input_hold_margin 10 HB1xp67_ASAP7_75t_R
  }
  if {$cap_scale != 1.0} {
    signal_cap_scale $cap_scale
    estimate_parasitics -global_routing
    release_hold_cells {memory input} 10
    signal_cap_scale 1.0
    estimate_parasitics -global_routing
  }
  return [route_repairs]
}

# Timing repair on the global routes until it is met. If the incremental route of the repaired nets
# ends with congestion, the design is routed again in full and repaired once more: the queue
# partition's incremental route after its repairs ended with congestion (GRT-0116) where its first
# route had none, with M2 63% full. A full route moves other nets too (a gated clock leaf of the
# slice took a 40 um detour and left hold at -81 ps), so it is not the first choice. The delay
# cells' legalization moves other cells (up to 18 um in the queue partition, where it left setup at
# -18.9 ps and hold at -9.9 ps on input ports), so the repairs run again while setup or more than
# 1 ps of hold is missed. Returns the overflow, or "congested".
proc repair_timing_on_routes {congestion_report hold_rounds} {
  set overflow 0
  set congested [repair_on_routes $hold_rounds]
  if {$congested} {
    utl::teeStringBegin
    global_route -verbose -congestion_iterations 100 -allow_congestion -congestion_report_file $congestion_report
    set log [utl::teeStringEnd]
    regexp -line {^Total\s.*\s(\d+)\s*$} $log -> overflow
    if {$overflow == 0} {
      set congested [repair_on_routes $hold_rounds]
    }
  }
  set cap_scale [expr {[info exists ::groute_cap_scale] ? $::groute_cap_scale : 1.0}]
  for {set round 2} {!$congested && $overflow == 0 && $round <= 3} {incr round} {
    signal_cap_scale $cap_scale
    estimate_parasitics -global_routing
    set setup [sta::worst_slack_cmd max]
    signal_cap_scale 1.0
    estimate_parasitics -global_routing
    if {$setup >= 0 && [sta::worst_slack_cmd min] >= -1e-12} {
      break
    }
    set congested [repair_on_routes $hold_rounds]
  }
  if {$congested} {
    return congested
  }
  return $overflow
}
