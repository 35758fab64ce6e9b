set measure $::env(MEASURE)

proc finish {verdict figure} {
  global measure
  puts "$verdict measure/$measure: $figure"
  exit [expr {$verdict eq "FAIL" ? 1 : 0}]
}

# a level's block, read into a database of its own, so that one session can hold several levels
proc open_block {file} {
  if {![file exists $file]} {
    finish FAIL "no database $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    source $::env(CASE)
  }
  return $block
}

# standard cells as placed: no macros, taps, fill or decaps
proc is_placed_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
    && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}
