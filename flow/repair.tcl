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


# Loads of a net that lie more than reach (in DBU) from its driver, gathered in groups of at most
# 12 um around the farthest; each group gets a buffer of its own at its centre, fed from the net.
# Returns the number of buffers added, named with the prefix and a count that goes on from start.
proc buffer_far_loads {net loads reach master prefix start} {
  set block [ord::get_db_block]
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
    set buffer [odb::dbInst_create $block $master $name]
    set group_net [odb::dbNet_create $block ${name}_net]
    $group_net setSigType [$net getSigType]
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $group_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    $buffer setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
    $buffer setPlacementStatus PLACED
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
      set load [sta::sta_to_db_pin $pin]
      set inner [$load getNet]
      set buffer NULL
      foreach iterm [$inner getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      set outer [[$buffer findITerm A] getNet]
      $load disconnect
      $load connect $outer
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $inner
      incr removed
    }
    set pins $kept
    puts [format "%s hold round %d: %d inputs below %.0f ps, %d of them kept a delay cell" $label $round \
      [llength $short] $margin [llength $kept]]
  }
  puts "$label hold: [expr {$total - $removed}] delay cells in front of its inputs, $removed taken out for setup"
  return [expr {$total - $removed}]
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
  set pins [get_pins -of_objects $memories -filter "direction == input && lib_pin_name !~ *clk"]
  return [repair_pin_hold $pins $margin $setup_floor $cell memory]
}
