module adu_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic [1:0]   issue_slot,
  output logic [4:0]   queue_space,

  input  logic         slice0_iss_valid,
  input  logic [127:0] slice0_iss_data,
  output logic         slice0_iss_credit,
  output logic         slice0_res0_valid,
  output logic [63:0]  slice0_res0_data,
  output logic [8:0]   slice0_res0_tag,
  output logic         slice0_res1_valid,
  output logic [63:0]  slice0_res1_data,
  output logic [8:0]   slice0_res1_tag,

  input  logic         slice1_iss_valid,
  input  logic [127:0] slice1_iss_data,
  output logic         slice1_iss_credit,
  output logic         slice1_res0_valid,
  output logic [63:0]  slice1_res0_data,
  output logic [8:0]   slice1_res0_tag,
  output logic         slice1_res1_valid,
  output logic [63:0]  slice1_res1_data,
  output logic [8:0]   slice1_res1_tag,

  input  logic         slice2_iss_valid,
  input  logic [127:0] slice2_iss_data,
  output logic         slice2_iss_credit,
  output logic         slice2_res0_valid,
  output logic [63:0]  slice2_res0_data,
  output logic [8:0]   slice2_res0_tag,
  output logic         slice2_res1_valid,
  output logic [63:0]  slice2_res1_data,
  output logic [8:0]   slice2_res1_tag,

  input  logic         slice3_iss_valid,
  input  logic [127:0] slice3_iss_data,
  output logic         slice3_iss_credit,
  output logic         slice3_res0_valid,
  output logic [63:0]  slice3_res0_data,
  output logic [8:0]   slice3_res0_tag,
  output logic         slice3_res1_valid,
  output logic [63:0]  slice3_res1_data,
  output logic [8:0]   slice3_res1_tag,

  output logic         acc0_cmd_valid,
  output logic [127:0] acc0_cmd_data,
  input  logic         acc0_cmd_credit,
  input  logic         acc0_res_valid,
  input  logic [79:0]  acc0_res_data,
  output logic         acc0_res_credit,

  output logic         acc1_cmd_valid,
  output logic [127:0] acc1_cmd_data,
  input  logic         acc1_cmd_credit,
  input  logic         acc1_res_valid,
  input  logic [79:0]  acc1_res_data,
  output logic         acc1_res_credit,

  output logic         acc2_cmd_valid,
  output logic [127:0] acc2_cmd_data,
  input  logic         acc2_cmd_credit,
  input  logic         acc2_res_valid,
  input  logic [79:0]  acc2_res_data,
  output logic         acc2_res_credit,

  output logic         acc3_cmd_valid,
  output logic [127:0] acc3_cmd_data,
  input  logic         acc3_cmd_credit,
  input  logic         acc3_res_valid,
  input  logic [79:0]  acc3_res_data,
  output logic         acc3_res_credit,

  output logic         cfg_req_valid,
  output logic [127:0] cfg_req_data,
  input  logic         cfg_rep_valid,
  input  logic [63:0]  cfg_rep_data,
  input  logic [15:0]  cfg_rep_tag
);

  logic             reset_n;
  logic [1:0]       slot;

  logic [4:0]       head_valid [4];
  logic [4:0]       head_on_pin [4];
  logic [3:0]       queue_wanted [4];
  logic [3:0]       queue_claimed;
  logic [127:0]     pin_word [4];
  logic [127:0]     stored_word [4];
  logic [4:0]       release_head [4];
  logic [3:0]       slot_owner [4];
  logic [3:0]       queue_request [4];
  logic [3:0]       queue_grant [4];
  logic [3:0]       write_valid;
  logic [127:0]     write_data [4];
  logic [3:0]       config_request;
  logic [3:0]       config_grant;
  logic             config_sent;
  logic             config_valid;
  logic [127:0]     config_data;

  logic [7:0]       source_request [5];
  logic [7:0]       source_grant [4];
  logic [7:0][72:0] result_word [4];
  logic [72:0]      reply_word;
  logic [4:0]       channel_request [8];
  logic [4:0]       channel_grant [8];
  logic [4:0][72:0] channel_word [8];

  // the slice bits of the issued tag are refilled here, the tag padding is not used, and scan
  // is connected at insertion
  logic             unused_pins;

  assign unused_pins = &{1'b0, test_mode, scan_in, slice0_iss_data[127:126], slice1_iss_data[127:126],
                         slice2_iss_data[127:126], slice3_iss_data[127:126], acc0_res_data[67:64],
                         acc1_res_data[67:64], acc2_res_data[67:64], acc3_res_data[67:64], cfg_rep_tag[3:0]};
  assign scan_out = 4'd0;

  // pin registers
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // a command on the input pin flops was selected three cycles earlier, under slot T - 3, which
  // is T + 1 modulo 4. registering that slot makes the slot holder at each queue the slice that
  // preferred it
  always_ff @(posedge clk) begin
    slot <= issue_slot + 2'd1;
  end

  // a queue is claimed when the slice that holds its slot two cycles later has a command for it
  // now. the flag only steers which stored command is offered, and the offer is itself chosen a
  // cycle ahead, so both stay off the write path
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_claimed <= 4'd0;
    end else begin
      for (int queue = 0; queue < 4; queue++) begin
        queue_claimed[queue] <= queue_wanted[2'(queue) - slot - 2'd2][queue];
      end
    end
  end

  // input buffers
  adu_queue_input_fifo #(
    .SLICE(2'd0)
  ) u_input_fifo0 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .slot(slot),
    .queue_claimed(queue_claimed),
    .queue_wanted(queue_wanted[0]),
    .iss_valid(slice0_iss_valid),
    .iss_data(slice0_iss_data[125:0]),
    .iss_credit(slice0_iss_credit),
    .head_valid(head_valid[0]),
    .head_on_pin(head_on_pin[0]),
    .pin_word(pin_word[0]),
    .stored_word(stored_word[0]),
    .release_head(release_head[0])
  );

  adu_queue_input_fifo #(
    .SLICE(2'd1)
  ) u_input_fifo1 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .slot(slot),
    .queue_claimed(queue_claimed),
    .queue_wanted(queue_wanted[1]),
    .iss_valid(slice1_iss_valid),
    .iss_data(slice1_iss_data[125:0]),
    .iss_credit(slice1_iss_credit),
    .head_valid(head_valid[1]),
    .head_on_pin(head_on_pin[1]),
    .pin_word(pin_word[1]),
    .stored_word(stored_word[1]),
    .release_head(release_head[1])
  );

  adu_queue_input_fifo #(
    .SLICE(2'd2)
  ) u_input_fifo2 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .slot(slot),
    .queue_claimed(queue_claimed),
    .queue_wanted(queue_wanted[2]),
    .iss_valid(slice2_iss_valid),
    .iss_data(slice2_iss_data[125:0]),
    .iss_credit(slice2_iss_credit),
    .head_valid(head_valid[2]),
    .head_on_pin(head_on_pin[2]),
    .pin_word(pin_word[2]),
    .stored_word(stored_word[2]),
    .release_head(release_head[2])
  );

  adu_queue_input_fifo #(
    .SLICE(2'd3)
  ) u_input_fifo3 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .slot(slot),
    .queue_claimed(queue_claimed),
    .queue_wanted(queue_wanted[3]),
    .iss_valid(slice3_iss_valid),
    .iss_data(slice3_iss_data[125:0]),
    .iss_credit(slice3_iss_credit),
    .head_valid(head_valid[3]),
    .head_on_pin(head_on_pin[3]),
    .pin_word(pin_word[3]),
    .stored_word(stored_word[3]),
    .release_head(release_head[3])
  );

  // requests by target class
  // the configuration path takes a command at most every other cycle, which spaces the replies
  // so that they can take their channels first without holding results back for long
  always_comb begin
    for (int queue = 0; queue < 4; queue++) begin
      for (int slice = 0; slice < 4; slice++) begin
        queue_request[queue][slice] = head_valid[slice][queue];
        slot_owner[queue][slice] = 2'(slice) + slot == 2'(queue);
      end
    end
    for (int slice = 0; slice < 4; slice++) begin
      config_request[slice] = head_valid[slice][4] && !config_sent;
    end
  end

  // one write per queue, slot owner first
  for (genvar queue = 0; queue < 4; queue++) begin : g_queue_arbiter
    adu_queue_slice_arbiter u_arbiter (
      .clk(clk),
      .reset_n(reset_n),
      .request(queue_request[queue]),
      .slot_owner(slot_owner[queue]),
      .grant(queue_grant[queue])
    );
  end

  adu_queue_slice_arbiter u_config_arbiter (
    .clk(clk),
    .reset_n(reset_n),
    .request(config_request),
    .slot_owner(4'd0),
    .grant(config_grant)
  );

  // winning heads, up to two from one slice in a cycle
  always_comb begin
    for (int queue = 0; queue < 4; queue++) begin
      write_valid[queue] = queue_grant[queue] != 4'd0;
      write_data[queue] = '0;
      for (int slice = 0; slice < 4; slice++) begin
        if (head_on_pin[slice][queue]) begin
          write_data[queue] = write_data[queue] | ({128{queue_grant[queue][slice]}} & pin_word[slice]);
        end else begin
          write_data[queue] = write_data[queue] | ({128{queue_grant[queue][slice]}} & stored_word[slice]);
        end
      end
    end
    config_valid = config_grant != 4'd0;
    config_data = '0;
    for (int slice = 0; slice < 4; slice++) begin
      if (head_on_pin[slice][4]) begin
        config_data = config_data | ({128{config_grant[slice]}} & pin_word[slice]);
      end else begin
        config_data = config_data | ({128{config_grant[slice]}} & stored_word[slice]);
      end
    end
    for (int slice = 0; slice < 4; slice++) begin
      release_head[slice][4] = config_grant[slice];
      for (int queue = 0; queue < 4; queue++) begin
        release_head[slice][queue] = queue_grant[queue][slice];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_sent <= 1'b0;
    end else begin
      config_sent <= config_valid;
    end
  end

  // accelerator command queues
  adu_queue_command_queue u_command_queue0 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .write_valid(write_valid[0]),
    .write_data(write_data[0]),
    .space(queue_space[0]),
    .cmd_valid(acc0_cmd_valid),
    .cmd_data(acc0_cmd_data),
    .cmd_credit(acc0_cmd_credit)
  );

  adu_queue_command_queue u_command_queue1 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .write_valid(write_valid[1]),
    .write_data(write_data[1]),
    .space(queue_space[1]),
    .cmd_valid(acc1_cmd_valid),
    .cmd_data(acc1_cmd_data),
    .cmd_credit(acc1_cmd_credit)
  );

  adu_queue_command_queue u_command_queue2 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .write_valid(write_valid[2]),
    .write_data(write_data[2]),
    .space(queue_space[2]),
    .cmd_valid(acc2_cmd_valid),
    .cmd_data(acc2_cmd_data),
    .cmd_credit(acc2_cmd_credit)
  );

  adu_queue_command_queue u_command_queue3 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .write_valid(write_valid[3]),
    .write_data(write_data[3]),
    .space(queue_space[3]),
    .cmd_valid(acc3_cmd_valid),
    .cmd_data(acc3_cmd_data),
    .cmd_credit(acc3_cmd_credit)
  );

  // configuration requests and replies
  adu_queue_config_path u_config_path (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .request_valid(config_valid),
    .request_data(config_data),
    .space(queue_space[4]),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_data(cfg_req_data),
    .cfg_rep_valid(cfg_rep_valid),
    .cfg_rep_data(cfg_rep_data),
    .cfg_rep_tag(cfg_rep_tag[15:4]),
    .channel_request(source_request[4]),
    .reply_word(reply_word)
  );

  // accelerator result buffers
  adu_queue_result_buffer u_result_buffer0 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .res_valid(acc0_res_valid),
    .res_data({acc0_res_data[79:68], acc0_res_data[63:0]}),
    .res_credit(acc0_res_credit),
    .channel_request(source_request[0]),
    .channel_grant(source_grant[0]),
    .channel_word(result_word[0])
  );

  adu_queue_result_buffer u_result_buffer1 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .res_valid(acc1_res_valid),
    .res_data({acc1_res_data[79:68], acc1_res_data[63:0]}),
    .res_credit(acc1_res_credit),
    .channel_request(source_request[1]),
    .channel_grant(source_grant[1]),
    .channel_word(result_word[1])
  );

  adu_queue_result_buffer u_result_buffer2 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .res_valid(acc2_res_valid),
    .res_data({acc2_res_data[79:68], acc2_res_data[63:0]}),
    .res_credit(acc2_res_credit),
    .channel_request(source_request[2]),
    .channel_grant(source_grant[2]),
    .channel_word(result_word[2])
  );

  adu_queue_result_buffer u_result_buffer3 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .res_valid(acc3_res_valid),
    .res_data({acc3_res_data[79:68], acc3_res_data[63:0]}),
    .res_credit(acc3_res_credit),
    .channel_request(source_request[3]),
    .channel_grant(source_grant[3]),
    .channel_word(result_word[3])
  );

  // core channel arbiters, channel 2S+K drives slice S result port K
  always_comb begin
    for (int channel = 0; channel < 8; channel++) begin
      for (int source = 0; source < 5; source++) begin
        channel_request[channel][source] = source_request[source][channel];
      end
      for (int source = 0; source < 4; source++) begin
        source_grant[source][channel] = channel_grant[channel][source];
      end
      for (int source = 0; source < 4; source++) begin
        channel_word[channel][source] = result_word[source][channel];
      end
      channel_word[channel][4] = reply_word;
    end
  end

  adu_queue_channel_arbiter u_channel_arbiter0 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .request(channel_request[0]),
    .grant(channel_grant[0]),
    .source_word(channel_word[0]),
    .res_valid(slice0_res0_valid),
    .res_data(slice0_res0_data),
    .res_tag(slice0_res0_tag)
  );

  adu_queue_channel_arbiter u_channel_arbiter1 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .request(channel_request[1]),
    .grant(channel_grant[1]),
    .source_word(channel_word[1]),
    .res_valid(slice0_res1_valid),
    .res_data(slice0_res1_data),
    .res_tag(slice0_res1_tag)
  );

  adu_queue_channel_arbiter u_channel_arbiter2 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .request(channel_request[2]),
    .grant(channel_grant[2]),
    .source_word(channel_word[2]),
    .res_valid(slice1_res0_valid),
    .res_data(slice1_res0_data),
    .res_tag(slice1_res0_tag)
  );

  adu_queue_channel_arbiter u_channel_arbiter3 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .request(channel_request[3]),
    .grant(channel_grant[3]),
    .source_word(channel_word[3]),
    .res_valid(slice1_res1_valid),
    .res_data(slice1_res1_data),
    .res_tag(slice1_res1_tag)
  );

  adu_queue_channel_arbiter u_channel_arbiter4 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .request(channel_request[4]),
    .grant(channel_grant[4]),
    .source_word(channel_word[4]),
    .res_valid(slice2_res0_valid),
    .res_data(slice2_res0_data),
    .res_tag(slice2_res0_tag)
  );

  adu_queue_channel_arbiter u_channel_arbiter5 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .request(channel_request[5]),
    .grant(channel_grant[5]),
    .source_word(channel_word[5]),
    .res_valid(slice2_res1_valid),
    .res_data(slice2_res1_data),
    .res_tag(slice2_res1_tag)
  );

  adu_queue_channel_arbiter u_channel_arbiter6 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .request(channel_request[6]),
    .grant(channel_grant[6]),
    .source_word(channel_word[6]),
    .res_valid(slice3_res0_valid),
    .res_data(slice3_res0_data),
    .res_tag(slice3_res0_tag)
  );

  adu_queue_channel_arbiter u_channel_arbiter7 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .request(channel_request[7]),
    .grant(channel_grant[7]),
    .source_word(channel_word[7]),
    .res_valid(slice3_res1_valid),
    .res_data(slice3_res1_data),
    .res_tag(slice3_res1_tag)
  );

endmodule
