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

# Scan links get a hold margin from delay cells in front of the scan input alone, which no
# functional path crosses, so setup keeps its slack. The routed levels missed hold by 15 to 66 ps on
# scan links only, after a repair at no margin on estimated wires.
proc repair_scan_hold {margin cell} {
  set flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
  set inputs [get_pins -of_objects $flops -filter "lib_pin_name == SI"]
  set total 0
  for {set round 1} {$round <= 8} {incr round} {
    set short {}
    foreach pin $inputs {
      set slack [get_property $pin slack_min]
      if {$slack ne "INF" && $slack < $margin} {
        lappend short $pin
      }
    }
    if {![llength $short]} {
      break
    }
    foreach pin $short {
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name scan_hold$total -net_name scan_hold_net$total
      incr total
    }
    puts [format "scan hold round %d: %d scan inputs below %.0f ps" $round [llength $short] $margin]
  }
  puts "scan hold: $total delay cells in front of scan inputs"
}
