// Complex multiply-accumulate of a 12-bit by a 24-bit complex operand.
module prc_cmac #(
  parameter int LAYER = 0
) (
  input  logic             clk,
  input  logic             scan_en,

  // OPERAND SELECT, one cycle ahead
  input  logic             operand_precode,
  input  logic             operand_gram,
  input  logic             operand_weight,
  input  logic             operand_buffer,
  input  logic [1:0]       operand_k,
  input  logic             operand_clear,

  // OPERANDS
  input  logic [23:0]      weight0,       // this layer's weight from buffer 0
  input  logic [23:0]      weight1,       // this layer's weight from buffer 1
  input  logic [3:0][23:0] channel,       // channel word
  input  logic [31:0]      sample,        // layer sample
  input  logic [47:0]      inverse,       // inverse element of row k and this layer

  // STAGE ENABLES
  input  logic             mul_valid,
  input  logic             product_valid,
  input  logic             sum_valid,
  input  logic             acc_valid,

  output logic [28:0]      product_re,
  output logic [28:0]      product_im,
  output logic [38:4]      total_re,
  output logic [38:4]      total_im
);

  // CLOCK GATES
  logic multiply_clk;
  logic product_clk;
  logic sum_clk;
  logic acc_clk;

  prc_clock_gate u_gate_multiply (
    .clk         (clk),
    .enable      (mul_valid),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  prc_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  prc_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  prc_clock_gate u_gate_acc (
    .clk         (clk),
    .enable      (acc_valid),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  // OPERAND SELECT
  // One-hot selects, registered in every unit to keep their fan-out small.
  function automatic logic [3:0] rows_after(input int layer);
    for (int row = 0; row < 4; row++)
      rows_after[row] = row > layer;
  endfunction

  localparam logic [3:0] LATER_ROWS = rows_after(LAYER);   // rows k > LAYER

  logic        pick_weight0;
  logic        pick_weight1;
  logic [3:0]  pick_row;
  logic        pick_sample;
  logic        pick_own;
  logic        pick_inverse;
  logic        mul_conj_a;
  logic        mul_conj_b;
  logic        mul_clear;
  logic [23:0] operand_a;
  logic [47:0] operand_b;

  always_ff @(posedge clk) begin
    pick_weight0 <= operand_precode && !operand_buffer;
    pick_weight1 <= operand_precode && operand_buffer;
    for (int row = 0; row < 4; row++)
      pick_row[row] <= (operand_gram || operand_weight) && operand_k == 2'(row);
    pick_sample <= operand_precode;
    pick_own <= operand_gram;
    pick_inverse <= operand_weight;
    mul_conj_a <= operand_weight;
    mul_conj_b <= operand_gram || (operand_weight && LATER_ROWS[operand_k]);
    mul_clear <= operand_clear;
  end

  always_comb begin
    operand_a = ({24{pick_weight0}} & weight0) | ({24{pick_weight1}} & weight1);
    for (int row = 0; row < 4; row++)
      operand_a = operand_a | ({24{pick_row[row]}} & channel[row]);
  end

  assign operand_b = ({48{pick_sample}} & {{8{sample[31]}}, sample[31:16], {8{sample[15]}}, sample[15:0]})
                   | ({48{pick_own}} & {{12{channel[LAYER][23]}}, channel[LAYER][23:12], {12{channel[LAYER][11]}}, channel[LAYER][11:0]})
                   | ({48{pick_inverse}} & inverse);

  // MULTIPLY STAGE 1
  // Each 12 x 24 product is split at bit 6 of the narrow operand, upper part
  // signed and lower part unsigned, so that the selects and half of the
  // product fit in one stage.
  logic [11:0] a_re;
  logic [11:0] a_im;
  logic [23:0] b_re;
  logic [23:0] b_im;
  logic [29:0] upper_rr;
  logic [29:0] upper_ii;
  logic [29:0] upper_ri;
  logic [29:0] upper_ir;
  logic [29:0] lower_rr;
  logic [29:0] lower_ii;
  logic [29:0] lower_ri;
  logic [29:0] lower_ir;

  assign a_re = operand_a[11:0];
  assign a_im = operand_a[23:12];
  assign b_re = operand_b[23:0];
  assign b_im = operand_b[47:24];

  function automatic logic [29:0] times_upper(input logic [5:0] a_upper, input logic [23:0] b);
    return 30'($signed(a_upper) * $signed(b));
  endfunction

  function automatic logic [29:0] times_lower(input logic [5:0] a_lower, input logic [23:0] b);
    return 30'($signed({1'b0, a_lower}) * $signed(b));
  endfunction

  always_ff @(posedge multiply_clk) begin
    upper_rr <= times_upper(a_re[11:6], b_re);
    upper_ii <= times_upper(a_im[11:6], b_im);
    upper_ri <= times_upper(a_re[11:6], b_im);
    upper_ir <= times_upper(a_im[11:6], b_re);
    lower_rr <= times_lower(a_re[5:0], b_re);
    lower_ii <= times_lower(a_im[5:0], b_im);
    lower_ri <= times_lower(a_re[5:0], b_im);
    lower_ir <= times_lower(a_im[5:0], b_re);
  end

  // MULTIPLY STAGE 2
  logic [35:0] real_rr;
  logic [35:0] real_ii;
  logic [35:0] real_ri;
  logic [35:0] real_ir;

  function automatic logic [35:0] join_parts(input logic [29:0] upper, input logic [29:0] lower);
    return {upper, 6'd0} + {{6{lower[29]}}, lower};
  endfunction

  logic product_conj_a;
  logic product_conj_b;
  logic product_clear;

  always_ff @(posedge multiply_clk) begin
    product_conj_a <= mul_conj_a;
    product_conj_b <= mul_conj_b;
    product_clear <= mul_clear;
  end

  always_ff @(posedge product_clk) begin
    real_rr <= join_parts(upper_rr, lower_rr);
    real_ii <= join_parts(upper_ii, lower_ii);
    real_ri <= join_parts(upper_ri, lower_ri);
    real_ir <= join_parts(upper_ir, lower_ir);
  end

  // COMPLEX SUM
  // Conjugates are applied here as signs on the partial products, because
  // the operands can hold the most negative value of their width.
  logic        conj_a;
  logic        conj_b;
  logic        sum_clear;
  logic        negate_ii;
  logic [35:0] term_ii;
  logic [35:0] term_ri;
  logic [35:0] term_ir;
  logic [36:0] sum_re;
  logic [36:0] sum_im;

  always_ff @(posedge product_clk) begin
    conj_a <= product_conj_a;
    conj_b <= product_conj_b;
    sum_clear <= product_clear;
  end

  assign negate_ii = !(conj_a ^ conj_b);
  assign term_ii = real_ii ^ {36{negate_ii}};
  assign term_ri = real_ri ^ {36{conj_b}};
  assign term_ir = real_ir ^ {36{conj_a}};

  always_ff @(posedge sum_clk) begin
    sum_re <= {real_rr[35], real_rr} + {term_ii[35], term_ii} + 37'(negate_ii);
    sum_im <= {term_ri[35], term_ri} + {term_ir[35], term_ir} + 37'(conj_b) + 37'(conj_a);
  end

  assign product_re = sum_re[28:0];
  assign product_im = sum_im[28:0];

  // ACCUMULATOR
  logic        acc_clear;
  logic [38:0] acc_re;
  logic [38:0] acc_im;

  always_ff @(posedge sum_clk) begin
    acc_clear <= sum_clear;
  end

  always_ff @(posedge acc_clk) begin
    acc_re <= (acc_clear ? 39'd0 : acc_re) + {{2{sum_re[36]}}, sum_re};
    acc_im <= (acc_clear ? 39'd0 : acc_im) + {{2{sum_im[36]}}, sum_im};
  end

  assign total_re = acc_re[38:4];
  assign total_im = acc_im[38:4];

endmodule
