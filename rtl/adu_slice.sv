module adu_slice #(
  parameter int PARK_PER_THREAD = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic [1:0]   preferred_target,
  input  logic         issue_stop,
  input  logic         issue_oldest,

  input  logic         ch0_cmd_valid,
  input  logic         ch0_cmd_fire,
  input  logic [127:0] ch0_cmd_data,
  output logic         ch0_cmd_ready,
  output logic         ch0_wb_valid,
  output logic [63:0]  ch0_wb_data,
  output logic [5:0]   ch0_wb_reg,
  output logic [2:0]   ch0_wb_thread,
  input  logic         res0_valid,
  input  logic [63:0]  res0_data,
  input  logic [8:0]   res0_tag,

  input  logic         ch1_cmd_valid,
  input  logic         ch1_cmd_fire,
  input  logic [127:0] ch1_cmd_data,
  output logic         ch1_cmd_ready,
  output logic         ch1_wb_valid,
  output logic [63:0]  ch1_wb_data,
  output logic [5:0]   ch1_wb_reg,
  output logic [2:0]   ch1_wb_thread,
  input  logic         res1_valid,
  input  logic [63:0]  res1_data,
  input  logic [8:0]   res1_tag,

  output logic         iss_valid,
  output logic [127:0] iss_data,
  input  logic         iss_credit,
  input  logic [4:0]   queue_space
);

endmodule
