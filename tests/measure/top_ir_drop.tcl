source tests/measure/common.tcl

set database build/adu_top/6_final.odb
if {[info exists ::env(DATABASE_adu_top)]} {
  set database $::env(DATABASE_adu_top)
}
set out build/checks/measure
if {[info exists ::env(OUT)]} {
  set out $::env(OUT)
}
file mkdir $out

# IR_LOAD=centre puts each partition's whole current at one node near its centre, and IR_LOAD=pins
# leaves it to PSM's own attachment of a block; both are for comparison only
set load spread
if {[info exists ::env(IR_LOAD)]} {
  set load $::env(IR_LOAD)
}
if {$load ni {spread centre pins}} {
  finish FAIL "could not run: IR_LOAD is $load, not spread, centre or pins"
}

# limit
set handle [open signoff/adu_top.limits.toml]
set text [read $handle]
close $handle
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)\s*$} $text -> limit]} {
  finish FAIL "could not run: no ir_drop_pct in signoff/adu_top.limits.toml"
}

# each partition's power from its own whole sign-off run
package require json
set partition_power [dict create]
foreach level {adu_slice adu_queue} {
  if {![info exists ::env(REPORT_$level)]} {
    finish FAIL "could not run: REPORT_$level is not set"
  }
  set path $::env(REPORT_$level)
  if {![file isfile $path]} {
    finish FAIL "could not run: no report $path"
  }
  set handle [open $path]
  set status [catch {json::json2dict [read $handle]} report]
  close $handle
  if {$status} {
    finish FAIL "could not run: $path cannot be read: $report"
  }
  if {[dict exists $report early] && [dict get $report early] eq "true" ||
      [dict exists $report not_run] && "power" in [dict get $report not_run]} {
    finish FAIL "could not run: $path is not from a run that measured power"
  }
  set figure {}
  if {[dict exists $report figures power_mw]} {
    set figure [dict get $report figures power_mw]
  } elseif {[dict exists $report checks power figures power_mw value]} {
    set figure [dict get $report checks power figures power_mw value]
  }
  if {![string is double -strict $figure] || $figure <= 0} {
    finish FAIL "could not run: $path has no power_mw"
  }
  dict set partition_power $level $figure
}

# bump feed points of the sign-off configuration
set handle [open signoff/adu_top.toml]
set lines [split [read $handle] \n]
close $handle
set feeds [dict create VDD {} VSS {}]
set net {}
set number 0
foreach line $lines {
  incr number
  if {[regexp {^sources\.(\w+) = \[$} $line -> net]} {
    continue
  }
  if {$net eq {}} {
    continue
  }
  if {$line eq "\]"} {
    set net {}
  } elseif {[regexp {^\s*\["(\w+)", ([0-9.]+), ([0-9.]+)\],?$} $line -> layer x y]} {
    if {[dict exists $feeds $net]} {
      dict lappend feeds $net [list $layer $x $y]
    }
  } else {
    finish FAIL "could not run: signoff/adu_top.toml line $number not understood: $line"
  }
}

# typical corner, with the partitions' and the sensor's views
set ::env(LEVEL) adu_top
source flow/platform.tcl
source flow/adu_top/settings.tcl
suppress_message STA 1212
suppress_message STA 1554
foreach file [concat [corner_libraries typical $vt_list] $macro_libraries [block_libraries typical]] {
  if {![file exists $file]} {
    finish FAIL "could not run: no timing view $file"
  }
  read_liberty $file
}
if {![file exists $database]} {
  finish FAIL "could not run: no database $database"
}
read_db $database
set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]
read_sdc constraints/adu_top.func.sdc

set supply {}
foreach library [get_libs asap7sc7p5t_*] {
  set conditions [$library default_operating_conditions]
  if {$conditions eq "NULL"} {
    finish FAIL "could not run: [get_property $library name] has no operating conditions"
  }
  set voltage [format %.4f [$conditions voltage]]
  if {$supply ne {} && $voltage != $supply} {
    finish FAIL "could not run: the cell libraries disagree on the supply ($supply and $voltage V)"
  }
  set supply $voltage
}
if {$supply eq {}} {
  finish FAIL "could not run: no cell library gives the supply"
}

