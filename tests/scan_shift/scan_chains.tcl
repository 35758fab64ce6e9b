set level $::env(LEVEL)
set database $::env(DATABASE)
set out $::env(OUT)

# four chains at every level; at the top they are its own logic's, on bits 0 to 3
set chains 4

if {![file exists $database]} {
  puts "FAIL scan_chains/$level: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# chain loads of a net, through buffers and inverters, each with the inversions on its way
proc chain_loads {net inversions} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set step [expr {[string match INV* $master] ? 1 : 0}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$output getNet] [expr {$inversions + $step}]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list $iterm $inversions]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list $bterm $inversions]
    }
  }
  return $found
}

# each chain from scan_in through SI and QN to its scan_out
set faults {}
set on_chain [dict create]
set lines {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend faults "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set inversions 0
  set length 0
  set ended 0
  while {1} {
    set next {}
    foreach load [chain_loads $net $inversions] {
      set object [lindex $load 0]
      if {[string match *dbBTerm* $object]} {
        if {[$object getName] eq "scan_out\[$chain\]"} {
          lappend next $load
        }
      } else {
        lappend next $load
      }
    }
    if {[llength $next] != 1} {
      lappend faults "chain $chain forks or breaks after $length flops ([llength $next] scan loads)"
      break
    }
    lassign [lindex $next 0] object inversions
    if {[string match *dbBTerm* $object]} {
      set ended 1
      break
    }
    set flop [$object getInst]
    if {[dict exists $on_chain [$flop getName]]} {
      lappend faults "[$flop getName] is on chain $chain and chain [dict get $on_chain [$flop getName]]"
      break
    }
    dict set on_chain [$flop getName] $chain
    incr length
    incr inversions
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend faults "chain $chain ends at [$flop getName], whose QN is unconnected"
      break
    }
  }
  if {$ended} {
    lappend lines "$chain $length [expr {$inversions % 2}]"
    puts "chain $chain: $length flops, $inversions inversions"
  }
}

# at the top, each partition's chains pass between its own scan pins and the top's, in the order
# of the integration notes: slice S on bits 4S+4 to 4S+7, the queue partition on 20 to 23; the way
# back from a partition's scan input to the top's port passes buffers and the ECO stage's hold
# delay cells (HB), as the way forward in chain_loads does
proc driving_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set next [$input getNet]
          }
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
}
if {$level eq "adu_top"} {
  set passed 0
  foreach {instance base} {u_slice0 4 u_slice1 8 u_slice2 12 u_slice3 16 u_queue 20} {
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
      lappend faults "no partition $instance"
      continue
    }
    for {set bit 0} {$bit < 4} {incr bit} {
      set top_bit [expr {$base + $bit}]
      set input [$inst findITerm "scan_in\[$bit\]"]
      set output [$inst findITerm "scan_out\[$bit\]"]
      if {$input eq "NULL" || [$input getNet] eq "NULL" || [driving_port [$input getNet]] ne "scan_in\[$top_bit\]"} {
        lappend faults "$instance/scan_in\[$bit\] is not driven from scan_in\[$top_bit\]"
        continue
      }
      set loads {}
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set loads [chain_loads [$output getNet] 0]
      }
      lassign [lindex $loads 0] load inversions
      if {[llength $loads] != 1 || ![string match *dbBTerm* $load] || [$load getName] ne "scan_out\[$top_bit\]" || $inversions % 2} {
        lappend faults "$instance/scan_out\[$bit\] does not reach scan_out\[$top_bit\] alone and upright"
        continue
      }
      incr passed
    }
  }
  puts "$passed partition chains pass through the top's scan pins"
}

# every scan flop on exactly one chain; only the reset synchronizer, whose flops rst_n clears
# through the port buffer, may stay plain
proc reached_from {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lappend found [$inst getName]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[reached_from [$output getNet]]
        }
      }
    }
  }
  return $found
}
set synchronizer {}
set reset_port [$block findBTerm rst_n]
if {$reset_port ne "NULL" && [$reset_port getNet] ne "NULL"} {
  set synchronizer [reached_from [$reset_port getNet]]
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend faults "[$inst getName] is on no chain"
    }
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master] && [$inst getName] ni $synchronizer} {
    lappend faults "[$inst getName] ($master) is no scan flop"
  }
}
puts "$scan_flops scan flops, [dict size $on_chain] on the chains"

# a bad case edits the netlist here, after the chains were read
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

if {[llength $faults]} {
  foreach fault [lrange $faults 0 9] {
    puts "  $fault"
  }
  puts "FAIL scan_chains/$level: [llength $faults] faults"
  exit 1
}

# netlist, chain list, and stubs for memories, partitions and the sensor
file mkdir $out
write_verilog $out/netlist.v

set handle [open $out/chains.txt w]
puts $handle [join $lines \n]
close $handle

set handle [open $out/stubs.v w]
set stubbed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $stubbed} {
    continue
  }
  lappend stubbed [$master getName]
  set widths [dict create]
  set directions [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set index -1
    regexp {^(.*)\[(\d+)\]$} $name -> name index
    dict set directions $name [string tolower [$mterm getIoType]]
    if {![dict exists $widths $name] || $index + 1 > [dict get $widths $name]} {
      dict set widths $name [expr {$index + 1}]
    }
  }
  puts $handle "module [$master getName] ([join [dict keys $widths] {, }]);"
  dict for {name width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $handle "  [dict get $directions $name] $range$name;"
  }
  puts $handle "endmodule\n"
}
close $handle

set width [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set handle [open $out/files.f w]
puts $handle "+define+SCAN_TOP=$level"
puts $handle "+define+SCAN_WIDTH=$width"
puts $handle $out/netlist.v
puts $handle $out/stubs.v
close $handle

puts "PASS scan_chains/$level: [llength $lines] chains, $scan_flops scan flops each on one chain"
