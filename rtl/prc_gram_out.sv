// Output of one row of the partial Gram matrix.
module prc_gram_out (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             capture,
  input  logic [1:0]       row,
  input  logic [3:0][23:0] scaled_re,   // S >> 4 of each layer's accumulator
  input  logic [3:0][23:0] scaled_im,
  output logic             gram_valid,
  output logic [47:0]      gram_data
);

  logic [3:0][47:0] elements;

  always_comb begin
    for (int column = 0; column < 4; column++)
      elements[column] = {scaled_im[column], scaled_re[column]};
  end

  // ELEMENT COUNT
  logic [1:0] remaining;   // elements after the one on gram_data

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 2'd0;
      gram_valid <= 1'b0;
    end else if (capture) begin
      remaining <= 2'd3 - row;
      gram_valid <= 1'b1;
    end else begin
      remaining <= remaining == 2'd0 ? 2'd0 : remaining - 2'd1;
      gram_valid <= remaining != 2'd0;
    end
  end

  // ELEMENT SHIFT
  // Columns k to 3 are taken together, because the next frame clears the
  // accumulators in the cycle after.
  logic [2:0][47:0] waiting;

  always_ff @(posedge clk) begin
    if (capture) begin
      gram_data <= elements[row];
      waiting[0] <= elements[row + 2'd1];
      waiting[1] <= row[0] ? elements[3] : elements[2];
      waiting[2] <= elements[3];
    end else if (remaining != 2'd0) begin
      gram_data <= waiting[0];
      waiting[0] <= waiting[1];
      waiting[1] <= waiting[2];
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(capture && remaining != 2'd0)) else $error("Gram row captured before the previous row has left");
    end
  end

endmodule
