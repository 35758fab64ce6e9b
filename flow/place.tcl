source flow/common.tcl

read_libraries slow
read_db $build_dir/3_pdn.odb
read_constraints constraints/$level.func.sdc
use_routing_layers
set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]
check_macros

# The flops that input ports drive alone (D pin, no other load), each set at the point of the core
# nearest its pin, on the row and site grid, and held there (FIRM) for global placement. Returns them.
proc hold_port_flops_at_pins {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  lassign [$row getOrigin] row_x row_y
  set flops {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    set x [expr {$row_x + int(round(double($x - $row_x) / $site_width)) * $site_width}]
    set y [expr {$row_y + int(round(double($y - $row_y) / $row_height)) * $row_height}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend flops $inst
  }
  return $flops
}

# global placement, without the synthesis buffers
remove_buffers
set routability {}
if {[info exists place_routability_driven] && $place_routability_driven} {
  set_global_routing_layer_adjustment M2-M3 0.25
  set_global_routing_layer_adjustment M4-$max_routing_layer 0.15
  set routability -routability_driven
}
# Every partition input is captured by a flop next to its pin (chapter Partition boundaries, section
# Timing convention), and the port's budget leaves that path about 350 ps. Placed by its loads, the
# queue partition's pin flop of slice3_iss_data[110] stood 161 um east of its pin (global routes of
# 2026-12-24 13:19), where the path missed setup by 19.1 ps on the scaled capacitance after the hold
# repair's delay cell, and each setup repair that took the cell out left hold to the next hold
# repair. A level that sets place_port_flops holds each flop that an input port drives alone at the
# nearest point of the core to its pin during global placement; legalization then moves it as
# little as it must. No level sets it yet: in the queue partition's trial of 2026-12-24 (869 flops
# held) placement read +27.7 ps (+24.0 ps without), but the clock-tree stage's hold repair put 7,103
# delay cells (3,766 without), three of them on the port path of slice3_iss_data[43], which then
# read hold +74.1 ps at FF and setup -54.6 ps at SS on placement estimates, and the global-route
# stage's incremental route after its first slew repair stopped with GRT-0232 (runs/groute_margins.rst).
set port_flops {}
if {[info exists place_port_flops] && $place_port_flops} {
  set port_flops [hold_port_flops_at_pins]
  puts "[llength $port_flops] input ports' flops held at their pins during global placement"
}
utl::teeStringBegin
global_placement -timing_driven {*}$routability -density $place_density
set log [utl::teeStringEnd]
foreach inst $port_flops {
  $inst setPlacementStatus PLACED
}
set overflow [lindex [regexp -all -inline -line {^\s*\d+\s+\|\s+([0-9.]+)\s+\|} $log] end]

# scan chains stitched by placement: equal bands from north to south, each run east along its
# upper half and back west along its lower half, so that both ends come near the west edge; each
# half is walked in 2 um columns, up and down in turn
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match {SDFH*} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -decreasing -index 2 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($scan_chains)))}]
set column_width 2000

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $band] / 2}]
  set upper {}
  set lower {}
  set index 0
  foreach flop $band {
    lassign $flop inst x y
    set column [expr {$x / $column_width}]
    set walk [expr {$column % 2 ? $y : -$y}]
    if {$index < $half} {
      lappend upper [list $inst $column $walk]
    } else {
      lappend lower [list $inst $column $walk]
    }
    incr index
  }
  set order [concat \
    [lsort -integer -index 1 [lsort -integer -index 2 $upper]] \
    [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $lower]]]

  # scan_out must come straight from a flop whose output feeds no other port
  for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
    set net [[[lindex $order $last 0] findITerm QN] getNet]
    if {$net eq "NULL" || ![llength [$net getBTerms]]} {
      break
    }
  }
  set order [concat [lreplace $order $last $last] [lrange $order $last $last]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  puts "scan chain $chain: [llength $order] flops"

  # the tie that held scan_out low goes, with any buffer left on its way
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || [llength $drivers] != 1} {
      break
    }
    set driver [lindex $drivers 0]
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}
check_constrained

# port buffers, electrical repair and legal placement
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement

# the new buffers join the supplies; the grid itself was checked after pdngen
global_connect
check_supplies 0
estimate_parasitics -placement

# worst paths, one an endpoint
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 3 > $build_dir/4_place_paths.txt
set handle [open $build_dir/4_place_worst.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts $handle [format "%8.1f  %s -> %s" [get_property $path slack] $from $to]
}
close $handle
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_note place $overflow
write_db $build_dir/4_place.odb
