module adu_queue_slice_arbiter (
  input  logic       clk,
  input  logic       reset_n,

  input  logic [3:0] request,
  input  logic [3:0] slot_owner,
  output logic [3:0] grant
);

  logic [3:0] priority_mask;
  logic [3:0] slot_request;
  logic [3:0] masked_request;
  logic [3:0] rotating_request;
  logic [3:0] rotating_grant;

  // slot owner first, then round-robin
  assign slot_request = request & slot_owner;
  assign masked_request = request & priority_mask;
  assign rotating_request = masked_request != 4'd0 ? masked_request : request;
  assign rotating_grant = rotating_request & (~rotating_request + 4'd1);
  assign grant = slot_request != 4'd0 ? slot_request : rotating_grant;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      priority_mask <= 4'b1111;
    end else if (grant != 4'd0) begin
      priority_mask <= ~(grant | (grant - 4'd1));
    end
  end

endmodule
