module adu_top_config
  import adu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         request_valid,
  input  logic [127:0] request_data,
  output logic         reply_valid,
  output logic [63:0]  reply_data,
  output logic [15:0]  reply_tag,

  input  logic         alarm,
  input  logic [9:0]   temperature,
  output logic         alarm_response_enable,
  output logic         forced_throttle
);

  logic        held_valid;
  logic [11:0] held_tag;
  logic [2:0]  held_target;
  logic [4:0]  held_opcode;
  logic [7:0]  held_address;
  logic [63:0] held_write_data;
  logic        request_clk;
  logic        reply_clk;

  logic        config_access;
  logic        reserved_access;
  logic        write_access;
  logic        write_control;
  logic        write_status;
  logic        write_alarm_count;
  logic        write_scratch;
  logic [63:0] read_value;
  logic [63:0] reply_next;

  logic        sticky_alarm;
  logic        sticky_target_error;
  logic        alarm_previous;
  logic        alarm_rise;
  logic [31:0] alarm_count;
  logic        alarm_count_saturated;
  logic        alarm_count_load;
  logic        alarm_count_clk;
  logic [63:0] scratch;
  logic        scratch_clk;

  // operand b above the address and the tag's zero bits are not decoded
  logic        unused_operand_b;

  assign unused_operand_b = &{1'b0, request_data[CMD_OPB_HI:CMD_OPB_LO+8], request_data[ISS_TAG_LO+3:ISS_TAG_LO]};

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= request_valid;
    end
  end

  adu_clock_gate u_request_gate (
    .clk(clk),
    .enable(request_valid),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    held_tag <= request_data[ISS_TAG_HI:ISS_TAG_LO+4];
    held_target <= request_data[ISS_TARGET_HI:ISS_TARGET_LO];
    held_opcode <= request_data[ISS_OPCODE_HI:ISS_OPCODE_LO];
    held_address <= request_data[CMD_OPB_LO+:8];
    held_write_data <= request_data[CMD_OPA_HI:CMD_OPA_LO];
  end

  // decode
  assign config_access = held_valid & (held_target == TARGET_CONFIG);
  assign reserved_access = held_valid & (held_target != TARGET_CONFIG);
  assign write_access = config_access & (held_opcode == CFG_OPCODE_WRITE);
  assign write_control = write_access & (held_address == CFG_ADDR_CONTROL);
  assign write_status = write_access & (held_address == CFG_ADDR_STATUS);
  assign write_alarm_count = write_access & (held_address == CFG_ADDR_ALARM_COUNT);
  assign write_scratch = write_access & (held_address == CFG_ADDR_SCRATCH);

  always_comb begin
    case (held_address)
      CFG_ADDR_ID: read_value = CFG_ID_VALUE;
      CFG_ADDR_CONTROL: read_value = {62'd0, forced_throttle, alarm_response_enable};
      CFG_ADDR_STATUS: read_value = {61'd0, sticky_target_error, sticky_alarm, alarm};
      CFG_ADDR_TEMPERATURE: read_value = {54'd0, temperature};
      CFG_ADDR_ALARM_COUNT: read_value = {32'd0, alarm_count};
      CFG_ADDR_SCRATCH: read_value = scratch;
      default: read_value = 64'd0;
    endcase
  end

  // writes and reserved targets reply zero
  assign reply_next = (config_access & ~write_access) ? read_value : 64'd0;

  // reply register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
    end else begin
      reply_valid <= held_valid;
    end
  end

  adu_clock_gate u_reply_gate (
    .clk(clk),
    .enable(held_valid),
    .test_enable(scan_en),
    .gated_clk(reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_data <= reply_next;
    reply_tag <= {held_tag, 4'd0};
  end

  // control and status; a set event in the cycle of a clearing write wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm_response_enable <= 1'b1;
      forced_throttle <= 1'b0;
      sticky_alarm <= 1'b0;
      sticky_target_error <= 1'b0;
    end else begin
      if (write_control) begin
        alarm_response_enable <= held_write_data[0];
        forced_throttle <= held_write_data[1];
      end

      sticky_alarm <= alarm | (sticky_alarm & ~(write_status & held_write_data[1]));
      sticky_target_error <= reserved_access | (sticky_target_error & ~(write_status & held_write_data[2]));
    end
  end

  // alarm count
  always_ff @(posedge clk) begin
    alarm_previous <= alarm;
  end

  assign alarm_rise = alarm & ~alarm_previous;
  assign alarm_count_saturated = &alarm_count;
  assign alarm_count_load = write_alarm_count | (alarm_rise & ~alarm_count_saturated) | ~rst_n;

  adu_clock_gate u_alarm_count_gate (
    .clk(clk),
    .enable(alarm_count_load),
    .test_enable(scan_en),
    .gated_clk(alarm_count_clk)
  );

  always_ff @(posedge alarm_count_clk) begin
    if (!rst_n) begin
      alarm_count <= 32'd0;
    end else if (write_alarm_count) begin
      alarm_count <= {31'd0, alarm_rise};
    end else begin
      alarm_count <= alarm_count + 32'd1;
    end
  end

  // scratch
  adu_clock_gate u_scratch_gate (
    .clk(clk),
    .enable(write_scratch | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!rst_n) begin
      scratch <= 64'd0;
    end else begin
      scratch <= held_write_data;
    end
  end

  // requests reach this block for the configuration and reserved targets only. checked once reset
  // has acted: simulation may start registers at random values, and the assertion, this flag with
  // it, is removed in synthesis
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && held_valid) begin
      assert (held_target[2]);
    end
  end

endmodule
