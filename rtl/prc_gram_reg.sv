// Register of one slice's Gram partial at the top, next to that slice's Gram
// pins and ahead of any logic, so that the wire from the slice and the first
// adder of the reduction tree fall in different cycles.
module prc_gram_reg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [47:0] in_data,
  output logic        out_valid,
  output logic [47:0] out_data
);

  logic data_clk;

  prc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

`ifndef SYNTHESIS
  // CHECKS
  logic        check_armed = 1'b0;
  logic        last_rst_n;
  logic        last_valid;
  logic [47:0] last_data;

  always_ff @(posedge clk) begin
    if (check_armed) begin
      assert (out_valid == (last_rst_n && last_valid))
        else $error("Gram register valid %b after input valid %b with reset %b", out_valid, last_valid, !last_rst_n);
      if (out_valid) begin
        assert (out_data == last_data) else $error("Gram register holds %h, the partial was %h", out_data, last_data);
      end
    end
    if (!rst_n) begin
      check_armed <= 1'b1;
    end
    last_rst_n <= rst_n;
    last_valid <= in_valid;
    last_data <= in_data;
  end
`endif

endmodule
