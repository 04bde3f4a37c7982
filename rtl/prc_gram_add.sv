// One adder stage of the Gram reduction tree.
module prc_gram_add #(
  parameter int WIDTH = 24   // width of each input component
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 a_valid,
  input  logic [2*WIDTH-1:0]   a_data,
  input  logic                 b_valid,
  input  logic [2*WIDTH-1:0]   b_data,
  output logic                 sum_valid,
  output logic [2*WIDTH+1:0]   sum_data
);

  logic                    both_valid;
  logic                    sum_clk;
  logic signed [WIDTH:0]   sum_re;
  logic signed [WIDTH:0]   sum_im;

  assign both_valid = a_valid && b_valid;

  // EXACT SUMS
  assign sum_re = (WIDTH + 1)'(signed'(a_data[WIDTH-1:0])) + (WIDTH + 1)'(signed'(b_data[WIDTH-1:0]));
  assign sum_im = (WIDTH + 1)'(signed'(a_data[2*WIDTH-1:WIDTH])) + (WIDTH + 1)'(signed'(b_data[2*WIDTH-1:WIDTH]));

  prc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (both_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // SUM REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= both_valid;
    end
  end

  always_ff @(posedge sum_clk) begin
    sum_data <= {sum_im, sum_re};
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (a_valid == b_valid) else $error("partials of one element arrived in different cycles");
    end
  end

endmodule