# wire resistance as the flow has it
# The platform's table stops at M7, so M8 and M9 take the figures of its extraction rules.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# cell power at the typical corner
# The sign-off power runs the testbench's workload, which this session cannot read, so the top's
# cells take OpenSTA's default activity on the inputs and what propagates from it.
set parasitics [file rootname $database].spef
set top_placed 0
foreach inst [$block getInsts] {
  if {[is_placed_cell $inst] && [$inst isPlaced]} {
    set top_placed 1
    break
  }
}
if {[file exists $parasitics]} {
  read_spef $parasitics
} elseif {$top_placed} {
  estimate_parasitics -placement
}
set_power_activity -input -activity 0.1 -duty 0.5
set scene [sta::cmd_scene]
set placed_power 0.0
set unplaced_power 0.0
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set power [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3]
  if {[$inst isPlaced]} {
    set placed_power [expr {$placed_power + $power}]
  } elseif {$power > 0} {
    set unplaced_power [expr {$unplaced_power + $power}]
    incr unplaced
  }
}
set sensor_power [lindex [sta::instance_power [get_cells u_sensor] $scene] 3]

# feed points must lie on the net's own wires, or PSM would take the nearest node of the net
foreach net {VDD VSS} {
  set feed_layers [lsort -unique [lmap feed [dict get $feeds $net] {lindex $feed 0}]]
  set wires {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] in $feed_layers} {
        lappend wires [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  if {![llength [dict get $feeds $net]]} {
    finish FAIL "could not run: signoff/adu_top.toml has no sources.$net"
  }
  set handle [open $out/top_ir_drop.$net.vsrc w]
  foreach feed [dict get $feeds $net] {
    lassign $feed layer x y
    set u [expr {round($x * $units)}]
    set v [expr {round($y * $units)}]
    set found 0
    foreach wire $wires {
      lassign $wire wire_layer x0 y0 x1 y1
      if {$wire_layer eq $layer && $u >= $x0 && $u <= $x1 && $v >= $y0 && $v <= $y1} {
        set found 1
        break
      }
    }
    if {!$found} {
      finish FAIL "could not run: feed point $layer ($x, $y) lies on no $net wire"
    }
    puts $handle "$x,$y,0.5,[expr {$net eq "VDD" ? $supply : 0.0}]"
  }
  close $handle
}

# partition loads
# PSM draws a block's whole current at one node, which it links to the centre of every pin shape.
# Instead each partition's current is drawn evenly along its supply pins, one load every 2.16 um.
# The pins join the top's grid as wires of the net and the partition's own terminals are
# disconnected, so that those links do not short the pins together.
set step [expr {round(2.16 * $units)}]
set layers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {adu_slice adu_queue}} {
    foreach net {VDD VSS} {
      foreach shape [[$inst findITerm $net] getGeometries] {
        lappend layers [[lindex $shape 0] getName]
      }
    }
  }
}

# load cells come from a LEF of their own, since OpenSTA knows only masters that were read
set handle [open $out/top_ir_drop.loads.lef w]
foreach layer [lsort -unique $layers] {
  set size [expr {double([[[$block getTech] findLayer $layer] getWidth]) / $units}]
  foreach net {VDD VSS} {
    puts $handle "MACRO load_${layer}_$net\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $size BY $size ;"
    puts $handle "  PIN $net\n    DIRECTION INOUT ;\n    USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;"
    puts $handle "    PORT\n      LAYER $layer ;\n        RECT 0 0 $size $size ;\n    END\n  END $net\nEND load_${layer}_$net\n"
  }
}
puts $handle "END LIBRARY"
close $handle
read_lef -library $out/top_ir_drop.loads.lef

set loads [dict create VDD {} VSS {}]
set partitions {}
set partition_total 0.0
foreach inst [$block getInsts] {
  set level [[$inst getMaster] getName]
  if {$level ni {adu_slice adu_queue}} {
    continue
  }
  lappend partitions [$inst getName]
  set partition_total [expr {$partition_total + [dict get $partition_power $level]}]
  if {$load eq "pins"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $partition_power $level] / 1000.0}]
    continue
  }
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach net {VDD VSS} {
    set iterm [$inst findITerm $net]
    set shapes [$iterm getGeometries]
    if {![llength $shapes]} {
      finish FAIL "could not run: [$inst getName] has no $net pin shapes"
    }
    $iterm disconnect
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    set points {}
    foreach shape $shapes {
      lassign $shape layer rect
      odb::dbSBox_create $swire $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
      set master [[$block getDataBase] findMaster load_[$layer getName]_$net]
      set horizontal [expr {[$rect dx] > [$rect dy]}]
      if {$load eq "centre"} {
        set along [expr {$horizontal ? $centre_x : $centre_y}]
        if {$along < ($horizontal ? [$rect xMin] : [$rect yMin]) || $along > ($horizontal ? [$rect xMax] : [$rect yMax])} {
          continue
        }
        set across [expr {$horizontal ? abs([$rect yCenter] - $centre_y) : abs([$rect xCenter] - $centre_x)}]
        if {![llength $points] || $across < [lindex $points 0 0]} {
          set points [list [list $across $master \
            [expr {$horizontal ? $along : [$rect xCenter]}] [expr {$horizontal ? [$rect yCenter] : $along}]]]
        }
        continue
      }
      if {$horizontal} {
        for {set x [expr {[$rect xMin] + $step / 2}]} {$x < [$rect xMax]} {incr x $step} {
          lappend points [list 0 $master $x [$rect yCenter]]
        }
      } else {
        for {set y [expr {[$rect yMin] + $step / 2}]} {$y < [$rect yMax]} {incr y $step} {
          lappend points [list 0 $master [$rect xCenter] $y]
        }
      }
    }
    if {![llength $points]} {
      finish FAIL "could not run: no load point on the $net pins of [$inst getName]"
    }
    set power [expr {[dict get $partition_power $level] / 1000.0 / [llength $points]}]
    set index 0
    foreach point $points {
      lassign $point - master x y
      set half [expr {[$master getWidth] / 2}]
      set name ir_load_[$inst getName]_${net}_[incr index]
      set load_inst [odb::dbInst_create $block $master $name]
      $load_inst setLocation [expr {$x - $half}] [expr {$y - $half}]
      $load_inst setPlacementStatus FIRM
      [$load_inst findITerm $net] connect [$block findNet $net]
      set_pdnsim_inst_power -inst $name -power $power
    }
    dict lappend loads $net [llength $points]
  }
}
if {[llength $partitions] != 5} {
  finish FAIL "could not run: [llength $partitions] partitions in $database, not 5"
}

