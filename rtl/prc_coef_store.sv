// Coefficient rounding and channel word assembly.
module prc_coef_store (
  input  logic        clk,
  input  logic        low_load,
  input  logic        high_load,
  input  logic [63:0] beat,
  output logic [95:0] channel_word
);

  // ROUNDING
  // The result cannot fall below -2048, so only the upper limit is clamped.
  function automatic logic [11:0] round_coef(input logic [15:0] value);
    logic [12:0] shifted;
    shifted = 13'(({value[15], value} + 17'd8) >> 4);
    if (!shifted[12] && shifted[11])
      return 12'h7ff;
    else
      return shifted[11:0];
  endfunction

  logic [47:0] rounded;

  always_comb begin
    for (int part = 0; part < 4; part++)
      rounded[12 * part +: 12] = round_coef(beat[16 * part +: 16]);
  end

  // HALVES
  logic [47:0] low_half;    // layers 0 and 1
  logic [47:0] high_half;   // layers 2 and 3

  always_ff @(posedge clk) begin
    if (low_load)
      low_half <= rounded;
  end

  always_ff @(posedge clk) begin
    if (high_load)
      high_half <= rounded;
  end

  assign channel_word = {high_half, low_half};

endmodule
