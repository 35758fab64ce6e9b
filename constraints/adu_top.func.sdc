set period 1176

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan held off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# the slices drive bits [115:112] of every issued command as zeros from tie cells, which their
# timing models show as outputs without arcs, so the pins are held at 0 here
set_case_analysis 0 [get_pins {u_slice*/iss_data[115] u_slice*/iss_data[114] u_slice*/iss_data[113] u_slice*/iss_data[112]}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sensor's launch delay is one figure from its sheet for every corner, so it is derated as a
# typical-only view
set_timing_derate -early 0.90 -cell_delay [get_cells u_sensor]
set_timing_derate -late 1.10 -cell_delay [get_cells u_sensor]

# port groups
set core_inputs [get_ports {core*_cmd_valid core*_cmd_data[*]}]
set core_outputs [get_ports {core*_cmd_ready core*_wb_*}]
set acc_inputs [get_ports {acc*_cmd_ready acc*_res_valid acc*_res_data[*]}]
set acc_outputs [get_ports {acc*_cmd_valid acc*_cmd_data[*] acc*_res_credit}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 $core_outputs
set_load 8 $acc_outputs
set_load 4 $scan_outputs

# The partitions' timing views set no slew limit on their pins, so the top's wires between them,
# up to 82 fF on one partition output, went unrepaired with 0.9 to 1.3 ns at the far pin. They
# get the cells' own limit here.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# core ports
set_input_delay {*}$outside -max 470 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 470 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# accelerator ports
set_input_delay {*}$outside -max 590 $acc_inputs
set_input_delay {*}$outside -min 0 $acc_inputs
set_output_delay {*}$outside -max 590 $acc_outputs
set_output_delay {*}$outside -min 0 $acc_outputs

# scan ports
# They move only in shift mode. Here they keep a short outside delay, since the partitions' chain
# ends sit up to a die's width from the west edge.
set_input_delay {*}$outside -max 100 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 100 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# reset
# rst_n is asserted asynchronously and released through the two-stage synchronizer in
# the top, so its wire to the synchronizer is only bounded and has no hold requirement
set_max_delay -ignore_clock_latency 600 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# sensor
# droop_alarm is timed by the sensor's clock arc (200 ps after the edge)
# temp_word has no clock. Each bit passes a two-stage synchronizer and the word is used only
# once it has been stable for 4 cycles, so the wires are bounded to one period without hold.
set_max_delay -ignore_clock_latency $period -from [get_pins {u_sensor/temp_word[*]}]
set_false_path -hold -from [get_pins {u_sensor/temp_word[*]}]
