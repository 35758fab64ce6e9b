if {![file exists $::env(DATABASE)]} {
  puts "FAIL: no database $::env(DATABASE)"
  exit 1
}
read_db $::env(DATABASE)

# taps and fill have no function and no timing view; they leave this session's copy only
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $::env(NETLIST)
