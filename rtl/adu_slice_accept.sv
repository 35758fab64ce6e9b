module adu_slice_accept #(
  parameter int PARK_PER_THREAD = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic [1:0]   head_valid,
  input  logic [127:0] head_data [2],
  input  logic [1:0]   head_rd_busy,
  input  logic [1:0]   head_source_waiting,
  input  logic [1:0]   head_source_capturing,
  input  logic [31:0]  entry_valid,
  input  logic         issue_valid,
  input  logic [3:0]   issue_thread,
  output logic [1:0]   pop,
  output logic         accept,
  output logic [31:0]  allocate,
  output logic [4:0]   allocate_index,
  output logic         new_channel,
  output logic [2:0]   new_thread,
  output logic [5:0]   new_rd,
  output logic [5:0]   new_rs,
  output logic [2:0]   new_target,
  output logic         new_waiting,
  output logic         new_captured,
  output logic [111:0] new_payload
);

  import adu_pkg::*;

  localparam logic [2:0] PARK_LIMIT = 3'(PARK_PER_THREAD);

  logic [2:0]   head_thread [2];
  logic [5:0]   head_rd [2];
  logic [5:0]   head_rs [2];
  logic [1:0]   thread_full;
  logic [2:0]   parked_at_head [2];
  logic [1:0]   release_at_head;
  logic [1:0]   acceptable;
  logic         pool_free;
  logic         chosen;
  logic         priority_channel;
  logic [111:0] head_payload [2];
  logic [15:0]  parked_taken;
  logic [15:0]  parked_released;
  logic [2:0]   parked [16];

  // heads, with the count of the head's thread taken first and the release in the read stage last
  for (genvar k = 0; k < 2; k++) begin : g_head
    assign parked_at_head[k] = parked[{k[0], head_thread[k]}];
    assign release_at_head[k] = issue_valid & (issue_thread == {k[0], head_thread[k]});
    assign head_thread[k] = head_data[k][CMD_THREAD_HI:CMD_THREAD_LO];
    assign head_rd[k] = head_data[k][CMD_RD_HI:CMD_RD_LO];
    assign head_rs[k] = head_data[k][CMD_RS_HI:CMD_RS_LO];
    assign head_payload[k] = {head_data[k][CMD_TARGET_HI:CMD_TARGET_LO], head_data[k][CMD_OPCODE_HI:CMD_OPA_LO]};
    assign thread_full[k] = release_at_head[k] ? (parked_at_head[k] > PARK_LIMIT) : (parked_at_head[k] >= PARK_LIMIT);
    assign acceptable[k] = head_valid[k] & ~head_rd_busy[k] & ~thread_full[k] & pool_free;
  end

  // round robin between the heads
  assign accept = |acceptable;
  assign chosen = acceptable[1] & (~acceptable[0] | priority_channel);
  assign pop[0] = accept & ~chosen;
  assign pop[1] = accept & chosen;

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_channel <= 1'b0;
    end else if (accept) begin
      priority_channel <= ~chosen;
    end
  end

  // accepted command
  assign new_payload = head_payload[chosen];
  assign new_channel = chosen;
  assign new_thread = head_thread[chosen];
  assign new_rd = head_rd[chosen];
  assign new_rs = head_rs[chosen];
  assign new_target = new_payload[ISS_TARGET_HI:ISS_TARGET_LO];
  assign new_waiting = head_source_waiting[chosen];
  assign new_captured = head_source_capturing[chosen];

  // first free entry
  assign pool_free = ~&entry_valid;

  always_comb begin
    allocate = '0;
    allocate_index = '0;
    for (int e = 31; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        allocate = 32'(1) << e;
        allocate_index = 5'(e);
      end
    end
    allocate = allocate & {32{accept}};
  end

  // parked commands per thread, released when the issue reads the entry
  for (genvar t = 0; t < 16; t++) begin : g_thread
    assign parked_taken[t] = pop[t / 8] & (head_thread[t / 8] == 3'(t % 8));
    assign parked_released[t] = issue_valid & (issue_thread == 4'(t));

    always_ff @(posedge clk) begin
      if (reset) begin
        parked[t] <= '0;
      end else begin
        parked[t] <= parked[t] + 3'(parked_taken[t]) - 3'(parked_released[t]);
      end
    end
  end

endmodule
