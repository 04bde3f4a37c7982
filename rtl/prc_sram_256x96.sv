// Three 256 x 32 macros side by side, used as one 256 x 96 buffer.
module prc_sram_256x96 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [95:0] wd,
  output logic [95:0] rd
);

  fakeram7_256x32 u_bank0 (
    .rd_out  (rd[31:0]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wd[31:0]),
    .clk     (clk),
    .ce_in   (ce)
  );

  fakeram7_256x32 u_bank1 (
    .rd_out  (rd[63:32]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wd[63:32]),
    .clk     (clk),
    .ce_in   (ce)
  );

  fakeram7_256x32 u_bank2 (
    .rd_out  (rd[95:64]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wd[95:64]),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
