source flow/common.tcl

read_libraries slow
foreach file [block_libraries slow] {
  read_liberty $file
}
read_db $build_dir/2_floorplan.odb

# scan twins under the same names
# SDFH has only QN, as DFFHQN has, so the function is kept and each chain inverts at every stage.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops to scan flops"

# only the reset synchronizer stays off the chains: its flops are the ones that rst_n clears
set reset_net [[$block findBTerm rst_n] getNet]
set synchronizer {}
foreach iterm [$reset_net getITerms] {
  lappend synchronizer [[$iterm getInst] getName]
}
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match {SDFH*} [$master getName]] &&
      ![string match {ICG*} [$master getName]] && [$inst getName] ni $synchronizer} {
    lappend left "[$inst getName] ([$master getName])"
  }
}
if {[llength $left]} {
  utl::error FLW 30 "[llength $left] registers have no scan twin, first: [lindex $left 0]"
}
puts "reset synchronizer off the chains: [join $synchronizer {, }]"

# the shift mode's constraints must name only what exists, temp_word as in the floorplan
suppress_message STA 1554
read_constraints constraints/$level.shift.sdc

write_note scan
write_db $build_dir/2_scan.odb
