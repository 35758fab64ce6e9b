source tests/measure/common.tcl

set block [open_block $::env(DATABASE_adu_top)]
set die [$block getDieArea]

# spine order: core 0 to 7, then accelerator 0 to 3, each port as the port list gives it
proc bits {name width} {
  if {$width == 1} {
    return [list $name]
  }
  set names {}
  for {set index 0} {$index < $width} {incr index} {
    lappend names "$name\[$index\]"
  }
  return $names
}
set expected {}
for {set core 0} {$core < 8} {incr core} {
  foreach {port width} {cmd_valid 1 cmd_ready 1 cmd_data 128 wb_valid 1 wb_data 64 wb_reg 6 wb_thread 3} {
    lappend expected {*}[bits core${core}_$port $width]
  }
}
for {set accelerator 0} {$accelerator < 4} {incr accelerator} {
  foreach {port width} {cmd_valid 1 cmd_ready 1 cmd_data 128 res_valid 1 res_data 80 res_credit 1} {
    lappend expected {*}[bits acc${accelerator}_$port $width]
  }
}
set west_expected [concat clk rst_n scan_en test_mode [bits scan_in 24] [bits scan_out 24]]

# every signal pin by edge, south ones with their position and layer
set south {}
set west {}
set elsewhere {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    lappend elsewhere "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[$box yMin] == [$die yMin]} {
    lappend south [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [[$box getTechLayer] getName]]
  } elseif {[$box xMin] == [$die xMin]} {
    lappend west $name
  } else {
    lappend elsewhere $name
  }
}

set faults {}
set south [lsort -integer -index 1 $south]
set names [lmap pin $south {lindex $pin 0}]
if {[llength $names] != [llength $expected]} {
  lappend faults "[llength $names] pins on the south edge, not [llength $expected]"
}
set index 0
foreach pin $south {
  lassign $pin name x layer
  set want [lindex $expected $index]
  if {$name ne $want} {
    lappend faults "south pin $index is $name, not $want"
  }
  set want_layer [expr {$index % 2 ? "M7" : "M5"}]
  if {$layer ne $want_layer} {
    lappend faults "$name is on $layer, not $want_layer"
  }
  incr index
}
if {[lsort $west] ne [lsort $west_expected]} {
  set missing [lmap name $west_expected {expr {$name in $west ? [continue] : $name}}]
  set extra [lmap name $west {expr {$name in $west_expected ? [continue] : $name}}]
  lappend faults "west edge misses [list $missing] and has [list $extra]"
}
if {[llength $elsewhere]} {
  lappend faults "pins on no edge that the plan names: [lrange $elsewhere 0 4]"
}

if {[llength $faults]} {
  finish FAIL "[llength $faults] faults, first: [join [lrange $faults 0 2] {; }]"
}
finish PASS "[llength $south] south pins in spine order, alternating M5 and M7; [llength $west] west pins"
