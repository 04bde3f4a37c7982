// Three 256 x 32 macros side by side, used as one 256 x 96 buffer.
// The macros' clock is gated by the buffer's enable, so a macro sees an edge
// only in a cycle in which it is read or written. A read's data is captured
// in the next cycle, when the gate may be closed; the macro holds rd_out
// without an edge.
module prc_sram_256x96 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [95:0] wd,
  output logic [95:0] rd
);

  logic memory_clk;

  prc_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  fakeram7_256x32 u_bank0 (
    .rd_out  (rd[31:0]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wd[31:0]),
    .clk     (memory_clk),
    .ce_in   (ce)
  );

  fakeram7_256x32 u_bank1 (
    .rd_out  (rd[63:32]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wd[63:32]),
    .clk     (memory_clk),
    .ce_in   (ce)
  );

  fakeram7_256x32 u_bank2 (
    .rd_out  (rd[95:64]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wd[95:64]),
    .clk     (memory_clk),
    .ce_in   (ce)
  );

endmodule