# solve each net
# The sensor's sense pin draws nothing from VDD, so it is taken off VDD for that net. The sensor's
# own supply returns on VSS.
set sense [[$block findInst u_sensor] findITerm VSENSE]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set results {}
set faults {}
foreach net {VDD VSS} {
  if {$net eq "VDD"} {
    $sense disconnect
  } else {
    $sense connect [$block findNet VDD]
  }
  set voltages $out/top_ir_drop.$net.voltage.csv
  utl::teeStringBegin
  analyze_power_grid -net $net -vsrc $out/top_ir_drop.$net.vsrc -voltage_file $voltages
  set log [utl::teeStringEnd]
  if {![regexp -line {^Worstcase IR drop: (\S+) V} $log -> drop] || ![regexp -line {^Total power\s*: (\S+) W} $log -> drawn]} {
    finish FAIL "could not run: no result from analyze_power_grid on $net"
  }

  # every partition and placed cell must have drawn its current
  set expected [expr {$partition_total + 1000.0 * $placed_power + ($net eq "VSS" ? 1000.0 * $sensor_power : 0.0)}]
  if {abs(1000.0 * $drawn - $expected) > 0.01 * $expected} {
    finish FAIL [format "could not run: %s drew %.1f mW of the %.1f mW expected" $net [expr {1000.0 * $drawn}] $expected]
  }

  # worst node among the sinks, which is where the worst drop of a resistive grid lies
  set handle [open $voltages]
  gets $handle
  set worst {}
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] name - - x y voltage
    set node_drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$worst eq {} || $node_drop > [lindex $worst 0]} {
      set worst [list $node_drop $name $x $y]
    }
  }
  close $handle
  if {$worst eq {}} {
    finish FAIL "could not run: $voltages holds no node"
  }
  lassign $worst node_drop name x y
  if {abs($node_drop - $drop) > 0.01 * $drop + 1e-6} {
    lappend faults [format "%s worst node %.2f mV against PSM's %.2f mV" $net [expr {1000 * $node_drop}] [expr {1000 * $drop}]]
  }
  regexp {^ir_load_([^_]+_[^_]+)_} $name -> name
  set percent [expr {100.0 * $node_drop / $supply}]
  if {$percent > $limit} {
    lappend faults [format "%s %.2f%% over %.1f%%" $net $percent $limit]
  }
  lappend results [format "%s %.2f%% (%.2f mV at %s, %.1f %.1f)" $net $percent [expr {1000 * $node_drop}] $name $x $y]
}

# the verdict
set model [dict get {spread "partitions spread over their supply pins" centre "partitions at one node each" pins "partitions by PSM's block terminals"} $load]
if {$load ne "pins"} {
  append model " ([join [dict get $loads VDD] /] VDD loads)"
}
set power_text [format "partitions %.1f mW, top cells %.1f mW at TT with input activity 0.1" $partition_total [expr {1000.0 * $placed_power}]]
if {$unplaced} {
  lappend faults [format "%d unplaced cells (%.1f mW) drew nothing" $unplaced [expr {1000.0 * $unplaced_power}]]
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
set text "[join $results {, }], limit $limit% of [format %.2f $supply] V; $model; $power_text"
if {[llength $faults]} {
  append text "; [join $faults {; }]"
}
finish $verdict $text
