// One register stage of the broadcast tree, with bus item, inverse lanes and reset.
module prc_bcast_stage #(
  parameter int         LEVEL = 0,     // 0 root, 1 quarter point, 2 leaf
  parameter logic [2:0] SLICE = 3'd0   // slice of a leaf, first slice under a quarter point
) (
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic                           in_rst_n,
  input  logic                           in_valid,
  input  logic [2:0]                     in_kind,
  input  logic [4:0]                     in_group,
  input  logic [6:0]                     in_index,
  input  logic                           in_keep,
  input  logic [63:0]                    in_data,
  input  logic                           in_inv_valid,
  input  logic                           in_inv_first,
  input  logic [47:0]                    in_inv_data,
  output logic                           out_rst_n,
  output logic                           out_valid,
  output logic [2:0]                     out_kind,
  output logic [4:0]                     out_group,
  output logic [(LEVEL == 2 ? 3 : 6):0]  out_index,
  output logic                           out_keep,
  output logic [63:0]                    out_data,
  output logic                           out_inv_valid,
  output logic                           out_inv_first,
  output logic [47:0]                    out_inv_data
);

  // A COEF item stays kept only under the stages that lead to its slice
  // (beat number / 16). The quarter points test bit 6, the leaves all three.
  localparam logic [2:0] MATCH = LEVEL == 0 ? 3'b000 : (LEVEL == 1 ? 3'b100 : 3'b111);

  logic bus_clk;
  logic inv_clk;
  logic keep_next;

  assign keep_next = in_keep && ((in_index[6:4] ^ SLICE) & MATCH) == 3'b000;

  // CLOCK GATES
  prc_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  prc_clock_gate u_inv_gate (
    .clk         (clk),
    .enable      (in_inv_valid),
    .test_enable (scan_en),
    .gated_clk   (inv_clk)
  );

  // RESET AND VALID BITS
  always_ff @(posedge clk) begin
    out_rst_n <= in_rst_n;
    if (!in_rst_n) begin
      out_valid <= 1'b0;
      out_inv_valid <= 1'b0;
      out_inv_first <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_inv_valid <= in_inv_valid;
      out_inv_first <= in_inv_first;
    end
  end

  // BUS ITEM
  always_ff @(posedge bus_clk) begin
    out_kind <= in_kind;
    out_group <= in_group;
    out_index <= in_index[(LEVEL == 2 ? 3 : 6):0];
    out_keep <= keep_next;
    out_data <= in_data;
  end

  // INVERSE LANE
  always_ff @(posedge inv_clk) begin
    out_inv_data <= in_inv_data;
  end

endmodule
