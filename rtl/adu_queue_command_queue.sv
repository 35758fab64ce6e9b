module adu_queue_command_queue
  import adu_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [127:0] write_data,
  output logic         space,

  output logic         cmd_valid,
  output logic [127:0] cmd_data,
  input  logic         cmd_credit
);

  localparam int QUEUE_DEPTH = 128;

  // the memory returns data one cycle after the address and the stage registers it, so two
  // entries keep a command ready in every cycle that has a port credit
  localparam int STAGE_DEPTH = 2;

  // a slice holds ISSUE_FIFO_DEPTH issue credits and regains one only after its command is
  // written here, so the four slices have at most 40 commands selected and not yet written. the
  // flag reaches their select logic in 2 cycles, no later than a returned credit, so 40 free
  // entries cover them all
  localparam int SPACE_RESERVE = 4 * ISSUE_FIFO_DEPTH;

  logic         credit_pulse;
  logic [2:0]   credit_count;
  logic [2:0]   credit_count_held;
  logic         can_send;

  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic [7:0]   memory_count;
  logic [7:0]   memory_count_read;
  logic [7:0]   memory_count_next;
  logic         space_if_written;
  logic         space_if_idle;
  logic         space_next;
  logic         memory_write;
  logic         read_issue;
  logic         read_pending;
  logic [127:0] read_data;

  logic [127:0]           stage_data [STAGE_DEPTH];
  logic [STAGE_DEPTH-1:0] stage_write;
  logic                   stage_write_pointer;
  logic                   stage_read_pointer;
  logic [1:0]             stage_count;
  logic                   stage_push;
  logic [127:0]           stage_push_data;

  logic         queue_idle;
  logic         write_to_stage;
  logic         send_stage;
  logic         send_bypass;
  logic         send;
  logic         cmd_clk;

  // port fifo credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_pulse <= 1'b0;
    end else begin
      credit_pulse <= cmd_credit;
    end
  end

  assign can_send = credit_count != 3'd0 || credit_pulse;
  assign credit_count_held = credit_count + 3'(credit_pulse);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_count <= 3'(ACC_PORT_FIFO_DEPTH);
    end else begin
      credit_count <= send ? credit_count_held - 3'd1 : credit_count_held;
    end
  end

  // send from the stage, or bypass everything when empty
  assign queue_idle = memory_count == 8'd0 && !read_pending;
  assign send_stage = can_send && stage_count != 2'd0;
  assign send_bypass = can_send && stage_count == 2'd0 && queue_idle && write_valid;
  assign send = send_stage || send_bypass;

  // the write goes to the stage while nothing older sits in the memory
  assign write_to_stage = write_valid && queue_idle && !send_bypass && (stage_count != 2'd2 || send_stage);
  assign memory_write = write_valid && !send_bypass && !write_to_stage;

  // refill the stage from the memory
  assign read_issue = memory_count != 8'd0 && 3'(stage_count) + 3'(read_pending) <= 3'(send_stage) + 3'd1;

  // the write comes late from the slice arbiters, so it only selects between precomputed values
  assign memory_count_read = memory_count - 8'(read_issue);
  assign memory_count_next = memory_write ? memory_count_read + 8'd1 : memory_count_read;
  assign space_if_written = memory_count_read < 8'(QUEUE_DEPTH - SPACE_RESERVE);
  assign space_if_idle = memory_count_read <= 8'(QUEUE_DEPTH - SPACE_RESERVE);
  assign space_next = memory_write ? space_if_written : space_if_idle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      memory_count <= 8'd0;
      read_pending <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 7'(memory_write);
      read_pointer <= read_pointer + 7'(read_issue);
      memory_count <= memory_count_next;
      read_pending <= read_issue;
    end
  end

  adu_ram_128x64 u_ram_high (
    .clk(clk),
    .write_enable(memory_write),
    .write_address(write_pointer),
    .write_data(write_data[127:64]),
    .read_enable(read_issue),
    .read_address(read_pointer),
    .read_data(read_data[127:64])
  );

  adu_ram_128x64 u_ram_low (
    .clk(clk),
    .write_enable(memory_write),
    .write_address(write_pointer),
    .write_data(write_data[63:0]),
    .read_enable(read_issue),
    .read_address(read_pointer),
    .read_data(read_data[63:0])
  );

  // output stage
  assign stage_push = read_pending || write_to_stage;
  assign stage_push_data = read_pending ? read_data : write_data;

  always_comb begin
    for (int entry = 0; entry < STAGE_DEPTH; entry++) begin
      stage_write[entry] = stage_push && stage_write_pointer == 1'(entry);
    end
  end

  for (genvar entry = 0; entry < STAGE_DEPTH; entry++) begin : g_stage
    logic         stage_clk;
    logic [127:0] data;

    adu_clock_gate u_clock_gate (
      .clk(clk),
      .enable(stage_write[entry]),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      data <= stage_push_data;
    end

    assign stage_data[entry] = data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_write_pointer <= 1'b0;
      stage_read_pointer <= 1'b0;
      stage_count <= 2'd0;
    end else begin
      stage_write_pointer <= stage_write_pointer ^ stage_push;
      stage_read_pointer <= stage_read_pointer ^ send_stage;
      stage_count <= stage_count + 2'(stage_push) - 2'(send_stage);
    end
  end

  // command port
  adu_clock_gate u_cmd_clock_gate (
    .clk(clk),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_data <= send_stage ? stage_data[stage_read_pointer] : write_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= send;
    end
  end

  // space flag
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      space <= 1'b0;
    end else begin
      space <= space_next;
    end
  end

endmodule
