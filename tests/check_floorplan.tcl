set level $::env(LEVEL)
set settings $::env(SETTINGS)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/$level/4_place.odb"}]

# floorplan and scan targets of each partition; port groups by name pattern
set targets [dict create \
  adu_slice [dict create \
    utilization 54 \
    chains 4 \
    groups [dict create \
      cores {ch*} \
      queue {iss_* res* queue_space*} \
      control {clk rst_n scan_* test_mode preferred_target* issue_stop issue_oldest}] \
    edges [dict create cores south queue east control west]] \
  adu_queue [dict create \
    utilization 52 \
    chains 4 \
    groups [dict create \
      slices {slice*} \
      accelerators {acc*} \
      config {cfg_*} \
      control {clk rst_n scan_* test_mode issue_slot* queue_space*}] \
    edges [dict create slices west accelerators south config north control west]]]
set target [dict get $targets $level]

# routing layers from the locked limits
set handle [open signoff/$level.limits.toml]
set limits [read $handle]
close $handle
regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer

source $settings
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set passed 0
set failed 0
proc faults {found} {
  if {![llength $found]} {
    return none
  }
  return "[llength $found], first: [lindex $found 0]"
}

proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# settings against the targets
result settings/utilization [expr {round($utilization * 100) == [dict get $target utilization]}] \
  "$utilization against [dict get $target utilization]%"
result settings/top_layer [expr {$max_routing_layer eq $top_layer}] "$max_routing_layer against $top_layer"
result settings/supply_layer [expr {$supply_pin_layer eq $top_supply_layer}] "$supply_pin_layer against $top_supply_layer"
result settings/chains [expr {$scan_chains == [dict get $target chains]}] "$scan_chains against [dict get $target chains]"
set wrong {}
dict for {group edge} [dict get $target edges] {
  if {![dict exists $pin_edges $group] || [dict get $pin_edges $group] ne $edge} {
    lappend wrong $group
  }
}
result settings/pin_edges [expr {![llength $wrong]}] "groups on another edge: [faults $wrong]"

# utilization: cells, taps and memories over the core, within 2 points below and 8 above the start
set core [$block getCoreArea]
set area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set measured [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
set start [dict get $target utilization]
result design/utilization [expr {$measured >= $start - 2 && $measured <= $start + 8}] \
  [format "%.1f%% against a start of %d%%" $measured $start]

# keep-outs: no cell within a macro's halo
set halo [expr {round($macro_halo * 1000)}]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      lappend intruders [$inst getName]
    }
  }
}
result design/keepouts [expr {![llength $intruders]}] "cells in halos: [faults $intruders]"

# macros: pins on a track, and on the side that faces the logic, away from the core edge and other macros
set grid [$block findTrackGrid [$tech findLayer M4]]
set tracks [dict create]
foreach y [$grid getGridY] {
  dict set tracks $y 1
}
set wrong {}
foreach macro $macros {
  set box [$macro getBBox]
  set west 0
  set east 0
  set off_track 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      incr west
    } elseif {[$pin xMax] == [$box xMax]} {
      incr east
    }
    if {![dict exists $tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]]} {
      incr off_track
    }
  }
  if {$off_track} {
    lappend wrong "[$macro getName] has $off_track pins off the M4 tracks"
    continue
  }
  if {$west && $east || !$west && !$east} {
    lappend wrong "[$macro getName] has pins on both or neither side"
    continue
  }
  if {$east} {
    set face_x0 [$box xMax]
    set face_x1 [expr {[$box xMax] + 2 * $halo}]
  } else {
    set face_x0 [expr {[$box xMin] - 2 * $halo}]
    set face_x1 [$box xMin]
  }
  if {$face_x0 < [$core xMin] || $face_x1 > [$core xMax]} {
    lappend wrong "[$macro getName] faces the core edge"
    continue
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$other_box xMin] < $face_x1 && [$other_box xMax] > $face_x0 &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend wrong "[$macro getName] faces [$other getName]"
    }
  }
}
result design/macro_orientation [expr {![llength $wrong]}] "[llength $macros] macros, faults: [faults $wrong]"

# pin sides and layers, as the settings give them
set die [$block getDieArea]
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set group ""
  dict for {candidate patterns} [dict get $target groups] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set group $candidate
      }
    }
  }
  if {$group eq ""} {
    lappend wrong "$name belongs to no group"
    continue
  }
  if {![dict exists $pin_edges $group]} {
    lappend wrong "$name has no edge in the settings"
    continue
  }
  set edge [dict get $pin_edges $group]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      switch $edge {
        south {set ok [expr {[$box yMin] == [$die yMin]}]}
        north {set ok [expr {[$box yMax] == [$die yMax]}]}
        west {set ok [expr {[$box xMin] == [$die xMin]}]}
        east {set ok [expr {[$box xMax] == [$die xMax]}]}
      }
      set layer [[$box getTechLayer] getName]
      if {!$ok} {
        lappend wrong "$name is not on the $edge edge"
      } elseif {[lsearch [dict get $pin_layers $edge] $layer] < 0} {
        lappend wrong "$name is on $layer"
      }
    }
  }
}
result design/pins [expr {![llength $wrong]}] "misplaced pins: [faults $wrong]"

# routing layers: the block's top signal layer as set, and supply pins on the top supply layer
set top_level [$block getMaxRoutingLayer]
result design/top_layer [expr {$top_level == [[$tech findLayer $max_routing_layer] getRoutingLevel]}] \
  "the block routes up to [[$tech findRoutingLayer $top_level] getName] against $max_routing_layer set"
set wrong {}
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $top_supply_layer} {
          lappend wrong "$net on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}
result design/supply_pins [expr {![llength $wrong]}] "supply pins off $top_supply_layer: [faults $wrong]"

# scan chains: from each scan_in through buffers, SI and QN to its scan_out, every scan flop once
proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend loads {*}[next_loads [$output getNet]]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

set on_chain [dict create]
set wrong {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    set next {}
    foreach load [next_loads $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          lappend next $load
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend next $load
      }
    }
    if {[llength $next] != 1} {
      lappend wrong "chain $chain forks or breaks after $length flops"
      break
    }
    if {[string match *dbBTerm* [lindex $next 0]]} {
      break
    }
    set flop [[lindex $next 0] getInst]
    if {[dict exists $on_chain [$flop getName]]} {
      lappend wrong "chain $chain meets [$flop getName] twice"
      break
    }
    dict set on_chain [$flop getName] $chain
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  puts "chain $chain: $length flops"
}
foreach inst $cells {
  if {[string match {SDFH*} [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    lappend wrong "[$inst getName] is on no chain"
  }
  if {[[$inst getMaster] isSequential] && ![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
    lappend wrong "[$inst getName] is no scan flop"
  }
}
result design/scan_chains [expr {![llength $wrong]}] "[dict size $on_chain] flops on $scan_chains chains, faults: [faults $wrong]"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
