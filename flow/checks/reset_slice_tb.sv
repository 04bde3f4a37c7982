// Four-state bench: no control output of a slice is unknown once reset ends.
`timescale 1ns / 1ps

module reset_slice_tb;

  localparam int OUTPUTS = 3;
  localparam int IDLE_CYCLES = 40;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        gram_valid;
  logic        ant_valid;
  logic        ant_first;
  logic [3:0]  scan_out;
  int          reset_cycles;
  int          unknown [OUTPUTS];
  int          first_unknown [OUTPUTS];

  prc_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .bc_valid   (1'b0),
    .bc_kind    (3'd0),
    .bc_group   (5'd0),
    .bc_index   (4'd0),
    .bc_data    (64'd0),
    .bc_keep    (1'b0),
    .inv_valid  (1'b0),
    .inv_first  (1'b0),
    .inv_data   (48'd0),
    .gram_valid (gram_valid),
    .gram_data  (),
    .ant_valid  (ant_valid),
    .ant_first  (ant_first),
    .ant_data   (),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  always #0.5 clk = ~clk;

  function automatic string name_of(int index);
    return index == 0 ? "ant_valid" : index == 1 ? "ant_first" : "gram_valid";
  endfunction

  function automatic logic value_of(int index);
    return index == 0 ? ant_valid : index == 1 ? ant_first : gram_valid;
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
