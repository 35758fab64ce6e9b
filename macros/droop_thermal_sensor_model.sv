module droop_thermal_sensor (
  input  logic       clk,
  output logic       droop_alarm,
  output logic [9:0] temp_word
);

  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    droop_alarm = 1'b0;
  end

  // launch 200 ps after the edge
  always @(posedge clk) begin
    droop_alarm <= #200ps adu_sensor_drive_pkg::alarm_level;
  end

  // asynchronous to clk
  assign temp_word = adu_sensor_drive_pkg::temperature;

endmodule
