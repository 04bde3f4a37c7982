// Four-layer sum, output conversion and antenna pairing.
module prc_out_stage (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             out_valid,
  input  logic             out_zero,
  input  logic             out_odd,
  input  logic             out_first,
  input  logic [3:0][28:0] product_re,
  input  logic [3:0][28:0] product_im,
  output logic             ant_valid,
  output logic             ant_first,
  output logic [63:0]      ant_data
);

  // FOUR-LAYER SUM
  logic [30:0] layer_sum_re;
  logic [30:0] layer_sum_im;

  always_comb begin
    layer_sum_re = '0;
    layer_sum_im = '0;
    for (int layer = 0; layer < 4; layer++) begin
      layer_sum_re = layer_sum_re + {{2{product_re[layer][28]}}, product_re[layer]};
      layer_sum_im = layer_sum_im + {{2{product_im[layer][28]}}, product_im[layer]};
    end
  end

  // CONVERSION INPUT REGISTER
  logic        conv_in_clk;
  logic [30:0] conv_in_re;
  logic [30:0] conv_in_im;
  logic        conv_in_valid;
  logic        conv_in_first;
  logic        conv_in_odd;

  prc_clock_gate u_gate_conv_in (
    .clk         (clk),
    .enable      (out_valid),
    .test_enable (scan_en),
    .gated_clk   (conv_in_clk)
  );

  always_ff @(posedge conv_in_clk) begin
    conv_in_re <= out_zero ? 31'd0 : layer_sum_re;
    conv_in_im <= out_zero ? 31'd0 : layer_sum_im;
    conv_in_odd <= out_odd;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conv_in_valid <= 1'b0;
      conv_in_first <= 1'b0;
    end else begin
      conv_in_valid <= out_valid;
      conv_in_first <= out_first;
    end
  end

  // CONVERSION
  // Truncation to P[26:11]. Only this stage changes when rounding is added.
  logic        conv_out_clk;
  logic [15:0] conv_out_re;
  logic [15:0] conv_out_im;
  logic        conv_out_valid;
  logic        conv_out_first;
  logic        conv_out_odd;

  prc_clock_gate u_gate_conv_out (
    .clk         (clk),
    .enable      (conv_in_valid),
    .test_enable (scan_en),
    .gated_clk   (conv_out_clk)
  );

  always_ff @(posedge conv_out_clk) begin
    conv_out_re <= conv_in_re[26:11];
    conv_out_im <= conv_in_im[26:11];
    conv_out_odd <= conv_in_odd;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conv_out_valid <= 1'b0;
      conv_out_first <= 1'b0;
    end else begin
      conv_out_valid <= conv_in_valid;
      conv_out_first <= conv_in_first;
    end
  end

  // PAIRING
  // Antenna 2j waits one cycle for antenna 2j+1, and both leave as beat j.
  // The odd antenna always follows in the next cycle, so the first flag of
  // the even one needs no hold.
  logic        even_load;
  logic        beat_load;
  logic [31:0] even_sample;
  logic        even_first;

  assign even_load = conv_out_valid && !conv_out_odd;
  assign beat_load = conv_out_valid && conv_out_odd;

  always_ff @(posedge clk) begin
    if (even_load)
      even_sample <= {conv_out_im, conv_out_re};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      even_first <= 1'b0;
    else
      even_first <= conv_out_first;
  end

  // ANTENNA BUS
  always_ff @(posedge clk) begin
    if (beat_load)
      ant_data <= {conv_out_im, conv_out_re, even_sample};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ant_valid <= 1'b0;
      ant_first <= 1'b0;
    end else begin
      ant_valid <= beat_load;
      ant_first <= even_first;
    end
  end

endmodule
