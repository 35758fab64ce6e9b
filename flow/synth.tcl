yosys -import
package require json

source flow/platform.tcl
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)

set handle [open designs/$level.json]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]
set period_ps [expr {round([dict get [lindex [dict get $design clocks] 0] period_ns] * 1000)}]

# cells and register files as black boxes, slow corner
set slow_libraries [corner_libraries slow $vt_list]
foreach file [concat $slow_libraries $macro_libraries] {
  read_liberty -lib $file
}

# sources, with the clock gate on the kit's cell
set sources {}
foreach file [dict get $design files] {
  if {[file tail $file] eq "adu_clock_gate.sv"} {
    set file flow/scripts/adu_clock_gate.sv
  }
  lappend sources $file
}
read_slang --top $top {*}$sources
hierarchy -check -top $top

# generic synthesis; ABC runs once, on the kit's cells
synth -top $top -flatten -noabc
opt_clean -purge

# flops keep the names of their registers
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# flops
set seq_library [lindex [corner_libraries slow [lrange $vt_list 0 0]] end]
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_library {*}$dont_use_args
opt

# combinational mapping for delay at the clock period
set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $buffer_cell"
puts $handle "set_load 3.898"
close $handle

set mapping_args {}
foreach file [corner_libraries slow $synth_vt_list] {
  lappend mapping_args -liberty $file
}
abc -D $period_ps -constr $constraints {*}$mapping_args {*}$dont_use_args \
  -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"

# clean up
setundef -zero
splitnets
opt_clean -purge
# a tie cell for each constant bit, so that constant output ports never share a net
hilomap -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y
opt_clean -purge

# reports and netlist
tee -o $build_dir/synth_check.txt check -mapped
set stat_args {}
foreach file [concat $slow_libraries $macro_libraries] {
  lappend stat_args -liberty $file
}
tee -o $build_dir/synth_stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
