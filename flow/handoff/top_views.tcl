source flow/platform.tcl
source flow/adu_top/settings.tcl

# the partitions and the sensor as timing models of the same corner
if {$::env(CORNER) ne "none"} {
  foreach file [block_libraries $::env(CORNER)] {
    read_liberty $file
  }
}

# temp_word as in the floorplan
suppress_message STA 1554

source flow/adu_top/views.tcl
