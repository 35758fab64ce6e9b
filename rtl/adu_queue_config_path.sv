module adu_queue_config_path
  import adu_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         request_valid,
  input  logic [127:0] request_data,
  output logic         space,

  output logic         cfg_req_valid,
  output logic [127:0] cfg_req_data,
  input  logic         cfg_rep_valid,
  input  logic [63:0]  cfg_rep_data,
  input  logic [11:0]  cfg_rep_tag,

  output logic [7:0]   channel_request,
  input  logic [7:0]   channel_grant,
  output logic [72:0]  reply_word
);

  // a request holds a reply entry from its grant until its reply leaves. the slices can have 32
  // requests selected and not yet granted (8 issue credits each, and the flag is never staler
  // than a returned credit), so the flag needs 32 free entries and 32 entries are enough
  localparam int REPLY_DEPTH = 32;
  localparam int SPACE_RESERVE = 4 * ISSUE_FIFO_DEPTH;

  // entry: channel [75:73], thread [72:70], rd [69:64], data [63:0]
  logic                   pin_valid;
  logic [75:0]            pin_data;
  logic [75:0]            entry_data [REPLY_DEPTH];
  logic [REPLY_DEPTH-1:0] entry_write;
  logic [4:0]             write_pointer;
  logic [4:0]             read_pointer;
  logic [5:0]             count;
  logic [5:0]             count_held;
  logic [5:0]             count_popped;
  logic [5:0]             outstanding;
  logic [5:0]             outstanding_held;
  logic [5:0]             outstanding_released;
  logic [5:0]             outstanding_next;
  logic                   space_held;
  logic                   space_released;
  logic [2:0]             storage_channel;
  logic [2:0]             next_storage_channel;
  logic [2:0]             head_channel;
  logic                   storage_empty;
  logic                   head_valid;
  logic                   release_any;
  logic                   push;
  logic                   storage_pop;
  logic                   request_clk;

  // request port
  adu_clock_gate u_request_clock_gate (
    .clk(clk),
    .enable(request_valid),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    cfg_req_data <= request_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_req_valid <= 1'b0;
    end else begin
      cfg_req_valid <= request_valid;
    end
  end

  // reply pin registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= cfg_rep_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= {cfg_rep_tag, cfg_rep_data};
  end

  // reply fifo
  // configuration traffic is sparse, so only the oldest reply competes for its channel. the
  // entry at the write pointer is free whenever the pin register holds a reply
  always_comb begin
    for (int entry = 0; entry < REPLY_DEPTH; entry++) begin
      entry_write[entry] = pin_valid && write_pointer == 5'(entry);
    end
  end

  for (genvar entry = 0; entry < REPLY_DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [75:0] data;

    adu_clock_gate u_clock_gate (
      .clk(clk),
      .enable(entry_write[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= pin_data;
    end

    assign entry_data[entry] = data;
  end

  assign storage_empty = count == 6'd0;
  assign head_valid = storage_empty ? pin_valid : 1'b1;
  assign reply_word = storage_empty ? pin_data[72:0] : entry_data[read_pointer][72:0];

  // the channel of the oldest stored reply is kept in flops, so that the channel arbiters do not
  // wait for the entry multiplexer
  assign head_channel = storage_empty ? pin_data[75:73] : storage_channel;
  assign next_storage_channel = count > 6'd1 ? entry_data[read_pointer + 5'd1][75:73] : pin_data[75:73];

  always_ff @(posedge clk) begin
    if (storage_pop || storage_empty) begin
      storage_channel <= storage_pop ? next_storage_channel : pin_data[75:73];
    end
  end

  assign channel_request = head_valid ? 8'd1 << head_channel : 8'd0;
  assign release_any = (channel_request & channel_grant) != 8'd0;

  // the release comes late from the channel arbiters, so it only selects between precomputed values
  assign push = pin_valid && !(storage_empty && release_any);
  assign storage_pop = release_any && !storage_empty;
  assign count_held = count + 6'(pin_valid);
  assign count_popped = storage_empty ? 6'd0 : count_held - 6'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      count <= 6'd0;
    end else begin
      write_pointer <= write_pointer + 5'(push);
      read_pointer <= read_pointer + 5'(storage_pop);
      count <= release_any ? count_popped : count_held;
    end
  end

  // space flag
  assign outstanding_held = request_valid ? outstanding + 6'd1 : outstanding;
  assign outstanding_released = request_valid ? outstanding : outstanding - 6'd1;
  assign outstanding_next = release_any ? outstanding_released : outstanding_held;
  assign space_held = outstanding_held <= 6'(REPLY_DEPTH - SPACE_RESERVE);
  assign space_released = outstanding_released <= 6'(REPLY_DEPTH - SPACE_RESERVE);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= 6'd0;
      space <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      space <= release_any ? space_released : space_held;
    end
  end

endmodule
