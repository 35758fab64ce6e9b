module adu_slice_scoreboard (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic [1:0] set_valid,
  input  logic [2:0] set_thread [2],
  input  logic [5:0] set_reg [2],
  input  logic [1:0] clear_valid,
  input  logic [8:0] clear_tag [2],
  input  logic [2:0] lookup_thread [2],
  input  logic [5:0] lookup_rd [2],
  input  logic [5:0] lookup_rs [2],
  output logic [1:0] rd_pending,
  output logic [1:0] rs_pending
);

  logic [63:0] set_mask [2];
  logic [63:0] clear_mask [2];
  logic [63:0] pending [16];
  logic [15:0] row_clk;

  assign set_mask[0] = 64'(1) << set_reg[0];
  assign set_mask[1] = 64'(1) << set_reg[1];
  assign clear_mask[0] = 64'(1) << clear_tag[0][5:0];
  assign clear_mask[1] = 64'(1) << clear_tag[1][5:0];

  // one row per thread, channel in the top bit, set only by an accept of that channel's head
  for (genvar t = 0; t < 16; t++) begin : g_row
    localparam int CHANNEL = t / 8;
    logic        row_set;
    logic        row_clear;
    logic [63:0] row_bits;

    assign row_set = set_valid[CHANNEL] & (set_thread[CHANNEL] == 3'(t % 8));
    assign row_clear = clear_valid[CHANNEL] & (clear_tag[CHANNEL][8:6] == 3'(t % 8));

    adu_clock_gate u_row_gate (
      .clk(clk),
      .enable(reset | row_set | row_clear),
      .test_enable(scan_en),
      .gated_clk(row_clk[t])
    );

    always_ff @(posedge row_clk[t]) begin
      if (reset) begin
        row_bits <= '0;
      end else begin
        row_bits <= (row_bits & ~(clear_mask[CHANNEL] & {64{row_clear}})) | (set_mask[CHANNEL] & {64{row_set}});
      end
    end

    assign pending[t] = row_bits;
  end

  // lookups for the next heads
  for (genvar k = 0; k < 2; k++) begin : g_lookup
    logic [63:0] row;

    assign row = pending[{k[0], lookup_thread[k]}];
    assign rd_pending[k] = row[lookup_rd[k]];
    assign rs_pending[k] = row[lookup_rs[k]];
  end

endmodule
