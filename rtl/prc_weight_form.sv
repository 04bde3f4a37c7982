// Inverse store, weight rounding and the weight word for the idle buffer.
module prc_weight_form (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // INVERSE BUS
  input  logic             inv_valid,
  input  logic             inv_first,
  input  logic [47:0]      inv_data,

  // OPERANDS
  input  logic             operand_weight,
  input  logic [1:0]       operand_k,
  output logic [3:0][47:0] inverse,     // M[k][l] for each layer l, before any conjugate

  // ROUNDING
  input  logic             round_valid,
  input  logic [3:0][13:0] top_re,      // bits 38:25 of each layer's accumulator
  input  logic [3:0][13:0] top_im,
  output logic [95:0]      weight_word
);

  // INPUT REGISTER
  logic        element_valid;
  logic        element_first;
  logic [47:0] element_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element_valid <= 1'b0;
      element_first <= 1'b0;
    end else begin
      element_valid <= inv_valid;
      element_first <= inv_valid && inv_first;
    end
  end

  always_ff @(posedge clk) begin
    if (inv_valid)
      element_data <= inv_data;
  end

  // INVERSE STORE
  // Elements arrive as the upper triangle row by row, in the order (0,0)
  // (0,1) (0,2) (0,3) (1,1) (1,2) (1,3) (2,2) (2,3) (3,3).
  logic [3:0]       element_index;
  logic [3:0]       element_count;
  logic             run_done;
  logic [9:0][47:0] store;

  assign element_index = element_first ? 4'd0 : element_count;
  assign run_done = element_count == 4'd0 || element_count == 4'd10;

  always_ff @(posedge clk) begin
    if (!rst_n)
      element_count <= 4'd0;
    else
      element_count <= element_valid ? element_index + 4'd1 : 4'd0;
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 10; slot++) begin
      if (element_valid && element_index == 4'(slot))
        store[slot] <= element_data;
    end
  end

  // OPERAND REGISTER
  // The element for row k is registered a cycle ahead of multiply stage 1,
  // which leaves that stage a single select in front of the multipliers.
  function automatic int upper_slot(input int row, input int column);
    int low;
    int high;
    low = row < column ? row : column;
    high = row < column ? column : row;
    return low * 4 - (low * (low - 1)) / 2 + high - low;
  endfunction

  logic operand_clk;

  prc_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (operand_weight),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int layer = 0; layer < 4; layer++) begin
      case (operand_k)
        2'd0: inverse[layer] <= store[upper_slot(0, layer)];
        2'd1: inverse[layer] <= store[upper_slot(1, layer)];
        2'd2: inverse[layer] <= store[upper_slot(2, layer)];
        default: inverse[layer] <= store[upper_slot(3, layer)];
      endcase
    end
  end

  // ROUNDING
  // |S| is at most 2^37, so the result lies in [-2048, 2048] and only the
  // upper limit is clamped.
  function automatic logic [11:0] round_weight(input logic [13:0] top);
    logic [12:0] halved;
    halved = 13'(({top[13], top} + 15'd1) >> 1);
    if (!halved[12] && halved[11])
      return 12'h7ff;
    else
      return halved[11:0];
  endfunction

  logic weight_clk;

  prc_clock_gate u_gate_weight (
    .clk         (clk),
    .enable      (round_valid),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    for (int layer = 0; layer < 4; layer++)
      weight_word[24 * layer +: 24] <= {round_weight(top_im[layer]), round_weight(top_re[layer])};
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!element_valid || element_first == run_done) else $error("inverse element out of its run of ten");
      assert (element_valid || run_done) else $error("inverse run of ten broken");
    end
  end

endmodule
