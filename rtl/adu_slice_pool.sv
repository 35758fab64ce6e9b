module adu_slice_pool (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [31:0]  allocate,
  input  logic         new_channel,
  input  logic [2:0]   new_thread,
  input  logic [5:0]   new_rd,
  input  logic [5:0]   new_rs,
  input  logic [2:0]   new_target,
  input  logic         new_waiting,
  input  logic         new_captured,
  input  logic [1:0]   result_valid,
  input  logic [8:0]   result_tag [2],
  input  logic [63:0]  result_data [2],
  input  logic [1:0]   preferred_target,
  input  logic         issue_stop,
  input  logic         issue_oldest,
  input  logic [4:0]   queue_space,
  input  logic         credit_return,
  output logic [31:0]  entry_valid,
  output logic         read_enable,
  output logic [4:0]   read_address,
  output logic         issue_valid,
  output logic         issue_channel,
  output logic [2:0]   issue_thread,
  output logic [5:0]   issue_rd,
  output logic         issue_captured,
  output logic [63:0]  issue_operand
);

  import adu_pkg::*;

  logic [31:0] request;
  logic [31:0] request_preferred;
  logic [31:0] preferred;
  logic [3:0]  preferred_onehot;
  logic [3:0]  room_preferred;
  logic [4:0]  new_class;
  logic [31:0] older [32];
  logic [31:0] grant_any;
  logic [31:0] grant_preferred;
  logic [31:0] grant;
  logic        force_oldest;
  logic        issue_allowed;
  logic        take_preferred;
  logic        issue;
  logic        passed;
  logic [2:0]  pass_count;
  logic [3:0]  credits;
  logic [4:0]  issue_index;
  logic [4:0]  address_any;
  logic [4:0]  address_preferred;
  logic [3:0]  thread_any;
  logic [3:0]  thread_preferred;
  logic [3:0]  select_thread;
  logic        entry_channel [32];
  logic [2:0]  entry_thread [32];
  logic [5:0]  entry_rd [32];
  logic [31:0] entry_captured;
  logic [63:0] entry_operand [32];

  // target class one-hot: accelerators 0 to 3, then the configuration path for targets 4 to 7
  assign new_class = new_target[2] ? 5'b10000 : {1'b0, 4'(1) << new_target[1:0]};
  assign preferred_onehot = 4'(1) << preferred_target;
  assign room_preferred = queue_space[3:0] & preferred_onehot;

  for (genvar e = 0; e < 32; e++) begin : g_entry
    logic        channel;
    logic [2:0]  thread;
    logic [5:0]  rd;
    logic [5:0]  rs;
    logic [4:0]  class_onehot;
    logic        waiting;
    logic        captured;
    logic [63:0] operand;
    logic        field_clk;
    logic        operand_clk;
    logic        operand_channel;
    logic        match;
    logic        ready;
    logic        room;

    // fields
    adu_clock_gate u_field_gate (
      .clk(clk),
      .enable(allocate[e]),
      .test_enable(scan_en),
      .gated_clk(field_clk)
    );

    always_ff @(posedge field_clk) begin
      channel <= new_channel;
      thread <= new_thread;
      rd <= new_rd;
      rs <= new_rs;
      class_onehot <= new_class;
    end

    // wakeup, selectable from the next cycle
    assign match = entry_valid[e] & waiting & result_valid[channel] & (result_tag[channel] == {thread, rs});
    assign ready = entry_valid[e] & ~waiting;
    assign room = |(class_onehot & queue_space);
    assign request[e] = ready & room;
    assign request_preferred[e] = ready & |(class_onehot[3:0] & room_preferred);
    assign preferred[e] = |(class_onehot[3:0] & preferred_onehot);

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid[e] <= 1'b0;
      end else begin
        entry_valid[e] <= allocate[e] | (entry_valid[e] & ~grant[e]);
      end
    end

    always_ff @(posedge clk) begin
      if (allocate[e]) begin
        waiting <= new_waiting;
        captured <= new_captured;
      end else begin
        waiting <= waiting & ~match;
        captured <= captured | match;
      end
    end

    // operand register, written while free only by its own allocation
    assign operand_channel = entry_valid[e] ? channel : new_channel;

    adu_clock_gate u_operand_gate (
      .clk(clk),
      .enable(match | (allocate[e] & new_captured)),
      .test_enable(scan_en),
      .gated_clk(operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      operand <= result_data[operand_channel];
    end

    // age, one flop per pair: set when entry e was parked before entry j
    for (genvar j = e + 1; j < 32; j++) begin : g_pair
      logic parked_before;

      always_ff @(posedge clk) begin
        parked_before <= allocate[j] | (parked_before & ~allocate[e]);
      end

      assign older[j][e] = parked_before;
      assign older[e][j] = ~parked_before;
    end

    assign older[e][e] = 1'b0;

    assign entry_channel[e] = channel;
    assign entry_thread[e] = thread;
    assign entry_rd[e] = rd;
    assign entry_captured[e] = captured;
    assign entry_operand[e] = operand;
  end

  // select
  adu_slice_oldest u_oldest_any (
    .request(request),
    .older(older),
    .grant(grant_any)
  );

  adu_slice_oldest u_oldest_preferred (
    .request(request_preferred),
    .older(older),
    .grant(grant_preferred)
  );

  assign force_oldest = issue_oldest | pass_count[2];
  // a credit on the pin flop may be spent in its own cycle, which keeps the credit loop at the
  // 5 cycles that the issue fifo depth was sized for
  assign issue_allowed = ~issue_stop & ((credits != 4'd0) | credit_return);
  assign take_preferred = ~force_oldest & |request_preferred;
  assign grant = (take_preferred ? grant_preferred : grant_any) & {32{issue_allowed}};
  assign issue = issue_allowed & |request;
  assign passed = take_preferred & ~|(grant_any & preferred);

  // both winners are encoded before the choice between them, and the winner's thread is
  // registered here so that the thread caps see it from a flop
  always_comb begin
    address_any = '0;
    address_preferred = '0;
    thread_any = '0;
    thread_preferred = '0;
    for (int e = 0; e < 32; e++) begin
      address_any = address_any | (5'(e) & {5{grant_any[e]}});
      address_preferred = address_preferred | (5'(e) & {5{grant_preferred[e]}});
      thread_any = thread_any | ({entry_channel[e], entry_thread[e]} & {4{grant_any[e]}});
      thread_preferred = thread_preferred | ({entry_channel[e], entry_thread[e]} & {4{grant_preferred[e]}});
    end
  end

  assign read_address = take_preferred ? address_preferred : address_any;
  assign select_thread = take_preferred ? thread_preferred : thread_any;

  assign read_enable = issue;

  // pass counter
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_count <= '0;
    end else if (issue) begin
      if (pass_count[2]) begin
        pass_count <= '0;
      end else if (passed) begin
        pass_count <= pass_count + 3'd1;
      end
    end
  end

  // issue credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 4'(ISSUE_FIFO_DEPTH);
    end else begin
      credits <= credits - 4'(issue) + 4'(credit_return);
    end
  end

  // read stage
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    issue_index <= read_address;
    issue_channel <= select_thread[3];
    issue_thread <= select_thread[2:0];
  end

  assign issue_rd = entry_rd[issue_index];
  assign issue_captured = entry_captured[issue_index];
  assign issue_operand = entry_operand[issue_index];

endmodule
