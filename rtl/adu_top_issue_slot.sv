module adu_top_issue_slot (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            alarm,
  input  logic            alarm_response_enable,
  input  logic            forced_throttle,

  output logic [1:0]      slot,
  output logic [3:0][1:0] preferred_target,
  output logic [3:0]      issue_stop,
  output logic [3:0]      issue_oldest
);

  logic throttle_active;

  // slot counter, 0 in the first cycle out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // preferred targets are registered from the next slot, so they move with the counter
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        preferred_target[slice] <= 2'(slice);
      end else begin
        preferred_target[slice] <= slot + 2'(slice + 1);
      end
    end

    // gates only, the alarm flop has no cycle to spare before the slice pin flops
    assign issue_stop[slice] = throttle_active & (slot != 2'(slice));
    assign issue_oldest[slice] = throttle_active & (slot == 2'(slice));
  end

  assign throttle_active = (alarm & alarm_response_enable) | forced_throttle;

endmodule
