module adu_queue_result_buffer
  import adu_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             res_valid,
  input  logic [75:0]      res_data,
  output logic             res_credit,

  output logic [7:0]       channel_request,
  input  logic [7:0]       channel_grant,
  output logic [7:0][72:0] channel_word
);

  // entry: channel [75:73], thread [72:70], rd [69:64], data [63:0]
  logic                      pin_valid;
  logic [75:0]               pin_data;
  logic [7:0]                pin_channel;
  logic [7:0]                pin_first;
  logic                      pin_leaving;

  logic [75:0]               entry_data [RESULT_CREDITS];
  logic [7:0]                entry_channel [RESULT_CREDITS];
  logic [RESULT_CREDITS-1:0] entry_valid;
  logic [RESULT_CREDITS-1:0] free_slot;
  logic [RESULT_CREDITS-1:0] write_slot;
  logic [RESULT_CREDITS-1:0] earlier [RESULT_CREDITS];
  logic [RESULT_CREDITS-1:0] waiting [8];
  logic [RESULT_CREDITS-1:0] oldest [8];
  logic [RESULT_CREDITS-1:0] leaving;

  logic                      leaving_any;
  logic [RESULT_CREDITS:0]   left;
  logic [4:0]                left_count;
  logic [4:0]                queued_credits;
  logic [4:0]                owed_credits;
  logic                      credit_due;

  // pin registers, results in reset are dropped
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= res_data;
  end

  // slot for the pin result
  // a free slot always exists while the pin register holds a result (at most 8 credits), so it
  // is written before the channel arbiters decide whether the result leaves at once
  always_comb begin
    free_slot = '0;
    for (int entry = RESULT_CREDITS - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_slot = '0;
        free_slot[entry] = 1'b1;
      end
    end
  end

  assign write_slot = pin_valid ? free_slot : '0;

  for (genvar entry = 0; entry < RESULT_CREDITS; entry++) begin : g_entry
    logic        entry_clk;
    logic [75:0] data;

    adu_clock_gate u_clock_gate (
      .clk(clk),
      .enable(write_slot[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= pin_data;
    end

    assign entry_data[entry] = data;
  end

  // age order, one flop per pair, earlier[e][f] is set when f arrived before e
  for (genvar first = 0; first < RESULT_CREDITS; first++) begin : g_age_row
    assign earlier[first][first] = 1'b0;

    for (genvar second = first + 1; second < RESULT_CREDITS; second++) begin : g_age_column
      logic first_older;

      always_ff @(posedge clk) begin
        if (write_slot[second]) begin
          first_older <= 1'b1;
        end else if (write_slot[first]) begin
          first_older <= 1'b0;
        end
      end

      assign earlier[second][first] = first_older;
      assign earlier[first][second] = !first_older;
    end
  end

  // oldest result of each channel, the pin result being the youngest
  always_comb begin
    pin_channel = 8'd1 << pin_data[75:73];
    for (int entry = 0; entry < RESULT_CREDITS; entry++) begin
      entry_channel[entry] = 8'd1 << entry_data[entry][75:73];
    end
    for (int channel = 0; channel < 8; channel++) begin
      for (int entry = 0; entry < RESULT_CREDITS; entry++) begin
        waiting[channel][entry] = entry_valid[entry] && entry_channel[entry][channel];
      end
      for (int entry = 0; entry < RESULT_CREDITS; entry++) begin
        oldest[channel][entry] = waiting[channel][entry] && (waiting[channel] & earlier[entry]) == '0;
      end
      pin_first[channel] = pin_valid && pin_channel[channel] && waiting[channel] == '0;
      channel_request[channel] = pin_first[channel] || waiting[channel] != '0;
    end
  end

  // one word per channel, selected before the grants arrive
  always_comb begin
    for (int channel = 0; channel < 8; channel++) begin
      channel_word[channel] = pin_first[channel] ? pin_data[72:0] : 73'd0;
      for (int entry = 0; entry < RESULT_CREDITS; entry++) begin
        if (oldest[channel][entry]) begin
          channel_word[channel] = channel_word[channel] | entry_data[entry][72:0];
        end
      end
    end
  end

  // every granted channel takes its word in the same cycle
  always_comb begin
    leaving = '0;
    for (int channel = 0; channel < 8; channel++) begin
      if (channel_grant[channel]) begin
        leaving = leaving | oldest[channel];
      end
    end
    pin_leaving = (pin_first & channel_grant) != 8'd0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~leaving) | (pin_leaving ? '0 : write_slot);
    end
  end

  // credit per result that leaves
  // several results can leave in one cycle, so their pulses queue up. results are counted a
  // cycle after they leave, and the first pulse may go out before its result is counted, so the
  // queued count dips to minus one for that cycle
  assign leaving_any = leaving != '0 || pin_leaving;

  always_comb begin
    left_count = 5'd0;
    for (int slot = 0; slot <= RESULT_CREDITS; slot++) begin
      left_count = left_count + 5'(left[slot]);
    end
  end

  assign owed_credits = queued_credits + left_count;
  assign credit_due = owed_credits != 5'd0 || leaving_any;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      left <= '0;
      queued_credits <= 5'd0;
      res_credit <= 1'b0;
    end else begin
      left <= {pin_leaving, leaving};
      queued_credits <= credit_due ? owed_credits - 5'd1 : owed_credits;
      res_credit <= credit_due;
    end
  end

endmodule
