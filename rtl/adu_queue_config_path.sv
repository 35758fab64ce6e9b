module adu_queue_config_path
  import adu_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         request_valid,
  input  logic [127:0] request_data,
  output logic         space,

  output logic         cfg_req_valid,
  output logic [127:0] cfg_req_data,
  input  logic         cfg_rep_valid,
  input  logic [63:0]  cfg_rep_data,
  input  logic [11:0]  cfg_rep_tag,

  output logic [7:0]   channel_request,
  output logic [72:0]  reply_word
);

  // reply: channel [75:73], thread [72:70], rd [69:64], data [63:0]
  logic        pin_valid;
  logic [75:0] pin_data;
  logic        request_clk;

  // request port
  adu_clock_gate u_request_clock_gate (
    .clk(clk),
    .enable(request_valid),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    cfg_req_data <= request_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_req_valid <= 1'b0;
    end else begin
      cfg_req_valid <= request_valid;
    end
  end

  // reply pin registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= cfg_rep_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= {cfg_rep_tag, cfg_rep_data};
  end

  // a reply wins its channel arbiter in the cycle that it sits in the pin register, so it needs
  // no storage and the path always has room once out of reset
  assign channel_request = pin_valid ? 8'd1 << pin_data[75:73] : 8'd0;
  assign reply_word = pin_data[72:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      space <= 1'b0;
    end else begin
      space <= 1'b1;
    end
  end

endmodule
