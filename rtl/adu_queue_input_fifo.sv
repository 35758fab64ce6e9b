module adu_queue_input_fifo
  import adu_pkg::*;
#(
  parameter logic [1:0] SLICE = 2'd0
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         iss_valid,
  input  logic [125:0] iss_data,
  output logic         iss_credit,

  output logic         head_valid,
  output logic [2:0]   head_target,
  output logic [127:0] head_data,
  input  logic         pop
);

  logic                        pin_valid;
  logic [125:0]                pin_data;
  logic [125:0]                entry_data [ISSUE_FIFO_DEPTH];
  logic [ISSUE_FIFO_DEPTH-1:0] entry_write;
  logic [2:0]                  write_pointer;
  logic [2:0]                  read_pointer;
  logic [3:0]                  count;
  logic [3:0]                  count_held;
  logic [3:0]                  count_popped;
  logic [2:0]                  storage_target;
  logic [2:0]                  second_target;
  logic [2:0]                  next_storage_target;
  logic                        storage_empty;
  logic                        push;
  logic                        storage_pop;
  logic [125:0]                head_payload;

  // pin registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= iss_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= iss_data;
  end

  // storage
  // the entry at the write pointer is free whenever the pin register holds a command (at most
  // 8 credits), so it is written before the arbiters decide whether the command bypasses
  always_comb begin
    for (int entry = 0; entry < ISSUE_FIFO_DEPTH; entry++) begin
      entry_write[entry] = pin_valid && write_pointer == 3'(entry);
    end
  end

  for (genvar entry = 0; entry < ISSUE_FIFO_DEPTH; entry++) begin : g_entry
    logic         entry_clk;
    logic [125:0] data;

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

  // head, with bypass of an empty fifo
  assign storage_empty = count == 4'd0;
  assign head_valid = storage_empty ? pin_valid : 1'b1;
  assign head_payload = storage_empty ? pin_data : entry_data[read_pointer];
  assign head_data = {SLICE, head_payload};

  // the target of the oldest stored entry is kept in flops, so that the arbiters do not wait for
  // the entry multiplexer
  assign head_target = storage_empty ? pin_data[ISS_TARGET_HI:ISS_TARGET_LO] : storage_target;
  assign second_target = entry_data[read_pointer + 3'd1][ISS_TARGET_HI:ISS_TARGET_LO];
  assign next_storage_target = count > 4'd1 ? second_target : pin_data[ISS_TARGET_HI:ISS_TARGET_LO];

  always_ff @(posedge clk) begin
    if (storage_pop || storage_empty) begin
      storage_target <= storage_pop ? next_storage_target : pin_data[ISS_TARGET_HI:ISS_TARGET_LO];
    end
  end

  // pointers, with the late pop as the last select
  assign push = pin_valid && !(storage_empty && pop);
  assign storage_pop = pop && !storage_empty;
  assign count_held = count + 4'(pin_valid);
  assign count_popped = storage_empty ? 4'd0 : count_held - 4'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      write_pointer <= write_pointer + 3'(push);
      read_pointer <= read_pointer + 3'(storage_pop);
      count <= pop ? count_popped : count_held;
    end
  end

  // credit per entry popped
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      iss_credit <= 1'b0;
    end else begin
      iss_credit <= pop;
    end
  end

endmodule
