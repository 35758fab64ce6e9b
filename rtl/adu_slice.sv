module adu_slice #(
  parameter int PARK_PER_THREAD = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic [1:0]   preferred_target,
  input  logic         issue_stop,
  input  logic         issue_oldest,

  input  logic         ch0_cmd_valid,
  input  logic         ch0_cmd_fire,
  input  logic [127:0] ch0_cmd_data,
  output logic         ch0_cmd_ready,
  output logic         ch0_wb_valid,
  output logic [63:0]  ch0_wb_data,
  output logic [5:0]   ch0_wb_reg,
  output logic [2:0]   ch0_wb_thread,
  input  logic         res0_valid,
  input  logic [63:0]  res0_data,
  input  logic [8:0]   res0_tag,

  input  logic         ch1_cmd_valid,
  input  logic         ch1_cmd_fire,
  input  logic [127:0] ch1_cmd_data,
  output logic         ch1_cmd_ready,
  output logic         ch1_wb_valid,
  output logic [63:0]  ch1_wb_data,
  output logic [5:0]   ch1_wb_reg,
  output logic [2:0]   ch1_wb_thread,
  input  logic         res1_valid,
  input  logic [63:0]  res1_data,
  input  logic [8:0]   res1_tag,

  output logic         iss_valid,
  output logic [127:0] iss_data,
  input  logic         iss_credit,
  input  logic [4:0]   queue_space
);

  import adu_pkg::*;

  logic         rst_n_pin;
  logic         reset;
  logic [1:0]   preferred_target_pin;
  logic         issue_stop_pin;
  logic         issue_oldest_pin;
  logic [1:0]   command_valid_pin;
  logic [1:0]   command_fire_pin;
  logic [127:0] command_data_pin [2];
  logic [1:0]   result_valid_pin;
  logic [8:0]   result_tag_pin [2];
  logic [63:0]  result_data_pin [2];
  logic         issue_credit_pin;
  logic [4:0]   queue_space_pin;

  logic [1:0]   cmd_ready;
  logic [1:0]   wb_valid;
  logic [63:0]  wb_data [2];
  logic [5:0]   wb_reg [2];
  logic [2:0]   wb_thread [2];
  logic [1:0]   head_valid;
  logic [127:0] head_data [2];
  logic [1:0]   head_rd_busy;
  logic [1:0]   head_source_waiting;
  logic [1:0]   head_source_capturing;
  logic [2:0]   lookup_thread [2];
  logic [5:0]   lookup_rd [2];
  logic [5:0]   lookup_rs [2];
  logic [1:0]   lookup_rd_pending;
  logic [1:0]   lookup_rs_pending;
  logic [1:0]   pop;
  logic [2:0]   head_thread [2];
  logic [5:0]   head_rd [2];

  logic         accept;
  logic [31:0]  allocate;
  logic [4:0]   allocate_index;
  logic         new_channel;
  logic [2:0]   new_thread;
  logic [5:0]   new_rd;
  logic [5:0]   new_rs;
  logic [2:0]   new_target;
  logic         new_waiting;
  logic         new_captured;
  logic [111:0] new_payload;
  logic [31:0]  entry_valid;
  logic         read_enable;
  logic [4:0]   read_address;
  logic         issue_valid;
  logic         issue_channel;
  logic [2:0]   issue_thread;
  logic [5:0]   issue_rd;
  logic         issue_captured;
  logic [63:0]  issue_operand;
  logic [45:0]  write_data [3];
  logic [45:0]  read_data [3];
  logic [111:0] read_payload;
  logic         issue_clk;

  // pin flops
  always_ff @(posedge clk) begin
    rst_n_pin <= rst_n;
  end

  assign reset = ~rst_n_pin;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid_pin <= '0;
      command_fire_pin <= '0;
      result_valid_pin <= '0;
      issue_credit_pin <= 1'b0;
    end else begin
      command_valid_pin <= {ch1_cmd_valid, ch0_cmd_valid};
      command_fire_pin <= {ch1_cmd_fire, ch0_cmd_fire};
      result_valid_pin <= {res1_valid, res0_valid};
      issue_credit_pin <= iss_credit;
    end
  end

  always_ff @(posedge clk) begin
    preferred_target_pin <= preferred_target;
    issue_stop_pin <= issue_stop;
    issue_oldest_pin <= issue_oldest;
    queue_space_pin <= queue_space;
    command_data_pin[0] <= ch0_cmd_data;
    command_data_pin[1] <= ch1_cmd_data;
    result_tag_pin[0] <= res0_tag;
    result_tag_pin[1] <= res1_tag;
    result_data_pin[0] <= res0_data;
    result_data_pin[1] <= res1_data;
  end

  // channels
  for (genvar k = 0; k < 2; k++) begin : g_channel
    logic [3:0]  window_valid;
    logic [8:0]  window_tag [4];
    logic [63:0] window_data [4];

    adu_slice_writeback u_writeback (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .result_valid(result_valid_pin[k]),
      .result_tag(result_tag_pin[k]),
      .result_data(result_data_pin[k]),
      .wb_valid(wb_valid[k]),
      .wb_data(wb_data[k]),
      .wb_reg(wb_reg[k]),
      .wb_thread(wb_thread[k]),
      .window_valid(window_valid),
      .window_tag(window_tag),
      .window_data(window_data)
    );

    // results of the other channel belong to the other core's threads, so only this channel's are snooped
    adu_slice_input u_input (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .cmd_valid(command_valid_pin[k]),
      .cmd_fire(command_fire_pin[k]),
      .cmd_data(command_data_pin[k]),
      .result_valid(result_valid_pin[k]),
      .result_tag(result_tag_pin[k]),
      .result_data(result_data_pin[k]),
      .window_valid(window_valid),
      .window_tag(window_tag),
      .window_data(window_data),
      .lookup_rd_pending(lookup_rd_pending[k]),
      .lookup_rs_pending(lookup_rs_pending[k]),
      .pop(pop[k]),
      .cmd_ready(cmd_ready[k]),
      .lookup_thread(lookup_thread[k]),
      .lookup_rd(lookup_rd[k]),
      .lookup_rs(lookup_rs[k]),
      .head_valid(head_valid[k]),
      .head_data(head_data[k]),
      .head_rd_busy(head_rd_busy[k]),
      .head_source_waiting(head_source_waiting[k]),
      .head_source_capturing(head_source_capturing[k])
    );
  end

  assign head_thread[0] = head_data[0][CMD_THREAD_HI:CMD_THREAD_LO];
  assign head_thread[1] = head_data[1][CMD_THREAD_HI:CMD_THREAD_LO];
  assign head_rd[0] = head_data[0][CMD_RD_HI:CMD_RD_LO];
  assign head_rd[1] = head_data[1][CMD_RD_HI:CMD_RD_LO];

  assign ch0_cmd_ready = cmd_ready[0];
  assign ch1_cmd_ready = cmd_ready[1];
  assign ch0_wb_valid = wb_valid[0];
  assign ch0_wb_data = wb_data[0];
  assign ch0_wb_reg = wb_reg[0];
  assign ch0_wb_thread = wb_thread[0];
  assign ch1_wb_valid = wb_valid[1];
  assign ch1_wb_data = wb_data[1];
  assign ch1_wb_reg = wb_reg[1];
  assign ch1_wb_thread = wb_thread[1];

  // accept
  adu_slice_accept #(
    .PARK_PER_THREAD(PARK_PER_THREAD)
  ) u_accept (
    .clk(clk),
    .reset(reset),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_rd_busy(head_rd_busy),
    .head_source_waiting(head_source_waiting),
    .head_source_capturing(head_source_capturing),
    .entry_valid(entry_valid),
    .issue_valid(issue_valid),
    .issue_thread({issue_channel, issue_thread}),
    .pop(pop),
    .accept(accept),
    .allocate(allocate),
    .allocate_index(allocate_index),
    .new_channel(new_channel),
    .new_thread(new_thread),
    .new_rd(new_rd),
    .new_rs(new_rs),
    .new_target(new_target),
    .new_waiting(new_waiting),
    .new_captured(new_captured),
    .new_payload(new_payload)
  );

  // pending registers
  adu_slice_scoreboard u_scoreboard (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .set_valid(pop),
    .set_thread(head_thread),
    .set_reg(head_rd),
    .clear_valid(result_valid_pin),
    .clear_tag(result_tag_pin),
    .lookup_thread(lookup_thread),
    .lookup_rd(lookup_rd),
    .lookup_rs(lookup_rs),
    .rd_pending(lookup_rd_pending),
    .rs_pending(lookup_rs_pending)
  );

  // parked entries, wakeup and select
  adu_slice_pool u_pool (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .allocate(allocate),
    .new_channel(new_channel),
    .new_thread(new_thread),
    .new_rd(new_rd),
    .new_rs(new_rs),
    .new_target(new_target),
    .new_waiting(new_waiting),
    .new_captured(new_captured),
    .result_valid(result_valid_pin),
    .result_tag(result_tag_pin),
    .result_data(result_data_pin),
    .preferred_target(preferred_target_pin),
    .issue_stop(issue_stop_pin),
    .issue_oldest(issue_oldest_pin),
    .queue_space(queue_space_pin),
    .credit_return(issue_credit_pin),
    .entry_valid(entry_valid),
    .read_enable(read_enable),
    .read_address(read_address),
    .issue_valid(issue_valid),
    .issue_channel(issue_channel),
    .issue_thread(issue_thread),
    .issue_rd(issue_rd),
    .issue_captured(issue_captured),
    .issue_operand(issue_operand)
  );

  // payload memories
  assign write_data[0] = new_payload[45:0];
  assign write_data[1] = new_payload[91:46];
  assign write_data[2] = {26'd0, new_payload[111:92]};

  for (genvar m = 0; m < 3; m++) begin : g_ram
    adu_ram_32x46 u_ram (
      .clk(clk),
      .write_enable(accept),
      .write_address(allocate_index),
      .write_data(write_data[m]),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data[m])
    );
  end

  assign read_payload = {read_data[2][19:0], read_data[1], read_data[0]};

  // issue register
  adu_clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue_valid),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      iss_valid <= 1'b0;
    end else begin
      iss_valid <= issue_valid;
    end
  end

  always_ff @(posedge issue_clk) begin
    iss_data[ISS_TAG_HI:ISS_TAG_LO] <= {2'b00, issue_channel, issue_thread, issue_rd, 4'b0000};
    iss_data[ISS_TARGET_HI:64] <= read_payload[111:64];
    iss_data[63:0] <= issue_captured ? issue_operand : read_payload[63:0];
  end

  // scan is stitched after synthesis
  assign scan_out = '0;

endmodule
