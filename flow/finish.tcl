source flow/common.tcl

# the top reads its partitions' and the sensor's views as well, and streams their abstracts, whose
# cells the GDS rule fills in
set stream_lefs $macro_lefs
define_corners slow fast
foreach corner {slow fast} {
  set files [concat [corner_libraries $corner $vt_list] $macro_libraries]
  if {$level eq "adu_top"} {
    lappend files {*}[block_libraries $corner]
  }
  foreach file $files {
    read_liberty -corner $corner $file
  }
}
if {$level eq "adu_top"} {
  set stream_lefs [concat $stream_lefs [block_lefs]]

  # temp_word as in the floorplan
  suppress_message STA 1554
}
read_db $build_dir/$::env(FINISH_SOURCE).odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc

# every row filled so that each well runs on to a tap; fillers only, since the decaps' M1 could
# meet the finished wires. The filler placer matches each gap to its neighbours' threshold implant
# (DPL-0050 with the first flavour alone), so every flavour's fillers are offered.
set fillers {}
foreach vt $vt_list {
  lappend fillers FILLER_ASAP7_75t_[dict get $vt_suffix $vt] FILLERxp5_ASAP7_75t_[dict get $vt_suffix $vt]
}
filler_placement $fillers
check_placement

global_connect
check_supplies

# database, DEF and netlist before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fillers [list $tap_cell]] $build_dir/6_final.v

# run-time layer map for the stream, its LEFs by absolute path since KLayout reads relative ones
# from the DEF's folder
set handle [open $platform_dir/KLayout/asap7.lyt]
set text [read $handle]
close $handle
set lefs {}
foreach file [concat [list $tech_lef] $cell_lefs $stream_lefs] {
  append lefs "<lef-files>[file normalize $file]</lef-files>"
}
regsub {<lef-files>.*</lef-files>} $text $lefs text
regsub {<base-path>.*</base-path>} $text "<base-path>$platform_dir/KLayout</base-path>" text
set handle [open $build_dir/klayout.lyt w]
puts -nonewline $handle $text
close $handle

# routed picture, supplies hidden
save_image -width 480 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build_dir/6_final.png

# extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}

# the port budgets' reference register is found when the constraints are read, so they are read
# again on the extracted wires, as sign-off reads them (read before, the slice's input hold read
# +9.5 ps where sign-off reads -25.4 ps)
read_constraints constraints/$level.func.sdc

# functional timing, then the scan links with scan_en free
report_clock_skew -setup -digits 3 > $build_dir/6_final_clock.txt
report_clock_skew -hold -digits 3 >> $build_dir/6_final_clock.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -digits 3 > $build_dir/6_final_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -digits 3 >> $build_dir/6_final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $build_dir/6_final_paths.txt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
write_note final

unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
puts "scan links: [format %.1f [sta::worst_slack -min]] ps of hold"
report_checks -path_delay min -scenes fast -through [get_pins */SI] -digits 3 > $build_dir/6_final_scan.txt
