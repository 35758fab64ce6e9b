module adu_top_port_fifo
  import adu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [127:0] write_data,

  output logic         head_valid,
  output logic [127:0] head_data,
  input  logic         head_ready,
  output logic         credit
);

  // the head register is one of the entries, the others wait behind it
  localparam int TAIL_DEPTH = ACC_PORT_FIFO_DEPTH - 1;
  localparam logic [1:0] TAIL_LAST = 2'(TAIL_DEPTH - 1);
  localparam logic [1:0] TAIL_FULL = 2'(TAIL_DEPTH);

  logic         pop;
  logic         head_free;
  logic         head_load;
  logic         head_clk;
  logic [127:0] head_next;
  logic         tail_empty;
  logic         tail_push;
  logic         tail_pop;
  logic [1:0]   tail_count;
  logic [1:0]   tail_read;
  logic [1:0]   tail_write;
  logic [TAIL_DEPTH-1:0][127:0] tail_data;

  assign pop = head_valid & head_ready;
  assign head_free = ~head_valid | pop;
  assign tail_empty = tail_count == 2'd0;
  assign tail_pop = head_free & ~tail_empty;
  assign tail_push = write_valid & ~(head_free & tail_empty);
  assign head_load = head_free & (write_valid | ~tail_empty);

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      credit <= 1'b0;
      tail_count <= 2'd0;
      tail_read <= 2'd0;
      tail_write <= 2'd0;
    end else begin
      credit <= pop;

      if (head_free) begin
        head_valid <= write_valid | ~tail_empty;
      end

      if (tail_push & ~tail_pop) begin
        tail_count <= tail_count + 2'd1;
      end else if (tail_pop & ~tail_push) begin
        tail_count <= tail_count - 2'd1;
      end

      if (tail_push) begin
        tail_write <= (tail_write == TAIL_LAST) ? 2'd0 : tail_write + 2'd1;
      end

      if (tail_pop) begin
        tail_read <= (tail_read == TAIL_LAST) ? 2'd0 : tail_read + 2'd1;
      end
    end
  end

  // tail entries
  for (genvar entry = 0; entry < TAIL_DEPTH; entry++) begin : g_tail
    logic         entry_clk;
    logic [127:0] entry_data;

    adu_clock_gate u_gate (
      .clk(clk),
      .enable(tail_push & (tail_write == 2'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign tail_data[entry] = entry_data;
  end

  // head register, drives the port
  assign head_next = tail_empty ? write_data : tail_data[tail_read];

  adu_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= head_next;
  end

  // the queue writes only against its credits, so a write never finds every entry taken. checked
  // once reset has acted, as in the configuration block
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n) begin
      assert (!(write_valid && head_valid && tail_count == TAIL_FULL));
    end
  end

endmodule
