// Precoder slice for eight antennas, built once and placed eight times.
module prc_slice #(
  parameter int MAC_UNITS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bc_valid,
  input  logic [2:0]  bc_kind,
  input  logic [4:0]  bc_group,
  input  logic [3:0]  bc_index,
  input  logic [63:0] bc_data,
  input  logic        bc_keep,
  input  logic        inv_valid,
  input  logic        inv_first,
  input  logic [47:0] inv_data,
  output logic        gram_valid,
  output logic [47:0] gram_data,
  output logic        ant_valid,
  output logic        ant_first,
  output logic [63:0] ant_data,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // CONTROL
  logic [63:0]      item_data;
  logic             coef_low_load;
  logic             coef_high_load;
  logic [3:0][31:0] samples;
  logic             wbuf0_ce;
  logic             wbuf0_we;
  logic [7:0]       wbuf0_addr;
  logic             wbuf1_ce;
  logic             wbuf1_we;
  logic [7:0]       wbuf1_addr;
  logic             chbuf_ce;
  logic             chbuf_we;
  logic [7:0]       chbuf_addr;
  logic             weight0_load;
  logic             weight1_load;
  logic             channel_load;
  logic             operand_precode;
  logic             operand_gram;
  logic             operand_weight;
  logic             operand_buffer;
  logic [1:0]       operand_k;
  logic             operand_clear;
  logic             mul_valid;
  logic             product_valid;
  logic             sum_valid;
  logic             acc_valid;
  logic             out_valid;
  logic             out_zero;
  logic             out_odd;
  logic             out_first;
  logic             gram_capture;
  logic [1:0]       gram_row;
  logic             round_valid;

  prc_slice_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .bc_valid        (bc_valid),
    .bc_kind         (bc_kind),
    .bc_group        (bc_group),
    .bc_index        (bc_index),
    .bc_data         (bc_data),
    .bc_keep         (bc_keep),
    .item_data       (item_data),
    .coef_low_load   (coef_low_load),
    .coef_high_load  (coef_high_load),
    .samples         (samples),
    .wbuf0_ce        (wbuf0_ce),
    .wbuf0_we        (wbuf0_we),
    .wbuf0_addr      (wbuf0_addr),
    .wbuf1_ce        (wbuf1_ce),
    .wbuf1_we        (wbuf1_we),
    .wbuf1_addr      (wbuf1_addr),
    .chbuf_ce        (chbuf_ce),
    .chbuf_we        (chbuf_we),
    .chbuf_addr      (chbuf_addr),
    .weight0_load    (weight0_load),
    .weight1_load    (weight1_load),
    .channel_load    (channel_load),
    .operand_precode (operand_precode),
    .operand_gram    (operand_gram),
    .operand_weight  (operand_weight),
    .operand_buffer  (operand_buffer),
    .operand_k       (operand_k),
    .operand_clear   (operand_clear),
    .mul_valid       (mul_valid),
    .product_valid   (product_valid),
    .sum_valid       (sum_valid),
    .acc_valid       (acc_valid),
    .out_valid       (out_valid),
    .out_zero        (out_zero),
    .out_odd         (out_odd),
    .out_first       (out_first),
    .gram_capture    (gram_capture),
    .gram_row        (gram_row),
    .round_valid     (round_valid)
  );

  // BUFFERS
  logic [95:0] weight_word;
  logic [95:0] channel_word;
  logic [95:0] wbuf0_rd;
  logic [95:0] wbuf1_rd;
  logic [95:0] chbuf_rd;

  prc_sram_256x96 u_wbuf0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (wbuf0_ce),
    .we      (wbuf0_we),
    .addr    (wbuf0_addr),
    .wd      (weight_word),
    .rd      (wbuf0_rd)
  );

  prc_sram_256x96 u_wbuf1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (wbuf1_ce),
    .we      (wbuf1_we),
    .addr    (wbuf1_addr),
    .wd      (weight_word),
    .rd      (wbuf1_rd)
  );

  prc_sram_256x96 u_chbuf (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (chbuf_ce),
    .we      (chbuf_we),
    .addr    (chbuf_addr),
    .wd      (channel_word),
    .rd      (chbuf_rd)
  );

  // READ REGISTERS
  logic             weight0_clk;
  logic             weight1_clk;
  logic             channel_clk;
  logic [3:0][23:0] weight0_read;
  logic [3:0][23:0] weight1_read;
  logic [3:0][23:0] channel_read;

  prc_clock_gate u_gate_weight0 (
    .clk         (clk),
    .enable      (weight0_load),
    .test_enable (scan_en),
    .gated_clk   (weight0_clk)
  );

  prc_clock_gate u_gate_weight1 (
    .clk         (clk),
    .enable      (weight1_load),
    .test_enable (scan_en),
    .gated_clk   (weight1_clk)
  );

  prc_clock_gate u_gate_channel (
    .clk         (clk),
    .enable      (channel_load),
    .test_enable (scan_en),
    .gated_clk   (channel_clk)
  );

  always_ff @(posedge weight0_clk) begin
    weight0_read <= wbuf0_rd;
  end

  always_ff @(posedge weight1_clk) begin
    weight1_read <= wbuf1_rd;
  end

  always_ff @(posedge channel_clk) begin
    channel_read <= chbuf_rd;
  end

  // MAC UNITS
  // One unit per layer. The loop and the four-layer buses serve MAC_UNITS = 4 only.
  logic [3:0][47:0] inverse;
  logic [3:0][28:0] product_re;
  logic [3:0][28:0] product_im;
  logic [3:0][38:4] total_re;
  logic [3:0][38:4] total_im;

  for (genvar layer = 0; layer < MAC_UNITS; layer++) begin : gen_cmac
    prc_cmac #(
      .LAYER (layer)
    ) u_cmac (
      .clk             (clk),
      .scan_en         (scan_en),
      .operand_precode (operand_precode),
      .operand_gram    (operand_gram),
      .operand_weight  (operand_weight),
      .operand_buffer  (operand_buffer),
      .operand_k       (operand_k),
      .operand_clear   (operand_clear),
      .weight0         (weight0_read[layer]),
      .weight1         (weight1_read[layer]),
      .channel         (channel_read),
      .sample          (samples[layer]),
      .inverse         (inverse[layer]),
      .mul_valid       (mul_valid),
      .product_valid   (product_valid),
      .sum_valid       (sum_valid),
      .acc_valid       (acc_valid),
      .product_re      (product_re[layer]),
      .product_im      (product_im[layer]),
      .total_re        (total_re[layer]),
      .total_im        (total_im[layer])
    );
  end

  // COEFFICIENTS
  prc_coef_store u_coef_store (
    .clk          (clk),
    .low_load     (coef_low_load),
    .high_load    (coef_high_load),
    .beat         (item_data),
    .channel_word (channel_word)
  );

  // GRAM OUTPUT
  logic [3:0][23:0] scaled_re;
  logic [3:0][23:0] scaled_im;
  logic [3:0][13:0] top_re;
  logic [3:0][13:0] top_im;

  always_comb begin
    for (int layer = 0; layer < 4; layer++) begin
      scaled_re[layer] = total_re[layer][27:4];
      scaled_im[layer] = total_im[layer][27:4];
      top_re[layer] = total_re[layer][38:25];
      top_im[layer] = total_im[layer][38:25];
    end
  end

  prc_gram_out u_gram_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .capture    (gram_capture),
    .row        (gram_row),
    .scaled_re  (scaled_re),
    .scaled_im  (scaled_im),
    .gram_valid (gram_valid),
    .gram_data  (gram_data)
  );

  // WEIGHT FORMING
  prc_weight_form u_weight_form (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .inv_valid      (inv_valid),
    .inv_first      (inv_first),
    .inv_data       (inv_data),
    .operand_weight (operand_weight),
    .operand_k      (operand_k),
    .inverse        (inverse),
    .round_valid    (round_valid),
    .top_re         (top_re),
    .top_im         (top_im),
    .weight_word    (weight_word)
  );

  // OUTPUT STAGE
  prc_out_stage u_out_stage (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .out_valid  (out_valid),
    .out_zero   (out_zero),
    .out_odd    (out_odd),
    .out_first  (out_first),
    .product_re (product_re),
    .product_im (product_im),
    .ant_valid  (ant_valid),
    .ant_first  (ant_first),
    .ant_data   (ant_data)
  );

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = 4'd0;

endmodule
