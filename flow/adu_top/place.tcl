source flow/common.tcl

read_libraries slow
foreach file [block_libraries slow] {
  read_liberty $file
}
read_db $build_dir/3_pdn.odb

# temp_word as in the floorplan
suppress_message STA 1554
read_constraints constraints/$level.func.sdc
use_routing_layers
set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]
check_macros

# synthesis buffers out
remove_buffers

# endpoints that check_setup may call unconstrained
# The first stages of the temperature synchronizers are timed only by the SDC's bound from the
# sensor's temp_word pins, which have no arcs, and a partition's scan outputs have no arcs in views
# taken before its chains are stitched. Both are listed before placement can buffer them. Every
# other endpoint must be constrained.
set block [ord::get_db_block]
set bounded {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        lappend bounded [$bterm getName]
      }
    }
  }
}
foreach iterm [[$block findInst u_sensor] getITerms] {
  if {[string match {temp_word*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend bounded [string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]
      }
    }
  }
}

# global placement
utl::teeStringBegin
global_placement -timing_driven -density $place_density
set log [utl::teeStringEnd]
set overflow [lindex [regexp -all -inline -line {^\s*\d+\s+\|\s+([0-9.]+)\s+\|} $log] end]

# the top's own chains, stitched by placement, both ends of each near the scan pins on the west
# edge: the first chain takes the flops outside the south strip (west margin, channels, north of
# the partitions), topped up from the strip's west end, and the others share the rest of the strip
# in bands from north to south. Each runs east along the upper half of its flops and back west
# along the lower half, so that no chain crosses a partition.
set strip_top [lindex [lsort -integer [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMin] : 1000000000}
}]] 0]
set strip {}
set outside {}
foreach inst [$block getInsts] {
  if {[string match {SDFH*} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    if {$y < $strip_top} {
      lappend strip [list $inst $x $y]
    } else {
      lappend outside [list $inst $x $y]
    }
  }
}
set per_chain [expr {int(ceil(([llength $strip] + [llength $outside]) / double($scan_chains)))}]
set strip [lsort -integer -index 1 $strip]
set top_up [expr {max(0, $per_chain - [llength $outside])}]
set groups [list $outside [lrange $strip 0 [expr {$top_up - 1}]]]
set strip [lsort -integer -decreasing -index 2 [lrange $strip $top_up end]]
set per_band [expr {int(ceil([llength $strip] / double($scan_chains - 1)))}]

proc serpentine {flops} {
  set flops [lsort -integer -decreasing -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  return [lmap flop [concat \
    [lsort -integer -index 1 [lrange $flops 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $flops $half end]]] {lindex $flop 0}]
}

set orders [list [concat [serpentine [lindex $groups 0]] [serpentine [lindex $groups 1]]]]
for {set band 0} {$band < $scan_chains - 1} {incr band} {
  lappend orders [serpentine [lrange $strip [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]]
}

# each synchronizer's second stage follows its first, so that the first stage feeds nothing else
set stitched {}
foreach order $orders {
  set kept {}
  foreach inst $order {
    if {[string match {*.u_sync.data_out_reg} [$inst getName]]} {
      continue
    }
    lappend kept $inst
    if {[string match {*.u_sync.stage1_reg} [$inst getName]]} {
      lappend kept [$block findInst [string map {stage1_reg data_out_reg} [$inst getName]]]
    }
  }
  lappend stitched $kept
}
set orders $stitched

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $orders $chain]

  # scan_out comes straight from a flop whose output feeds no other port and that is no
  # synchronizer's first stage
  for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
    set inst [lindex $order $last]
    set net [[$inst findITerm QN] getNet]
    if {($net eq "NULL" || ![llength [$net getBTerms]]) && ![string match {*.u_sync.stage1_reg} [$inst getName]]} {
      break
    }
  }
  set order [concat [lreplace $order $last $last] [lrange $order $last $last]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  foreach inst $order {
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
  # A tie net that keeps other loads must not keep the port's name either, or the written netlist
  # drives the port from the tie as well as from the chain.
  if {$net ne "NULL" && [$net getName] eq "scan_out\[$chain\]"} {
    $net rename "scan_tie_$chain"
  }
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
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set log [utl::teeStringEnd]
set unconstrained {}
set listing 0
foreach line [split $log \n] {
  if {[regexp {^Warning: There (is|are) \d+ (unconstrained endpoints?|unclocked register)} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    if {$name ni $bounded} {
      lappend unconstrained $name
    }
  } else {
    set listing 0
  }
}
if {[llength $unconstrained]} {
  utl::error FLW 2 "[llength $unconstrained] unconstrained endpoints or unclocked registers, first: [lindex $unconstrained 0]"
}

# port buffers, electrical repair and legal placement
# buffer_ports and repair_design pass over an input under case analysis, and both modes hold
# test_mode constant, so it is free while they run: otherwise its port drives the five partition
# pins across the die unbuffered.
unset_case_analysis [get_ports test_mode]
buffer_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement
optimize_mirroring
check_placement
global_connect
check_supplies
estimate_parasitics -placement

# worst paths, one an endpoint
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $build_dir/4_place_paths.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $build_dir/4_place_paths.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 >> $build_dir/4_place_paths.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_note place $overflow
write_db $build_dir/4_place.odb
