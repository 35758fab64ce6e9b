module adu_queue_input_fifo
  import adu_pkg::*;
#(
  parameter logic [1:0] SLICE = 2'd0
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [1:0]   slot,
  input  logic [3:0]   queue_claimed,
  output logic [3:0]   queue_wanted,

  input  logic         iss_valid,
  input  logic [125:0] iss_data,
  output logic         iss_credit,

  output logic [4:0]   head_valid,
  output logic [4:0]   head_on_pin,
  output logic [127:0] pin_word,
  output logic [127:0] stored_word,
  input  logic [4:0]   release_head
);

  localparam int DEPTH = ISSUE_FIFO_DEPTH;
  localparam int CLASSES = 5;
  localparam int CONFIG_CLASS = 4;

  // entry: tag [121:112] (channel, thread, rd), payload [111:0]
  logic                  pin_valid;
  logic [121:0]          pin_entry;
  logic [CLASSES-1:0]    pin_class;
  logic [CLASSES-1:0]    pin_first;
  logic                  pin_stored;

  logic [121:0]          entry_data [DEPTH];
  logic [CLASSES-1:0]    entry_class [DEPTH];
  logic [DEPTH-1:0]      entry_used;
  logic [DEPTH-1:0]      free_slot;
  logic [DEPTH-1:0]      write_slot;
  logic [DEPTH-1:0]      earlier [DEPTH];
  logic [DEPTH-1:0]      class_member [CLASSES];
  logic [DEPTH-1:0]      waiting [CLASSES];
  logic [DEPTH-1:0]      oldest [CLASSES];
  logic [DEPTH-1:0]      eligible;
  logic [DEPTH-1:0]      oldest_eligible;
  logic [DEPTH-1:0]      oldest_entry;
  logic [CLASSES-1:0]    eligible_class;
  logic [CLASSES-1:0]    oldest_eligible_class;
  logic [CLASSES-1:0]    stored_any;
  logic [CLASSES-1:0]    staying_any;
  logic [DEPTH-1:0]      entry_staying;
  logic                  offer_certain;
  logic [CLASSES-1:0]    oldest_entry_class;
  logic [CLASSES-1:0]    owned_class;
  logic [CLASSES-1:0]    pin_kept [2];
  logic [CLASSES-1:0]    kept_any [2];
  logic [CLASSES-1:0]    oldest_class [2];
  logic [CLASSES-1:0]    next_class [2];
  logic [DEPTH-1:0]      next_entry_kept [2];
  logic [DEPTH-1:0]      next_entry_left [2];
  logic                  pin_leaving;
  logic [DEPTH-1:0]      offer_class_waiting;
  logic [DEPTH-1:0]      offer_class_rest;
  logic [DEPTH-1:0]      after_offer;
  logic [CLASSES-1:0]    offer_class;
  logic [DEPTH-1:0]      offer_entry;
  logic                  offer_live;
  logic [121:0]          offer_data;
  logic                  stored_leaving;

  logic [1:0]            released;
  logic [3:0]            queued_credits;
  logic [3:0]            owed_credits;
  logic                  credit_due;
  logic                  unused_tag_padding;

  // pin registers
  // the four tag bits below rd are zero from the slice and are not kept
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= iss_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_entry <= {iss_data[125:116], iss_data[111:0]};
  end

  assign unused_tag_padding = &{1'b0, iss_data[115:112]};

  // target class, configuration and reserved targets share class 4
  always_comb begin
    pin_class = '0;
    if (pin_entry[ISS_TARGET_HI]) begin
      pin_class[CONFIG_CLASS] = 1'b1;
    end else begin
      pin_class[{1'b0, pin_entry[ISS_TARGET_LO+:2]}] = 1'b1;
    end
  end

  // free entry for the pin command
  // a slice holds at most DEPTH commands between its credits and this buffer, so an entry is
  // free whenever the pin register holds one. the command is written there before the arbiters
  // decide whether it leaves at once
  always_comb begin
    free_slot = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (!entry_used[entry]) begin
        free_slot = '0;
        free_slot[entry] = 1'b1;
      end
    end
  end

  assign write_slot = pin_valid ? free_slot : '0;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic               entry_clk;
    logic [121:0]       data;
    logic [CLASSES-1:0] target_class;

    adu_clock_gate u_clock_gate (
      .clk(clk),
      .enable(write_slot[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= pin_entry;
      target_class <= pin_class;
    end

    assign entry_data[entry] = data;
    assign entry_class[entry] = target_class;
  end

  // age order, one flop per pair, earlier[e][f] is set when f arrived before e
  for (genvar first = 0; first < DEPTH; first++) begin : g_age_row
    assign earlier[first][first] = 1'b0;

    for (genvar second = first + 1; second < DEPTH; second++) begin : g_age_column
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

  // entries that stay into the next cycle
  // an offer to the queue whose slot this slice holds is always granted, so that entry is left
  // out of the next choice
  assign offer_certain = offer_live && offer_class[{1'b0, SLICE + slot}];
  assign entry_staying = entry_used & ~(offer_certain ? offer_entry : '0);

  // oldest staying entry of each class
  always_comb begin
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        class_member[class_index][entry] = entry_class[entry][class_index];
      end
      stored_any[class_index] = (entry_used & class_member[class_index]) != '0;
      waiting[class_index] = entry_staying & class_member[class_index];
      for (int entry = 0; entry < DEPTH; entry++) begin
        oldest[class_index][entry] = waiting[class_index][entry] &&
                                     (waiting[class_index] & earlier[entry]) == '0;
      end
      staying_any[class_index] = waiting[class_index] != '0;
    end
  end

  // the oldest command among the classes whose queue no slot holder claims, and the oldest of
  // all for when those hold nothing
  always_comb begin
    eligible_class = {1'b1, ~queue_claimed};
    for (int entry = 0; entry < DEPTH; entry++) begin
      eligible[entry] = entry_staying[entry] && (entry_class[entry] & eligible_class) != '0;
    end
    oldest_eligible_class = '0;
    oldest_entry_class = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      oldest_eligible[entry] = eligible[entry] && (eligible & earlier[entry]) == '0;
      oldest_entry[entry] = entry_staying[entry] && (entry_staying & earlier[entry]) == '0;
      if (oldest_eligible[entry]) begin
        oldest_eligible_class = oldest_eligible_class | entry_class[entry];
      end
      if (oldest_entry[entry]) begin
        oldest_entry_class = oldest_entry_class | entry_class[entry];
      end
    end
  end

  // next offer, chosen a cycle ahead
  // the queue whose slot this slice holds next takes it for certain, so that queue's oldest
  // command goes first. otherwise the oldest command for a queue that its slot holder leaves
  // free goes, and a configuration command goes first when it is the oldest, since no slot
  // favours it. the choice is made twice, without and with the pin command stored
  always_comb begin
    owned_class = '0;
    owned_class[{1'b0, SLICE + slot + 2'd1}] = 1'b1;
    pin_kept[0] = '0;
    pin_kept[1] = pin_valid ? pin_class : '0;

    for (int kept = 0; kept < 2; kept++) begin
      if (eligible != '0) begin
        oldest_class[kept] = oldest_eligible_class;
      end else if ((pin_kept[kept] & eligible_class) != '0 || entry_staying == '0) begin
        oldest_class[kept] = pin_kept[kept];
      end else begin
        oldest_class[kept] = oldest_entry_class;
      end

      kept_any[kept] = staying_any | pin_kept[kept];
      if (!(entry_staying != '0 ? oldest_entry_class[CONFIG_CLASS] : pin_kept[kept][CONFIG_CLASS]) && (kept_any[kept] & owned_class) != '0) begin
        next_class[kept] = owned_class;
      end else begin
        next_class[kept] = oldest_class[kept];
      end

      next_entry_kept[kept] = (next_class[kept] & pin_kept[kept] & ~staying_any) != '0 ? write_slot : '0;
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        if (next_class[kept][class_index]) begin
          next_entry_kept[kept] = next_entry_kept[kept] | oldest[class_index];
        end
      end
    end
  end

  // the oldest of the offered class once the offered command has gone
  always_comb begin
    offer_class_waiting = '0;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      if (offer_class[class_index]) begin
        offer_class_waiting = offer_class_waiting | waiting[class_index];
      end
    end
    offer_class_rest = offer_class_waiting & ~offer_entry;
    for (int entry = 0; entry < DEPTH; entry++) begin
      after_offer[entry] = offer_class_rest[entry] && (offer_class_rest & earlier[entry]) == '0;
    end

    for (int kept = 0; kept < 2; kept++) begin
      if (next_class[kept] != offer_class) begin
        next_entry_left[kept] = next_entry_kept[kept];
      end else if (offer_class_rest != '0) begin
        next_entry_left[kept] = after_offer;
      end else begin
        next_entry_left[kept] = (pin_kept[kept] & offer_class) != '0 ? write_slot : '0;
      end
    end
  end

  // the releases come late from the queue arbiters, so they only pick between the offers
  assign pin_leaving = (release_head & pin_first) != '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      offer_class <= '0;
      offer_entry <= '0;
    end else begin
      offer_class <= next_class[!pin_leaving];
      offer_entry <= stored_leaving ? next_entry_left[!pin_leaving] : next_entry_kept[!pin_leaving];
    end
  end

  // offered command
  always_comb begin
    offer_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (offer_entry[entry]) begin
        offer_data = offer_data | entry_data[entry];
      end
    end
  end

  assign offer_live = (offer_entry & entry_used) != '0;

  // offered heads, the pin command when its class holds nothing older
  assign pin_first = pin_valid ? pin_class & ~stored_any : '0;
  assign head_on_pin = pin_first;
  assign queue_wanted = pin_first[3:0] | stored_any[3:0];
  assign head_valid = pin_first | (offer_live ? offer_class : '0);
  assign pin_word = {SLICE, pin_entry[121:112], 4'd0, pin_entry[111:0]};
  assign stored_word = {SLICE, offer_data[121:112], 4'd0, offer_data[111:0]};

  assign stored_leaving = (release_head & ~pin_first) != '0;
  assign pin_stored = pin_valid && !pin_leaving;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_used <= '0;
    end else begin
      entry_used <= (entry_used & ~(stored_leaving ? offer_entry : '0)) | (pin_stored ? write_slot : '0);
    end
  end

  // credit per entry freed
  // a stored command and the pin command can leave in one cycle, so their pulses queue up. they
  // are counted a cycle after they leave, and the first pulse may go out before its command is
  // counted, so the queued count dips to minus one for that cycle
  assign owed_credits = queued_credits + 4'(released[0]) + 4'(released[1]);
  assign credit_due = owed_credits != 4'd0 || release_head != '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      released <= '0;
      queued_credits <= 4'd0;
      iss_credit <= 1'b0;
    end else begin
      released <= {stored_leaving, (release_head & pin_first) != '0};
      queued_credits <= credit_due ? owed_credits - 4'd1 : owed_credits;
      iss_credit <= credit_due;
    end
  end

endmodule
