module adu_top_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic [3:0] slice_rst_n,
  output logic       queue_rst_n,
  output logic       top_rst_n
);

  logic synchronized_rst_n;
  logic top_fanout_rst_n;
  logic top_local_rst_n;

  adu_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_async(rst_n),
    .rst_n_sync(synchronized_rst_n)
  );

  // fan-out flops, one beside each partition, kept so that synthesis does not merge them
  (* keep *)
  always_ff @(posedge clk) begin
    slice_rst_n[0] <= synchronized_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    slice_rst_n[1] <= synchronized_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    slice_rst_n[2] <= synchronized_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    slice_rst_n[3] <= synchronized_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    queue_rst_n <= synchronized_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    top_fanout_rst_n <= synchronized_rst_n;
  end

  // the top's own stage in place of a partition pin flop
  always_ff @(posedge clk) begin
    top_local_rst_n <= top_fanout_rst_n;
  end

  // asserted with the fan-out flop, one cycle ahead of the partitions, so that no port offers
  // a transfer in the first cycle that a partition spends in reset. released with the local
  // flop, in the same cycle as the partitions.
  assign top_rst_n = top_fanout_rst_n & top_local_rst_n;

endmodule
