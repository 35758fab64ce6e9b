module scan_shift_tb;

  timeunit 1ns;
  timeprecision 10ps;

  localparam int CHAINS = 4;
  localparam int COMPARED = 256;
  localparam int MAX_BITS = 8192;

  logic                   clk = 1'b0;
  logic [`SCAN_WIDTH-1:0] scan_in = '0;
  wire  [`SCAN_WIDTH-1:0] scan_out;

  int  length [CHAINS];
  bit  invert [CHAINS];
  bit  pattern [CHAINS][MAX_BITS];
  int  mismatches [CHAINS];
  int  unknowns [CHAINS];
  int  longest = 0;
  int  seed = 17;
  int  failures = 0;

  // the functional inputs are left open: with scan_en high every flop takes SI and every clock
  // gate is open, whatever they are
  `SCAN_TOP dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift clock, 100 MHz
  always #5 clk = ~clk;

  initial begin
    string chain_file;
    int    handle;
    int    chain;
    int    flops;
    int    parity;

    // chain lengths and inversions read from the database
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN SHIFT FAIL: no +chains file");
      $finish;
    end
    handle = $fopen(chain_file, "r");
    if (handle == 0) begin
      $display("SCAN SHIFT FAIL: cannot open %s", chain_file);
      $finish;
    end
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(handle, "%d %d %d", chain, flops, parity) != 3 || chain != line) begin
        $display("SCAN SHIFT FAIL: line %0d of %s is not a chain", line, chain_file);
        $finish;
      end
      length[chain] = flops;
      invert[chain] = parity[0];
      if (flops + COMPARED > MAX_BITS) begin
        $display("SCAN SHIFT FAIL: chain %0d has %0d flops, over the bench's %0d", chain, flops, MAX_BITS - COMPARED);
        $finish;
      end
      if (flops > longest) begin
        longest = flops;
      end
    end
    $fclose(handle);

    // random pattern for each chain
    for (int chain_index = 0; chain_index < CHAINS; chain_index++) begin
      for (int bit_index = 0; bit_index < MAX_BITS; bit_index++) begin
        pattern[chain_index][bit_index] = $random(seed);
      end
      mismatches[chain_index] = 0;
      unknowns[chain_index] = 0;
    end

    // bit k enters at edge k and must leave a chain of L flops after edge k + L - 1
    for (int cycle = 0; cycle < longest + COMPARED; cycle++) begin
      for (int chain_index = 0; chain_index < CHAINS; chain_index++) begin
        scan_in[chain_index] = pattern[chain_index][cycle];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain_index = 0; chain_index < CHAINS; chain_index++) begin
        int position;
        position = cycle + 1 - length[chain_index];
        if (position >= 0 && position < COMPARED) begin
          if ($isunknown(scan_out[chain_index])) begin
            unknowns[chain_index]++;
          end else if (scan_out[chain_index] !== (pattern[chain_index][position] ^ invert[chain_index])) begin
            mismatches[chain_index]++;
          end
        end
      end
    end

    // results
    for (int chain_index = 0; chain_index < CHAINS; chain_index++) begin
      $display("chain %0d: %0d flops, %s, %0d bits compared, %0d wrong, %0d unknown", chain_index,
               length[chain_index], invert[chain_index] ? "inverting" : "not inverting", COMPARED,
               mismatches[chain_index], unknowns[chain_index]);
      if (mismatches[chain_index] || unknowns[chain_index]) begin
        failures++;
      end
    end
    if (failures) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
