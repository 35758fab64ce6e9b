// analog black box
/* verilator lint_off UNDRIVEN */
/* verilator lint_off UNUSEDSIGNAL */
module droop_thermal_sensor (
  input  logic       clk,
  output logic       droop_alarm,
  output logic [9:0] temp_word
);

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNDRIVEN */
