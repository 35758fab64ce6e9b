module adu_slice_oldest (
  input  logic [31:0] request,
  input  logic [31:0] older [32],
  output logic [31:0] grant
);

  // older[e][j] is set when entry j was parked before entry e
  for (genvar e = 0; e < 32; e++) begin : g_entry
    assign grant[e] = request[e] & ~|(request & older[e]);
  end

endmodule
