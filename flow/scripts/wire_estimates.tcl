# Each signal net's wire capacitance at the slow corner, one line a net (name, wire capacitance in
# fF, load count), on a database's global-route estimates or on an extraction, for comparing the two
# with wire_estimates.py. Every net is written, so that both lists hold the same nets.
#   LEVEL=adu_queue BUILD_DIR=build/adu_queue DATABASE=build/adu_queue/5_groute.odb OUT=estimate.txt \
#     [CAP_SCALE=1.25] openroad -exit flow/scripts/wire_estimates.tcl
#   LEVEL=adu_queue BUILD_DIR=build/adu_queue DATABASE=build/adu_queue/6_final.odb \
#     SPEF=build/signoff/adu_queue/parasitics/SS.spef OUT=extraction.txt openroad -exit flow/scripts/wire_estimates.tcl
source flow/common.tcl
define_corners slow
foreach file [concat [corner_libraries slow $vt_list] $macro_libraries] {
  read_liberty -corner slow $file
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
use_routing_layers
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  if {[info exists ::env(CAP_SCALE)]} {
    set handle [open $platform_dir/setRC.tcl]
    foreach line [split [read $handle] \n] {
      if {[regexp {^set_layer_rc -layer (M[2-9]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
        set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $::env(CAP_SCALE)}]
      }
    }
    close $handle
  }
  estimate_parasitics -global_routing
}
report_worst_slack -max -digits 3
report_tns -digits 3
set handle [open $::env(OUT) w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  utl::teeStringBegin
  report_net -digits 4 [string map {\\ {}} [$net getName]]
  set text [utl::teeStringEnd]
  if {![regexp {Wire capacitance:\s*([0-9.]+(?:e[-+]?[0-9]+)?)} $text -> capacitance]} {
    error "no wire capacitance for [$net getName]"
  }
  puts $handle "[$net getName] $capacitance [expr {[llength [$net getITerms]] - 1}]"
}
close $handle
