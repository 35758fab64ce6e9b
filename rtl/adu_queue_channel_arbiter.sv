module adu_queue_channel_arbiter (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic [4:0]       request,
  output logic [4:0]       grant,
  input  logic [4:0][72:0] source_word,

  output logic             res_valid,
  output logic [63:0]      res_data,
  output logic [8:0]       res_tag
);

  logic [3:0]  priority_mask;
  logic [3:0]  masked_request;
  logic [3:0]  rotating_request;
  logic [3:0]  rotating_grant;
  logic        taken;
  logic [72:0] taken_word;
  logic        result_clk;

  // configuration reply first, then round-robin over the four result buffers
  // replies arrive at most every other cycle, so results still get every second cycle
  assign masked_request = request[3:0] & priority_mask;
  assign rotating_request = masked_request != 4'd0 ? masked_request : request[3:0];
  assign rotating_grant = rotating_request & (~rotating_request + 4'd1);
  assign grant = request[4] ? 5'b10000 : {1'b0, rotating_grant};
  assign taken = request != 5'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      priority_mask <= 4'b1111;
    end else if (grant[3:0] != 4'd0) begin
      priority_mask <= ~(grant[3:0] | (grant[3:0] - 4'd1));
    end
  end

  // result port
  always_comb begin
    taken_word = '0;
    for (int source = 0; source < 5; source++) begin
      if (grant[source]) begin
        taken_word = taken_word | source_word[source];
      end
    end
  end

  adu_clock_gate u_clock_gate (
    .clk(clk),
    .enable(taken),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_tag <= taken_word[72:64];
    res_data <= taken_word[63:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= taken;
    end
  end

endmodule
