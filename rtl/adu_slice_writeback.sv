module adu_slice_writeback (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        result_valid,
  input  logic [8:0]  result_tag,
  input  logic [63:0] result_data,
  output logic        wb_valid,
  output logic [63:0] wb_data,
  output logic [5:0]  wb_reg,
  output logic [2:0]  wb_thread,
  output logic [3:0]  window_valid,
  output logic [8:0]  window_tag [4],
  output logic [63:0] window_data [4]
);

  // A result must stay visible for 3 cycles after it is driven here (D = 3): the top's write-back
  // register, the top's command port register and the pin flop that first shows a new command.
  // With the write-back register itself that gives 4 stages, youngest first.
  logic        wb_clk;
  logic [2:0]  stage_clk;
  logic [2:0]  stage_valid;

  // write-back register
  adu_clock_gate u_wb_gate (
    .clk(clk),
    .enable(result_valid),
    .test_enable(scan_en),
    .gated_clk(wb_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= result_valid;
    end
  end

  always_ff @(posedge wb_clk) begin
    wb_data <= result_data;
    wb_reg <= result_tag[5:0];
    wb_thread <= result_tag[8:6];
  end

  // window stages
  assign window_valid = {stage_valid, wb_valid};
  assign window_tag[0] = {wb_thread, wb_reg};
  assign window_data[0] = wb_data;

  for (genvar i = 0; i < 3; i++) begin : g_stage
    logic [8:0]  stage_tag;
    logic [63:0] stage_data;

    adu_clock_gate u_stage_gate (
      .clk(clk),
      .enable(window_valid[i]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[i])
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        stage_valid[i] <= 1'b0;
      end else begin
        stage_valid[i] <= window_valid[i];
      end
    end

    always_ff @(posedge stage_clk[i]) begin
      stage_tag <= window_tag[i];
      stage_data <= window_data[i];
    end

    assign window_tag[i + 1] = stage_tag;
    assign window_data[i + 1] = stage_data;
  end

endmodule
