// Unit bench of the sts_error pulse time of SRS headers that wait or are dropped at the top.
`timescale 1ns / 1ps

module prc_srs_pulse_tb;

  localparam int PULSE_LIMIT   = 16;     // cycles from the accepted beat that shows the fault
  localparam int READY_LIMIT   = 2000;
  localparam int FORMING_WAIT  = 1500;
  localparam int CONFIG_DELAY  = 60;
  localparam int QUIET_WAIT    = 64;
  localparam int LAST_GAPS     = 4;
  localparam int WATCHDOG      = 20000;

  localparam int ACTIVE_SLOT   = 10;
  localparam int IDLE_SLOT     = 11;
  localparam int FAR_DISTANCE  = 172;    // d of a dropped header, between 128 and 255

  // CLOCK, RESET AND CYCLE COUNT
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("BENCH FAIL: watchdog after %0d cycles", WATCHDOG);
    $finish;
  end

  // DEVICE UNDER TEST
  logic        lyr_valid = 1'b0;
  logic        lyr_ready;
  logic [63:0] lyr_data = '0;
  logic        lyr_last = 1'b0;
  logic        coef_valid = 1'b0;
  logic        coef_ready;
  logic [63:0] coef_data = '0;
  logic        coef_last = 1'b0;
  logic [7:0]  ant_valid;
  logic [7:0]  ant_first;
  logic [63:0] ant_data [8];
  logic        sts_stale;
  logic        sts_error;
  logic [35:0] scan_out;

  prc_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .lyr_valid  (lyr_valid),
    .lyr_ready  (lyr_ready),
    .lyr_data   (lyr_data),
    .lyr_last   (lyr_last),
    .coef_valid (coef_valid),
    .coef_ready (coef_ready),
    .coef_data  (coef_data),
    .coef_last  (coef_last),
    .ant0_valid (ant_valid[0]), .ant0_first (ant_first[0]), .ant0_data (ant_data[0]),
    .ant1_valid (ant_valid[1]), .ant1_first (ant_first[1]), .ant1_data (ant_data[1]),
    .ant2_valid (ant_valid[2]), .ant2_first (ant_first[2]), .ant2_data (ant_data[2]),
    .ant3_valid (ant_valid[3]), .ant3_first (ant_first[3]), .ant3_data (ant_data[3]),
    .ant4_valid (ant_valid[4]), .ant4_first (ant_first[4]), .ant4_data (ant_data[4]),
    .ant5_valid (ant_valid[5]), .ant5_first (ant_first[5]), .ant5_data (ant_data[5]),
    .ant6_valid (ant_valid[6]), .ant6_first (ant_first[6]), .ant6_data (ant_data[6]),
    .ant7_valid (ant_valid[7]), .ant7_first (ant_first[7]), .ant7_data (ant_data[7]),
    .sts_stale  (sts_stale),
    .sts_error  (sts_error),
    .scan_en    (1'b0),
    .scan_in    (36'd0),
    .scan_out   (scan_out)
  );

  // PACKET FIELDS
  function automatic logic [63:0] config_header(int slot, int count);
    return 64'h1 | 64'(slot % 256) << 8 | 64'(count) << 16;
  endfunction

  function automatic logic [63:0] config_group(int first, int last, int lambda);
    return 64'(first) | 64'(last) << 16 | 64'(lambda) << 32;
  endfunction

  function automatic logic [63:0] symbol_header(int slot, int prbs, bit start);
    return 64'h2 | 64'(slot % 256) << 8 | 64'(prbs) << 40 | 64'(start) << 56;
  endfunction

  function automatic logic [63:0] srs_header(int slot, int group);
    return 64'h3 | 64'(slot % 256) << 8 | 64'(group) << 16;
  endfunction

  // CHECKS
  int    errors = 0;
  bit    watching = 1'b0;
  int    error_cycles [$];
  int    stale_cycles [$];
  string window_names [$];
  int    window_starts [$];

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  always @(posedge clk) begin
    if (watching) begin
      if ($isunknown({sts_error, sts_stale})) fail("a status output is unknown");
      if (sts_error === 1'b1) error_cycles.push_back(cycle);
      if (sts_stale === 1'b1) stale_cycles.push_back(cycle);
    end
  end

  // One sts_error must come in the PULSE_LIMIT cycles after the beat accepted in cycle accepted.
  function automatic void expect_pulse(string name, int accepted);
    window_names.push_back(name);
    window_starts.push_back(accepted);
  endfunction

  function automatic void judge_pulses();
    bit claimed [$];
    int found;
    int delay;
    int later;

    foreach (error_cycles[i]) claimed.push_back(1'b0);
    foreach (window_starts[w]) begin
      found = 0;
      later = -1;
      foreach (error_cycles[i]) begin
        if (error_cycles[i] > window_starts[w] && error_cycles[i] <= window_starts[w] + PULSE_LIMIT) begin
          found++;
          delay = error_cycles[i] - window_starts[w];
          claimed[i] = 1'b1;
        end else if (later < 0 && error_cycles[i] > window_starts[w] + PULSE_LIMIT)
          later = error_cycles[i];
      end
      if (found == 1)
        $display("%s: sts_error %0d cycles after it", window_names[w], delay);
      else if (found > 1)
        fail($sformatf("%s (accepted in cycle %0d): %0d sts_error pulses within %0d cycles",
                       window_names[w], window_starts[w], found, PULSE_LIMIT));
      else if (later >= 0)
        fail($sformatf("%s (accepted in cycle %0d): no sts_error within %0d cycles, the next came %0d cycles after it",
                       window_names[w], window_starts[w], PULSE_LIMIT, later - window_starts[w]));
      else
        fail($sformatf("%s (accepted in cycle %0d): no sts_error", window_names[w], window_starts[w]));
    end
    foreach (error_cycles[i])
      if (!claimed[i]) fail($sformatf("sts_error in cycle %0d, outside every expected window", error_cycles[i]));
    foreach (stale_cycles[i])
      fail($sformatf("sts_stale in cycle %0d, although every slot start should swap", stale_cycles[i]));
  endfunction

  // STREAM DRIVE
  // A beat is offered from a falling edge and taken at the rising edge at which ready is high.
  task automatic layer_beat(logic [63:0] data, bit last, output int accepted);
    int waited = 0;
    lyr_valid = 1'b1;
    lyr_data = data;
    lyr_last = last;
    do begin
      @(posedge clk);
      waited++;
    end while (lyr_ready !== 1'b1 && waited < READY_LIMIT);
    if (lyr_ready !== 1'b1) fail($sformatf("lyr_ready stayed low for %0d cycles", READY_LIMIT));
    accepted = cycle;
    @(negedge clk);
    lyr_valid = 1'b0;
    lyr_last = 1'b0;
  endtask

  task automatic coef_beat(logic [63:0] data, bit last, output int accepted);
    int waited = 0;
    coef_valid = 1'b1;
    coef_data = data;
    coef_last = last;
    do begin
      @(posedge clk);
      waited++;
    end while (coef_ready !== 1'b1 && waited < READY_LIMIT);
    if (coef_ready !== 1'b1) fail($sformatf("coef_ready stayed low for %0d cycles", READY_LIMIT));
    accepted = cycle;
    @(negedge clk);
    coef_valid = 1'b0;
    coef_last = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic send_config(int slot, int count);
    int accepted;
    layer_beat(config_header(slot, count), 1'b0, accepted);
    for (int g = 0; g < count; g++)
      layer_beat(config_group(g, g == count - 1 ? 272 : g, 1000 + g), g == count - 1, accepted);
  endtask

  task automatic send_symbol(int slot, bit start);
    int accepted;
    layer_beat(symbol_header(slot, 1, start), 1'b0, accepted);
    for (int beat = 0; beat < 24; beat++)
      layer_beat({16'(beat), 16'(-beat), 16'(3 * beat), 16'(100 - beat)}, beat == 23, accepted);
  endtask

  // header and 128 coefficient beats; returns the cycle of the last beat
  task automatic send_srs(int slot, int group, int last_gap, output int last_accepted);
    coef_beat(srs_header(slot, group), 1'b0, last_accepted);
    for (int beat = 0; beat < 128; beat++) begin
      if (beat == 127) idle(last_gap);
      coef_beat({16'(7 * beat), 16'(-5 * beat), 16'(beat + group), 16'(300 - beat)}, beat == 127, last_accepted);
    end
  endtask

  // SEQUENCE
  initial begin
    int accepted;
    int header_accepted;

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    watching = 1'b1;

    // active set for ACTIVE_SLOT, idle set unconfigured
    send_config(ACTIVE_SLOT, 1);
    send_srs(ACTIVE_SLOT, 0, 0, accepted);
    idle(FORMING_WAIT);
    send_symbol(ACTIVE_SLOT, 1'b1);
    idle(QUIET_WAIT);

    // header with last for the next slot waits (d = 1), and its pulse may not wait with it
    coef_beat(srs_header(IDLE_SLOT, 0), 1'b1, header_accepted);
    expect_pulse("SRS header with last, waiting for a CONFIG", header_accepted);
    idle(CONFIG_DELAY);
    send_config(IDLE_SLOT, 3);
    idle(QUIET_WAIT);

    // Headers of an earlier slot right behind a whole packet of their group. The last beat of
    // the packet is held back 0 to LAST_GAPS - 1 cycles, which leaves the west queue more or
    // less full when the header comes.
    for (int gap = 0; gap < LAST_GAPS; gap++) begin
      send_srs(IDLE_SLOT, 2, gap, accepted);
      coef_beat(srs_header(IDLE_SLOT + FAR_DISTANCE, 2), 1'b0, header_accepted);
      expect_pulse($sformatf("SRS header with d = %0d, %0d cycles after the last beat of its group's packet",
                             FAR_DISTANCE, header_accepted - accepted), header_accepted);
      for (int beat = 0; beat < 128; beat++)
        coef_beat(64'(beat), beat == 127, accepted);
    end
    idle(QUIET_WAIT);

    watching = 1'b0;
    judge_pulses();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
