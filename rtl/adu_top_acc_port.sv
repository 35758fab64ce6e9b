module adu_top_acc_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         port_cmd_valid,
  input  logic         port_cmd_ready,
  output logic [127:0] port_cmd_data,
  input  logic         port_res_valid,
  input  logic [79:0]  port_res_data,
  output logic         port_res_credit,

  input  logic         queue_cmd_valid,
  input  logic [127:0] queue_cmd_data,
  output logic         queue_cmd_credit,
  output logic         queue_res_valid,
  output logic [79:0]  queue_res_data,
  input  logic         queue_res_credit
);

  logic result_clk;

  adu_top_port_fifo u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_valid(queue_cmd_valid),
    .write_data(queue_cmd_data),
    .head_valid(port_cmd_valid),
    .head_data(port_cmd_data),
    .head_ready(port_cmd_ready),
    .credit(queue_cmd_credit)
  );

  // result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_res_valid <= 1'b0;
      port_res_credit <= 1'b0;
    end else begin
      queue_res_valid <= port_res_valid;
      port_res_credit <= queue_res_credit;
    end
  end

  adu_clock_gate u_result_gate (
    .clk(clk),
    .enable(port_res_valid),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    queue_res_data <= port_res_data;
  end

endmodule
