// Four-state bench: no control output of the top is unknown once reset ends.
`timescale 1ns / 1ps

module reset_top_tb;

  localparam int OUTPUTS = 20;
  localparam int IDLE_CYCLES = 40;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        lyr_ready;
  logic        coef_ready;
  logic [7:0]  ant_valid;
  logic [7:0]  ant_first;
  logic        sts_stale;
  logic        sts_error;
  logic [35:0] scan_out;
  int          reset_cycles;
  int          unknown [OUTPUTS];
  int          first_unknown [OUTPUTS];

  prc_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .lyr_valid  (1'b0),
    .lyr_ready  (lyr_ready),
    .lyr_data   (64'd0),
    .lyr_last   (1'b0),
    .coef_valid (1'b0),
    .coef_ready (coef_ready),
    .coef_data  (64'd0),
    .coef_last  (1'b0),
    .ant0_valid (ant_valid[0]),
    .ant0_first (ant_first[0]),
    .ant0_data  (),
    .ant1_valid (ant_valid[1]),
    .ant1_first (ant_first[1]),
    .ant1_data  (),
    .ant2_valid (ant_valid[2]),
    .ant2_first (ant_first[2]),
    .ant2_data  (),
    .ant3_valid (ant_valid[3]),
    .ant3_first (ant_first[3]),
    .ant3_data  (),
    .ant4_valid (ant_valid[4]),
    .ant4_first (ant_first[4]),
    .ant4_data  (),
    .ant5_valid (ant_valid[5]),
    .ant5_first (ant_first[5]),
    .ant5_data  (),
    .ant6_valid (ant_valid[6]),
    .ant6_first (ant_first[6]),
    .ant6_data  (),
    .ant7_valid (ant_valid[7]),
    .ant7_first (ant_first[7]),
    .ant7_data  (),
    .sts_stale  (sts_stale),
    .sts_error  (sts_error),
    .scan_en    (1'b0),
    .scan_in    (36'd0),
    .scan_out   (scan_out)
  );

  always #0.5 clk = ~clk;

  function automatic string name_of(int index);
    if (index == 0) return "lyr_ready";
    if (index == 1) return "coef_ready";
    if (index == 2) return "sts_stale";
    if (index == 3) return "sts_error";
    if (index < 12) return $sformatf("ant%0d_valid", index - 4);
    return $sformatf("ant%0d_first", index - 12);
  endfunction

  function automatic logic value_of(int index);
    if (index == 0) return lyr_ready;
    if (index == 1) return coef_ready;
    if (index == 2) return sts_stale;
    if (index == 3) return sts_error;
    if (index < 12) return ant_valid[index - 4];
    return ant_first[index - 12];
  endfunction

  // The first cycle with rst_n high is cycle 0.
  task automatic sample(int cycle);
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(value_of(index))) begin
        if (unknown[index] == 0) first_unknown[index] = cycle;
        unknown[index]++;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 16;
    for (int index = 0; index < OUTPUTS; index++) unknown[index] = 0;
    rst_n = 1'b0;
    repeat (reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    sample(0);
    for (int cycle = 1; cycle <= IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      sample(cycle);
    end

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0)
        $display("PASS  %s known in the %0d cycles after a reset of %0d", name_of(index), IDLE_CYCLES + 1,
                 reset_cycles);
      else
        $display("FAIL  %s unknown in %0d cycles after a reset of %0d, first in cycle %0d", name_of(index),
                 unknown[index], reset_cycles, first_unknown[index]);
    end
    $display("RESET DONE");
    $finish;
  end

endmodule
