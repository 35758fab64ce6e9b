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
