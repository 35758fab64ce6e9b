module adu_top_core_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         port_cmd_valid,
  output logic         port_cmd_ready,
  input  logic [127:0] port_cmd_data,
  output logic         port_wb_valid,
  output logic [63:0]  port_wb_data,
  output logic [5:0]   port_wb_reg,
  output logic [2:0]   port_wb_thread,

  output logic         slice_cmd_valid,
  output logic         slice_cmd_fire,
  output logic [127:0] slice_cmd_data,
  input  logic         slice_cmd_ready,
  input  logic         slice_wb_valid,
  input  logic [63:0]  slice_wb_data,
  input  logic [5:0]   slice_wb_reg,
  input  logic [2:0]   slice_wb_thread
);

  logic command_clk;
  logic writeback_clk;

  // command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_cmd_valid <= 1'b0;
      slice_cmd_fire <= 1'b0;
      port_cmd_ready <= 1'b0;
    end else begin
      slice_cmd_valid <= port_cmd_valid;
      slice_cmd_fire <= port_cmd_valid & port_cmd_ready;
      port_cmd_ready <= slice_cmd_ready;
    end
  end

  adu_clock_gate u_command_gate (
    .clk(clk),
    .enable(port_cmd_valid),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    slice_cmd_data <= port_cmd_data;
  end

  // write-back register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_wb_valid <= 1'b0;
    end else begin
      port_wb_valid <= slice_wb_valid;
    end
  end

  adu_clock_gate u_writeback_gate (
    .clk(clk),
    .enable(slice_wb_valid),
    .test_enable(scan_en),
    .gated_clk(writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    port_wb_data <= slice_wb_data;
    port_wb_reg <= slice_wb_reg;
    port_wb_thread <= slice_wb_thread;
  end

endmodule
