source flow/common.tcl

read_libraries slow
read_db $build_dir/2_scan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# grid
source flow/$level/pdn.tcl
pdngen

check_supplies
write_note pdn
write_db $build_dir/3_pdn.odb
