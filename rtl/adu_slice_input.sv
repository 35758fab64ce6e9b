module adu_slice_input (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         cmd_valid,
  input  logic         cmd_fire,
  input  logic [127:0] cmd_data,
  input  logic         result_valid,
  input  logic [8:0]   result_tag,
  input  logic [63:0]  result_data,
  input  logic [3:0]   window_valid,
  input  logic [8:0]   window_tag [4],
  input  logic [63:0]  window_data [4],
  input  logic         lookup_rd_pending,
  input  logic         lookup_rs_pending,
  input  logic         pop,
  output logic         cmd_ready,
  output logic [2:0]   lookup_thread,
  output logic [5:0]   lookup_rd,
  output logic [5:0]   lookup_rs,
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic         head_rd_busy,
  output logic         head_source_waiting,
  output logic         head_source_capturing
);

  import adu_pkg::*;

  // Ready reaches the buffer four registers later: this ready flop, the top's ready register, the
  // top's command port register and the pin flop. Each holds one reservation, and the head holds
  // one entry in the cycle it is accepted, so 5 entries (the head register and 4 behind it) let one
  // core send a command every cycle.
  localparam int DEPTH = 5;
  localparam int QUEUE_DEPTH = DEPTH - 1;

  logic                   previous_valid;
  logic                   previous_fire;
  logic                   presentation_new;
  logic [8:0]             source_tag;
  logic                   source_valid;
  logic [3:0]             window_hit;
  logic                   window_captured;
  logic [63:0]            window_value;
  logic                   broadcast_hit;
  logic                   port_captured;
  logic [63:0]            port_value;
  logic                   watch_captured;
  logic [63:0]            watch_value;
  logic                   watch_clk;
  logic [63:0]            operand_in;
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [QUEUE_DEPTH-1:0] queue_write;
  logic [QUEUE_DEPTH-1:0] queue_tail;
  logic [QUEUE_DEPTH-1:0] queue_head;
  logic [127:0]           queue_at_head [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_hit_at_head;
  logic                   queue_nonempty;
  logic                   queue_push;
  logic                   head_free;
  logic                   head_from_queue;
  logic                   head_from_port;
  logic                   head_load;
  logic                   head_hit;
  logic                   head_upper_clk;
  logic [127:64]          head_upper;
  logic [63:0]            head_operand;
  logic                   head_operand_clk;
  logic [127:0]           queue_candidate;
  logic [127:0]           candidate;
  logic [63:0]            candidate_operand;
  logic [8:0]             head_rd_tag;
  logic [8:0]             head_rs_tag;
  logic                   head_rd_pending;
  logic                   head_rs_pending;
  logic                   head_rd_clearing;
  logic                   head_rs_clearing;
  logic [8:0]             candidate_rd_tag;
  logic [8:0]             candidate_rs_tag;
  logic                   candidate_rd_clearing;
  logic                   candidate_rs_clearing;
  logic                   candidate_rd_pending;
  logic                   candidate_rs_pending;
  logic [2:0]             ready_history;
  logic [3:0]             occupancy;
  logic [3:0]             committed;

  // port watch
  assign source_valid = cmd_data[CMD_RS_VALID];
  assign source_tag = {cmd_data[CMD_THREAD_HI:CMD_THREAD_LO], cmd_data[CMD_RS_HI:CMD_RS_LO]};
  assign presentation_new = cmd_valid & (~previous_valid | previous_fire);
  assign broadcast_hit = source_valid & result_valid & (result_tag == source_tag);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      window_hit[i] = source_valid & window_valid[i] & (window_tag[i] == source_tag);
    end
  end

  // youngest match first
  always_comb begin
    window_value = window_data[3];
    for (int i = 2; i >= 0; i--) begin
      if (window_hit[i]) begin
        window_value = window_data[i];
      end
    end
  end

  assign window_captured = |window_hit;
  assign port_captured = broadcast_hit | (presentation_new ? window_captured : watch_captured);

  always_comb begin
    if (broadcast_hit) begin
      port_value = result_data;
    end else if (presentation_new) begin
      port_value = window_value;
    end else begin
      port_value = watch_value;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      previous_valid <= 1'b0;
      previous_fire <= 1'b0;
      watch_captured <= 1'b0;
    end else begin
      previous_valid <= cmd_valid;
      previous_fire <= cmd_fire;
      watch_captured <= cmd_valid & port_captured;
    end
  end

  adu_clock_gate u_watch_gate (
    .clk(clk),
    .enable(cmd_valid & (broadcast_hit | (presentation_new & window_captured))),
    .test_enable(scan_en),
    .gated_clk(watch_clk)
  );

  always_ff @(posedge watch_clk) begin
    watch_value <= port_value;
  end

  assign operand_in = port_captured ? port_value : cmd_data[CMD_OPA_HI:CMD_OPA_LO];

  // buffer order: head register, then the queue, then the port
  assign queue_nonempty = |queue_valid;
  assign head_free = ~head_valid | pop;
  assign head_from_queue = head_free & queue_nonempty;
  assign head_from_port = head_free & ~queue_nonempty & cmd_fire;
  assign head_load = head_from_queue | head_from_port;
  assign queue_push = cmd_fire & ~head_from_port;
  assign queue_write = queue_tail & {QUEUE_DEPTH{queue_push}};

  // queue entries
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic [127:64] upper;
    logic [63:0]   operand;
    logic [8:0]    entry_tag;
    logic          snoop_hit;
    logic          upper_clk;
    logic          operand_clk;

    assign entry_tag = {upper[CMD_THREAD_HI:CMD_THREAD_LO], upper[CMD_RS_HI:CMD_RS_LO]};
    assign snoop_hit = queue_valid[i] & upper[CMD_RS_VALID] & result_valid & (result_tag == entry_tag);

    adu_clock_gate u_upper_gate (
      .clk(clk),
      .enable(queue_write[i]),
      .test_enable(scan_en),
      .gated_clk(upper_clk)
    );

    adu_clock_gate u_operand_gate (
      .clk(clk),
      .enable(queue_write[i] | snoop_hit),
      .test_enable(scan_en),
      .gated_clk(operand_clk)
    );

    always_ff @(posedge upper_clk) begin
      upper <= cmd_data[127:64];
    end

    // a source result seen while buffered overwrites operand A in place
    always_ff @(posedge operand_clk) begin
      if (queue_write[i]) begin
        operand <= operand_in;
      end else begin
        operand <= result_data;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_valid[i] <= 1'b0;
      end else begin
        queue_valid[i] <= queue_write[i] | (queue_valid[i] & ~(head_from_queue & queue_head[i]));
      end
    end

    assign queue_at_head[i] = {upper, operand} & {128{queue_head[i]}};
    assign queue_hit_at_head[i] = snoop_hit & queue_head[i];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_tail <= QUEUE_DEPTH'(1);
      queue_head <= QUEUE_DEPTH'(1);
    end else begin
      if (queue_push) begin
        queue_tail <= {queue_tail[QUEUE_DEPTH-2:0], queue_tail[QUEUE_DEPTH-1]};
      end
      if (head_from_queue) begin
        queue_head <= {queue_head[QUEUE_DEPTH-2:0], queue_head[QUEUE_DEPTH-1]};
      end
    end
  end

  // next head
  always_comb begin
    queue_candidate = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_candidate = queue_candidate | queue_at_head[i];
    end
  end

  assign candidate = queue_nonempty ? queue_candidate : {cmd_data[127:64], operand_in};

  assign candidate_operand = (|queue_hit_at_head) ? result_data : candidate[63:0];

  // head register
  assign head_data = {head_upper, head_operand};
  assign head_rd_tag = {head_data[CMD_THREAD_HI:CMD_THREAD_LO], head_data[CMD_RD_HI:CMD_RD_LO]};
  assign head_rs_tag = {head_data[CMD_THREAD_HI:CMD_THREAD_LO], head_data[CMD_RS_HI:CMD_RS_LO]};
  assign head_hit = head_valid & head_data[CMD_RS_VALID] & result_valid & (result_tag == head_rs_tag);

  adu_clock_gate u_head_upper_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_upper_clk)
  );

  adu_clock_gate u_head_operand_gate (
    .clk(clk),
    .enable(head_load | head_hit),
    .test_enable(scan_en),
    .gated_clk(head_operand_clk)
  );

  always_ff @(posedge head_upper_clk) begin
    head_upper <= candidate[127:64];
  end

  always_ff @(posedge head_operand_clk) begin
    if (head_load) begin
      head_operand <= candidate_operand;
    end else begin
      head_operand <= result_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_load | (head_valid & ~pop);
    end
  end

  // Scoreboard state of the head is looked up one cycle ahead for the next head and then
  // corrected for that cycle's broadcast and for the rd set by an accept of the present head,
  // so accept starts from flops. Accepts of the other channel never touch these threads.
  assign lookup_thread = candidate[CMD_THREAD_HI:CMD_THREAD_LO];
  assign lookup_rd = candidate[CMD_RD_HI:CMD_RD_LO];
  assign lookup_rs = candidate[CMD_RS_HI:CMD_RS_LO];

  assign candidate_rd_tag = {lookup_thread, lookup_rd};
  assign candidate_rs_tag = {lookup_thread, lookup_rs};
  assign candidate_rd_clearing = result_valid & (result_tag == candidate_rd_tag);
  assign candidate_rs_clearing = result_valid & (result_tag == candidate_rs_tag);
  assign candidate_rd_pending = (lookup_rd_pending & ~candidate_rd_clearing) | (pop & (head_rd_tag == candidate_rd_tag));
  assign candidate_rs_pending = (lookup_rs_pending & ~candidate_rs_clearing) | (pop & (head_rd_tag == candidate_rs_tag));

  assign head_rd_clearing = result_valid & (result_tag == head_rd_tag);
  assign head_rs_clearing = result_valid & (result_tag == head_rs_tag);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_rd_pending <= 1'b0;
      head_rs_pending <= 1'b0;
    end else if (head_load) begin
      head_rd_pending <= candidate_rd_pending;
      head_rs_pending <= candidate_rs_pending;
    end else begin
      head_rd_pending <= head_rd_pending & ~head_rd_clearing;
      head_rs_pending <= head_rs_pending & ~head_rs_clearing;
    end
  end

  // The rd check uses the state at the start of the cycle, which keeps the result compare out of
  // the accept decision. The source check sees this cycle's broadcast already cleared.
  assign head_rd_busy = head_rd_pending;
  assign head_source_waiting = head_data[CMD_RS_VALID] & head_rs_pending & ~head_rs_clearing;
  assign head_source_capturing = head_data[CMD_RS_VALID] & head_rs_pending & head_rs_clearing;

  // ready from free space less reservations
  always_comb begin
    occupancy = 4'(head_valid);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      occupancy = occupancy + 4'(queue_valid[i]);
    end
  end

  assign committed = occupancy + 4'(cmd_ready) + 4'(ready_history[0]) + 4'(ready_history[1]) + 4'(ready_history[2]);

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_ready <= 1'b0;
      ready_history <= '0;
    end else begin
      cmd_ready <= (committed < 4'(DEPTH)) | (pop & (committed == 4'(DEPTH)));
      ready_history <= {ready_history[1:0], cmd_ready};
    end
  end

endmodule
