# times in ps, loads in fF
source /opt/signoff/sdc.tcl

# clock
set period 1176
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register file has a typical view only, used at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# every pin faces a repeater or port register of the top a few um away
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# every pin is registered next to it and the top's wires between partitions carry no register, so
# each side keeps 0.3 of the period and the top's repeated wire gets 0.4: the outside of a pin is 0.7
set outside [at_mean_arrival clk]
set share [expr {0.7 * $period}]

# slices
set_input_delay {*}$outside -max $share [get_ports {slice*_iss_valid slice*_iss_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {slice*_iss_valid slice*_iss_data[*]}]
set_output_delay {*}$outside -max $share [get_ports {slice*_iss_credit slice*_res* queue_space[*]}]
set_output_delay {*}$outside -min 0 [get_ports {slice*_iss_credit slice*_res* queue_space[*]}]

# accelerator ports
set_input_delay {*}$outside -max $share [get_ports {acc*_cmd_credit acc*_res_valid acc*_res_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {acc*_cmd_credit acc*_res_valid acc*_res_data[*]}]
set_output_delay {*}$outside -max $share [get_ports {acc*_cmd_valid acc*_cmd_data[*] acc*_res_credit}]
set_output_delay {*}$outside -min 0 [get_ports {acc*_cmd_valid acc*_cmd_data[*] acc*_res_credit}]

# configuration block
set_input_delay {*}$outside -max $share [get_ports {cfg_rep_*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_rep_*}]
set_output_delay {*}$outside -max $share [get_ports {cfg_req_*}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_req_*}]

# reset, slot and scan
set_input_delay {*}$outside -max $share [get_ports {rst_n issue_slot[*] scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n issue_slot[*] scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
