source flow/platform.tcl
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/$level/settings.tcl

# the kit's liberty warns on every output-pin timing group, and every pin forced onto the die edge
# reports its move
suppress_message STA 1212
suppress_message PPL 70

proc read_libraries {corner} {
  global vt_list macro_libraries
  foreach file [concat [corner_libraries $corner $vt_list] $macro_libraries] {
    read_liberty $file
  }
}

proc use_routing_layers {} {
  global platform_dir min_routing_layer max_routing_layer min_clock_layer
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
}

# the nearest track of a layer's preferred direction at or below a coordinate, in um
proc track_below {layer_name value} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set coordinates [$grid getGridY]
  } else {
    set coordinates [$grid getGridX]
  }
  set target [expr {round($value * 1000)}]
  set found [lindex $coordinates 0]
  foreach coordinate $coordinates {
    if {$coordinate > $target} {
      break
    }
    set found $coordinate
  }
  return [expr {$found / 1000.0}]
}

# the bits of a port bus in ascending order, or the scalar port itself
proc bus_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[string match "$name\\\[*" [$bterm getName]]} {
      regexp {\[(\d+)\]$} [$bterm getName] -> index
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 9 "no port $name"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# pins spread evenly over an edge or a stretch of it, in order, the edge's layers taken in turn,
# each on a track; 2 um is kept free at the corners
proc place_edge_pins {edge names {from {}} {to {}}} {
  global pin_layers
  set die [[ord::get_db_block] getDieArea]
  set width [expr {[$die xMax] / 1000.0}]
  set height [expr {[$die yMax] / 1000.0}]
  set length [expr {$edge eq "west" || $edge eq "east" ? $height : $width}]
  if {$from eq {}} {
    set from 2.0
  }
  if {$to eq {}} {
    set to [expr {$length - 2.0}]
  }
  set layers [dict get $pin_layers $edge]
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [track_below $layer [expr {$from + ($index + 0.5) * $step}]]
    switch $edge {
      south {set location [list $along 0]}
      north {set location [list $along $height]}
      west {set location [list 0 $along]}
      east {set location [list $width $along]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# an SDC that names a missing object only warns in OpenSTA, so any warning while reading stops the run
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
  if {[llength $warnings]} {
    utl::error FLW 1 "$sdc: [llength $warnings] constraints match nothing or are ignored, first: [lindex $warnings 0]"
  }
}

proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set log [utl::teeStringEnd]
  if {[regexp -line {^Warning: There (is|are) (\d+) (unconstrained endpoints?|unclocked register)} $log -> verb count kind]} {
    utl::error FLW 2 "$count $kind"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set tracks [dict create]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      utl::error FLW 3 "macro $name is not placed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      utl::error FLW 4 "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 5 "macro $name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        utl::error FLW 6 "macro $name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

    # signal pins on their layer's tracks
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {![dict exists $tracks [$layer getName]]} {
          set track_grid [$block findTrackGrid $layer]
          set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
          set coordinates [expr {$horizontal ? [$track_grid getGridY] : [$track_grid getGridX]}]
          dict set tracks [$layer getName] [list $horizontal [dict create {*}[concat {*}[lmap value $coordinates {list $value 1}]]]]
        }
        lassign [dict get $tracks [$layer getName]] horizontal on_track
        set center [expr {$horizontal ? ([$rect yMin] + [$rect yMax]) / 2 : ([$rect xMin] + [$rect xMax]) / 2}]
        if {![dict exists $on_track $center]} {
          utl::error FLW 10 "macro $name has pin [[$iterm getMTerm] getName] off the [$layer getName] tracks"
        }
      }
    }
  }
}

proc check_supplies {{grid 1}} {
  set block [ord::get_db_block]
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr unconnected
        set example [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {$unconnected} {
    utl::error FLW 7 "$unconnected supply pins are unconnected, first: $example"
  }
  foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL" || ![llength [[$block findNet $net] getBTerms]]} {
      utl::error FLW 8 "supply $net has no block pin"
    }
    if {$grid} {
      check_power_grid -net $net
    }
  }
}

# one status line a run for build/notes.txt
proc write_note {stage {overflow -}} {
  global level build_dir
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  set die [$block getDieArea]
  set wns -
  set tns -
  set hold -
  if {[llength [all_clocks]]} {
    set wns [format %.3f [expr {min(0.0, [sta::worst_slack -max]) / 1000.0}]]
    set tns [format %.2f [expr {[sta::total_negative_slack -max] / 1000.0}]]
    set hold [format %.3f [expr {[sta::worst_slack -min] / 1000.0}]]
  }
  set line [format "%s %-9s %-9s wns %s tns %s hold %s overflow %s area %.0f cells %d util %.1f%% die %.3fx%.3f" \
    [clock format [clock seconds] -format {%Y-%m-%d %H:%M}] $level $stage $wns $tns $hold $overflow \
    $cell_area $cells $utilization [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]]
  puts $line
  set handle [open [file dirname $build_dir]/notes.txt a]
  puts $handle $line
  close $handle
}
