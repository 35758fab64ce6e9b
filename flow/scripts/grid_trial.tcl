# Trial of a partition's core grid with another M5 strap pitch and width, on its placed database:
# the grid is built again from flow/<level>/pdn.tcl with the M5 stripe's -pitch and -width replaced,
# and OpenROAD's static drop analysis of VDD reports the worst drop at the standard cells and at the
# memories apart, with the number of via stacks from the M2 rails to the M5 straps. It is a trial
# for choosing a grid, not one of the own checks, and its drop is OpenROAD's, not sign-off's.
#
#   LEVEL=adu_slice STRAP_PITCH=4.32 STRAP_WIDTH=0.12 openroad -exit flow/scripts/grid_trial.tcl
source flow/platform.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl
foreach file [concat [corner_libraries slow $vt_list] $macro_libraries] {
  read_liberty $file
}
read_db build/$level/4_place.odb
read_sdc constraints/$level.func.sdc
source $platform_dir/setRC.tcl

set handle [open flow/$level/pdn.tcl]
set grid [read $handle]
close $handle
if {[info exists ::env(STRAP_PITCH)]} {
  set count [regsub -line {^(add_pdn_stripe -grid core -layer M5 .*-pitch )[0-9.]+} $grid "\\1$::env(STRAP_PITCH)" grid]
  set count [expr {$count + [regsub -line {^(add_pdn_stripe -grid core -layer M5 .*-width )[0-9.]+} $grid "\\1$::env(STRAP_WIDTH)" grid]}]
  if {$count != 2} {
    error "flow/$level/pdn.tcl has no core M5 stripe with -pitch and -width to replace"
  }
  pdngen -ripup
  pdngen -reset
  set_voltage_domain -name CORE -power VDD -ground VSS
  eval $grid
  pdngen
}
puts [lindex [regexp -inline -line {^add_pdn_stripe -grid core -layer M5 .*$} $grid] 0]

set stacks 0
foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match VIA23* [[$box getBlockVia] getName]]} {
      incr stacks
    }
  }
}
puts "VDD via stacks from M2 to M5: $stacks"

set voltage 0.7
set_pdnsim_net_voltage -net VDD -voltage $voltage
set file [file join [pwd] build/$level/grid_trial_[expr {[info exists ::env(STRAP_PITCH)] ? "$::env(STRAP_PITCH)_$::env(STRAP_WIDTH)" : "as_built"}].csv]
analyze_power_grid -net VDD -voltage_file $file
set handle [open $file]
gets $handle
set worst [dict create cells $voltage memories $voltage]
while {[gets $handle line] >= 0} {
  lassign [split $line ,] inst pin layer x y value
  set found [[ord::get_db_block] findInst $inst]
  if {$found eq "NULL"} {
    set found [[ord::get_db_block] findInst [string map {\\ {}} $inst]]
  }
  if {$found eq "NULL"} {
    error "no instance $inst in the database"
  }
  set kind [expr {[[$found getMaster] isBlock] ? "memories" : "cells"}]
  if {$value < [dict get $worst $kind]} {
    dict set worst $kind $value
  }
}
close $handle
dict for {kind value} $worst {
  puts [format "worst drop at the %s: %.3f%%" $kind [expr {($voltage - $value) / $voltage * 100}]]
}
