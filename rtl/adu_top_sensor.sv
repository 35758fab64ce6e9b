module adu_top_sensor (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       droop_alarm,
  input  logic [9:0] temp_word,

  output logic       alarm,
  output logic [9:0] temperature
);

  logic [9:0] synchronized_word;
  logic [9:0] previous_word;
  logic [1:0] stable_cycles;
  logic       word_stable;
  logic       temperature_load;
  logic       temperature_clk;

  // alarm register beside the sensor, not reset
  always_ff @(posedge clk) begin
    alarm <= droop_alarm;
  end

  // temperature word, asynchronous
  for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : g_temperature_sync
    adu_sync u_sync (
      .clk(clk),
      .data_in(temp_word[bit_index]),
      .data_out(synchronized_word[bit_index])
    );
  end

  always_ff @(posedge clk) begin
    previous_word <= synchronized_word;
  end

  // the bits pass their synchronizers in different cycles, so a new word is taken
  // only once it has been the same in 4 consecutive cycles
  assign word_stable = synchronized_word == previous_word;
  assign temperature_load = word_stable & (stable_cycles == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stable_cycles <= 2'd0;
    end else if (!word_stable) begin
      stable_cycles <= 2'd0;
    end else if (stable_cycles != 2'd3) begin
      stable_cycles <= stable_cycles + 2'd1;
    end
  end

  adu_clock_gate u_temperature_gate (
    .clk(clk),
    .enable(temperature_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(temperature_clk)
  );

  always_ff @(posedge temperature_clk) begin
    if (!rst_n) begin
      temperature <= 10'd0;
    end else begin
      temperature <= synchronized_word;
    end
  end

endmodule
