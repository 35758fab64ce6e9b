set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# threshold flavours, the first one gives flops, clock gates, ties and clock buffers
set vt_list {LVT RVT SLVT}
set vt_suffix [dict create LVT L RVT R SLVT SL]
set primary_suffix [dict get $vt_suffix [lindex $vt_list 0]]

# flavours that synthesis maps to; the others are left to repair
set synth_vt_list {LVT}

# liberty by corner
set corner_code [dict create slow SS typical TT fast FF]

proc corner_libraries {corner vts} {
  global lib_dir corner_code
  set code [dict get $corner_code $corner]
  set files {}
  foreach vt $vts {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_$date.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  return $files
}

# the register files have one typical view, used at every corner
set macro_names {fakeregfile_32x46 fakeregfile_128x64}
set macro_libraries {}
set macro_lefs {}
foreach macro $macro_names {
  lappend macro_libraries $lib_dir/$macro.lib
  lappend macro_lefs $platform_dir/lef/$macro.lef
}

# physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_list {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}
set site_name asap7sc7p5t

# DFFHQx4 has no scan twin, so every flop is mapped to DFFHQN and swapped to SDFH later
set dont_use_cells [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*]

set tie_high_cell TIEHIx1_ASAP7_75t_$primary_suffix
set tie_low_cell TIELOx1_ASAP7_75t_$primary_suffix
set clock_gate_cell ICGx1_ASAP7_75t_$primary_suffix
set tap_cell TAPCELL_ASAP7_75t_$primary_suffix
set buffer_cell BUFx2_ASAP7_75t_$primary_suffix

# tapcell distance of the kit
set tap_distance 25

# scan twins of the plain flops
set scan_twins [dict create \
  DFFHQNx1_ASAP7_75t_$primary_suffix SDFHx1_ASAP7_75t_$primary_suffix \
  DFFHQNx2_ASAP7_75t_$primary_suffix SDFHx2_ASAP7_75t_$primary_suffix \
  DFFHQNx3_ASAP7_75t_$primary_suffix SDFHx3_ASAP7_75t_$primary_suffix]
