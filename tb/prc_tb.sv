// Self-checking top-level testbench of the precoder.
`timescale 1ns / 1ps

module prc_tb;

  // RECORD OPERATIONS
  localparam logic [3:0] OP_LYR         = 4'h1;
  localparam logic [3:0] OP_ANT         = 4'h1;
  localparam logic [3:0] OP_COEF        = 4'h2;
  localparam logic [3:0] OP_LGAP        = 4'h3;
  localparam logic [3:0] OP_CGAP        = 4'h4;
  localparam logic [3:0] OP_SYNC        = 4'h5;
  localparam logic [3:0] OP_RESET       = 4'h6;
  localparam logic [3:0] OP_MIDRESET    = 4'h7;
  localparam logic [3:0] OP_RESUME      = 4'h8;
  localparam logic [3:0] OP_PROBE_BEGIN = 4'hA;
  localparam logic [3:0] OP_PROBE_END   = 4'hB;
  localparam logic [3:0] OP_MARK        = 4'hC;
  localparam logic [3:0] OP_PROBE_SWAP  = 4'hD;
  localparam logic [3:0] OP_END         = 4'hF;

  // LIMITS
  localparam int STIM_DEPTH     = 1 << 18;
  localparam int EXPECT_DEPTH   = 1 << 20;
  localparam int STALL_LIMIT    = 50000;    // cycles a beat may wait for ready
  localparam int DRAIN_CYCLES   = 200;
  localparam int STALE_WINDOW   = 12;
  localparam int STALE_DELAY    = 8;        // specification, rule 5
  localparam int LATENCY_LIMIT  = 24;
  localparam int RESET_MINIMUM  = 16;
  localparam int READY_AFTER    = 16;       // ready rises this soon after reset
  localparam int ERROR_LIMIT    = 10;
  localparam int LOADED_COUNT   = 512;

  typedef enum int {FETCH, BEAT, GAP, BARRIER, MIDWAIT, RESUME_WAIT, PROBE_WAIT, DONE} stream_state_t;
  typedef enum int {NORMAL, STALE, SWAP} probe_mode_t;
  typedef enum int {NO_RESET, FULL_RESET, MID_RESET} reset_kind_t;

  localparam int FINISHED = -1;             // results of next_expected
  localparam int BLOCKED  = -2;

  // CLOCK AND PORTS
  real   period_ns = 1.01725;
  logic  clk = 1'b0;
  logic  rst_n;

  logic        lyr_valid;
  logic        lyr_ready;
  logic [63:0] lyr_data;
  logic        lyr_last;
  logic        coef_valid;
  logic        coef_ready;
  logic [63:0] coef_data;
  logic        coef_last;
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

  // VECTORS
  string       test_name;
  logic [79:0] stimulus [STIM_DEPTH];
  logic [79:0] expected [EXPECT_DEPTH];
  logic [1:0]  expected_beat [EXPECT_DEPTH];  // antenna beat 0 to 3 within its subcarrier
  logic [63:0] stat [4];
  int          swap_marker [int];           // probe begin record to its swap marker
  int          resume_index [$];            // stimulus record of each resume marker
  int          stimulus_count = 0;
  int          expected_count = 0;
  int          file_subcarriers = 0;
  longint      cycle_budget = 0;
  bit          stalls_enabled = 0;
  bit [31:0]   random_state = 32'h1;

  // RUN STATE
  int          cycle = 0;
  int          errors = 0;
  string       first_error;
  bit          setup_done = 0;
  bit          finished = 0;

  stream_state_t layer_state;
  stream_state_t coef_state;
  int          layer_pointer = 0;
  int          coef_pointer = 0;
  longint      layer_gap = 0;
  longint      coef_gap = 0;
  bit          layer_stalled = 0;
  bit          coef_stalled = 0;
  int          layer_wait = 0;
  int          coef_wait = 0;
  bit          lyr_in_packet = 0;
  bit          coef_in_packet = 0;
  int          lyr_header_cycle = -100;
  int          coef_header_cycle = -100;

  bit          barrier_active = 0;
  longint      barrier_left = 0;
  longint      reset_left = 0;
  reset_kind_t reset_kind = NO_RESET;
  longint      midreset_wait = 0;
  longint      midreset_length = 0;
  int          midresets_started = 0;
  int          resumes_released = 0;
  int          drain_left = 0;

  // reset history seen at the ports
  bit          reset_seen = 0;
  bit          in_reset = 0;
  int          first_reset_start = -1;
  int          reset_start = -1000;
  int          reset_last_low = -1000;
  int          phase_origin = 0;
  bit          low_one_ago = 0;
  bit          low_two_ago = 0;
  int          lyr_ready_deadline = -1;
  int          coef_ready_deadline = -1;

  // expected antenna streams, one cursor a slice
  int          slice_pointer [8];
  probe_mode_t slice_mode [8];
  int          slice_probe_start [8];
  int          slice_repetition [8];
  int          slice_resumes [8];
  bit          verdicts [$];                // 1: the repetition swapped

  // latency
  int          beat0_cycle [$];
  bit          beat0_paired [$];
  int          last_beat0_cycle = -100;
  int          latency_max = 0;
  int          last_antenna_cycle = -100;

  // probe loops
  bit          probe_active = 0;
  int          probe_begin_index = 0;
  int          probe_limit = 0;
  bit          probe_measure = 0;
  bit          probe_first_stale = 0;     // the first repetition must not swap
  int          probe_repetition = 0;
  bit          probe_header_pending = 0;
  bit          probe_window_open = 0;
  int          probe_header_cycle = 0;
  int          probe_stale_seen = 0;
  bit          probe_verdict_ready = 0;
  int          last_coef_end_cycle = -1;

  // figures
  int          mark_pending = 0;
  int          measure_kind = 0;
  int          measure_count = 0;
  int          measure_first = 0;
  int          measure_last = 0;
  real         subcarrier_cycles = -1.0;
  real         loaded_msps = -1.0;
  int          forming_cycles = -1;

  // counters checked at the end
  int          error_pulses = 0;
  int          stale_pulses = 0;
  int          subcarriers_seen = 0;
  int          subcarriers_dropped = 0;

  // REPORTING
  task automatic finish_fail(string reason);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s: %s", test_name, reason);
      $error("run %s failed: %s", test_name, reason);
      $finish;
    end
  endtask

  task automatic fail(string reason);
    if (finished) return;
    errors++;
    if (errors == 1) first_error = reason;
    $display("ERROR %s cycle %0d: %s", test_name, cycle, reason);
    if (errors >= ERROR_LIMIT) finish_fail($sformatf("stopped after %0d errors, the first: %s", errors, first_error));
  endtask

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Most beats go out at once, a quarter wait one to three cycles and a few wait long.
  function automatic int draw_stall();
    bit [31:0] draw = next_random();
    if (draw[5:0] == 0) return 10 + int'(draw[15:8]) % 40;
    if (draw[1:0] == 0) return 1 + int'(draw[9:8]) % 3;
    return 0;
  endfunction

  // LOADING AND PARSING
  task automatic require_file(string path);
    int handle = $fopen(path, "r");
    if (handle == 0) finish_fail($sformatf("cannot read %s", path));
    else $fclose(handle);
  endtask

  function automatic bit name_has(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  task automatic parse_stimulus();
    bit     in_probe = 0;
    bit     midreset_open = 0;
    int     probe_start = 0;
    longint probe_beats = 0;
    logic [79:0] record;

    if ($isunknown(stimulus[0]) || stimulus[0][79:76] == 4'h0) begin
      finish_fail("stim.hex is empty or its first record is unreadable");
      return;
    end
    if (stimulus[0][79:76] != OP_RESET) begin
      finish_fail("stim.hex must begin with a RESET record");
      return;
    end

    cycle_budget = 20000;
    for (int i = 0; i < STIM_DEPTH; i++) begin
      record = stimulus[i];
      if ($isunknown(record)) begin
        finish_fail($sformatf("stim.hex record %0d is unreadable", i));
        return;
      end
      case (record[79:76])
        OP_LYR, OP_COEF: begin
          cycle_budget += 16;
          if (in_probe) probe_beats++;
        end
        OP_LGAP, OP_CGAP, OP_SYNC:
          cycle_budget += longint'(record[31:0]);
        OP_RESET, OP_MIDRESET: begin
          longint length = (record[79:76] == OP_RESET) ? longint'(record[31:0]) : longint'(record[31:16]);
          if (in_probe) begin
            finish_fail($sformatf("stim.hex record %0d: reset inside a probe loop", i));
            return;
          end
          if (length < longint'(RESET_MINIMUM)) begin
            finish_fail($sformatf("stim.hex record %0d: reset of %0d cycles is below the specification's 16", i, length));
            return;
          end
          if (record[79:76] == OP_MIDRESET) begin
            if (midreset_open) begin
              finish_fail($sformatf("stim.hex record %0d: MIDRESET before the previous one's RESUME", i));
              return;
            end
            midreset_open = 1;
            length += longint'(record[15:0]);
          end
          cycle_budget += length + 32;
        end
        OP_RESUME: begin
          if (!midreset_open) begin
            finish_fail($sformatf("stim.hex record %0d: RESUME without MIDRESET", i));
            return;
          end
          midreset_open = 0;
          resume_index.push_back(i);
        end
        OP_PROBE_BEGIN: begin
          if (in_probe || record[15:0] == 0) begin
            finish_fail($sformatf("stim.hex record %0d: nested or empty probe loop", i));
            return;
          end
          in_probe = 1;
          probe_start = i;
          probe_beats = 0;
        end
        OP_PROBE_END: begin
          if (!in_probe) begin
            finish_fail($sformatf("stim.hex record %0d: PROBE_END without PROBE_BEGIN", i));
            return;
          end
          in_probe = 0;
          cycle_budget += longint'(stimulus[probe_start][15:0]) * (16 * probe_beats + 64);
        end
        OP_MARK: ;
        OP_END: begin
          if (in_probe || midreset_open) begin
            finish_fail("stim.hex ends inside a probe loop or a mid-run reset");
            return;
          end
          stimulus_count = i + 1;
          return;
        end
        default: begin
          finish_fail($sformatf("stim.hex record %0d: unknown operation %h (truncated file?)", i, record[79:76]));
          return;
        end
      endcase
    end
    finish_fail("stim.hex has no END record");
  endtask

  task automatic parse_expected();
    int          beats [8] = '{default: 0};
    probe_mode_t region = NORMAL;
    int          probe_start = 0;
    int          midresets = 0;
    int          resumes = 0;
    logic [79:0] record;

    if ($isunknown(expected[0]) || expected[0][79:76] == 4'h0) begin
      finish_fail("exp.hex is empty or its first record is unreadable");
      return;
    end

    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      record = expected[i];
      if ($isunknown(record)) begin
        finish_fail($sformatf("exp.hex record %0d is unreadable", i));
        return;
      end
      if (record[79:76] != OP_ANT) begin
        for (int n = 0; n < 8; n++)
          if (beats[n] % 4 != 0) begin
            finish_fail($sformatf("exp.hex record %0d: slice %0d has a partial subcarrier before this marker", i, n));
            return;
          end
      end
      case (record[79:76])
        OP_ANT: begin
          int slice = int'(record[71:64]);
          if (slice > 7) begin
            finish_fail($sformatf("exp.hex record %0d: slice index %0d", i, slice));
            return;
          end
          expected_beat[i] = 2'(beats[slice] % 4);
          if (record[72] && expected_beat[i] != 0) begin
            finish_fail($sformatf("exp.hex record %0d: first flag on antenna beat %0d", i, expected_beat[i]));
            return;
          end
          if (slice == 0 && expected_beat[i] == 3 && region == NORMAL) file_subcarriers++;
          beats[slice]++;
        end
        OP_MIDRESET: midresets++;
        OP_RESUME: begin
          resumes++;
          if (resumes != midresets) begin
            finish_fail($sformatf("exp.hex record %0d: RESUME without MIDRESET", i));
            return;
          end
        end
        OP_PROBE_BEGIN: begin
          if (region != NORMAL) begin
            finish_fail($sformatf("exp.hex record %0d: nested probe loop", i));
            return;
          end
          region = STALE;
          probe_start = i;
        end
        OP_PROBE_SWAP: begin
          if (region != STALE) begin
            finish_fail($sformatf("exp.hex record %0d: PROBE_SWAP outside a probe loop", i));
            return;
          end
          region = SWAP;
          swap_marker[probe_start] = i;
        end
        OP_PROBE_END: begin
          if (region != SWAP) begin
            finish_fail($sformatf("exp.hex record %0d: PROBE_END without PROBE_SWAP", i));
            return;
          end
          region = NORMAL;
        end
        OP_END: begin
          if (region != NORMAL) begin
            finish_fail("exp.hex ends inside a probe loop");
            return;
          end
          if (resumes != resume_index.size() || midresets != resumes) begin
            finish_fail("exp.hex and stim.hex differ in their mid-run resets");
            return;
          end
          expected_count = i + 1;
          return;
        end
        default: begin
          finish_fail($sformatf("exp.hex record %0d: unknown operation %h (truncated file?)", i, record[79:76]));
          return;
        end
      endcase
    end
    finish_fail("exp.hex has no END record");
  endtask

  task automatic load_vectors();
    string folder = {"tests/cases/", test_name, "/"};

    require_file({folder, "stim.hex"});
    require_file({folder, "exp.hex"});
    require_file({folder, "stat.hex"});
    if (finished) return;

    // Unwritten entries keep operation 0, which no record uses, so a short file is seen.
    for (int i = 0; i < STIM_DEPTH; i++) stimulus[i] = '0;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expected[i] = '0;
      expected_beat[i] = '0;
    end
    for (int i = 0; i < 4; i++) stat[i] = '1;

    $readmemh({folder, "stim.hex"}, stimulus);
    $readmemh({folder, "exp.hex"}, expected);
    $readmemh({folder, "stat.hex"}, stat);

    parse_stimulus();
    if (finished) return;
    parse_expected();
    if (finished) return;

    for (int i = 0; i < 4; i++)
      if ($isunknown(stat[i]) || stat[i] == '1) begin
        finish_fail($sformatf("stat.hex word %0d is missing or unreadable", i));
        return;
      end
    if (stat[2] != 64'(file_subcarriers))
      finish_fail($sformatf("stat.hex expects %0d subcarriers but exp.hex holds %0d", stat[2], file_subcarriers));
  endtask

  // SETUP AND CLOCK
  initial begin
    int seed;

    // The design's own assertions watch state that is random until the first
    // reset reaches the slices, so they are held off until then.
    $assertoff;
    seed = 1;
    rst_n = 1'b0;
    {lyr_valid, lyr_last, coef_valid, coef_last} = '0;
    lyr_data = '0;
    coef_data = '0;
    layer_state = FETCH;
    coef_state = FETCH;
    drain_left = -1;
    for (int n = 0; n < 8; n++) begin
      slice_pointer[n] = 0;
      slice_mode[n] = NORMAL;
      slice_probe_start[n] = 0;
      slice_repetition[n] = 0;
      slice_resumes[n] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "(none)";
      finish_fail("no +test=<run> given");
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.01725;
    if (period_ns <= 0.0) finish_fail("+period_ns must be positive");
    if (name_has(test_name, "stalls")) begin
      stalls_enabled = 1;
      void'($value$plusargs("seed=%d", seed));
      random_state = 32'(seed) * 32'd2654435761 ^ 32'h5bd1e995;
      if (random_state == 0) random_state = 32'h1;
    end

    if (!finished) load_vectors();
    if (!finished) begin
      $display("run %s: %0d stimulus records, %0d expected records, %0d subcarriers, budget %0d cycles, period %0.5f ns",
               test_name, stimulus_count, expected_count, file_subcarriers, cycle_budget, period_ns);
      if (stalls_enabled) $display("run %s: random source stalls from seed %0d", test_name, seed);
      setup_done = 1;
    end

    // The period arrives as a plusarg, so the delay is not a constant.
    /* verilator lint_off ZERODLY */
    forever #(period_ns / 2.0) clk = ~clk;
    /* verilator lint_on ZERODLY */
  end

  // EXPECTED ANTENNA BEATS
  // Walks slice n's cursor to its next antenna record, replaying a stale
  // repetition's records once for every stale probe.
  function automatic int next_expected(int n);
    logic [79:0] record;
    while (1) begin
      record = expected[slice_pointer[n]];
      case (record[79:76])
        OP_ANT:
          if (int'(record[71:64]) == n) return slice_pointer[n];
          else slice_pointer[n]++;
        OP_MIDRESET:
          slice_pointer[n]++;
        OP_RESUME:
          if (slice_resumes[n] < resumes_released) begin
            slice_resumes[n]++;
            slice_pointer[n]++;
          end else return BLOCKED;
        OP_PROBE_BEGIN:
          if (slice_repetition[n] >= verdicts.size()) return BLOCKED;
          else if (!verdicts[slice_repetition[n]]) begin
            slice_mode[n] = STALE;
            slice_probe_start[n] = slice_pointer[n];
            slice_pointer[n]++;
          end else begin
            slice_mode[n] = SWAP;
            slice_pointer[n] = swap_marker[slice_pointer[n]] + 1;
          end
        OP_PROBE_SWAP: begin
          slice_repetition[n]++;
          slice_pointer[n] = slice_probe_start[n];
        end
        OP_PROBE_END: begin
          slice_repetition[n]++;
          slice_mode[n] = NORMAL;
          slice_pointer[n]++;
        end
        default:
          return FINISHED;
      endcase
    end
  endfunction

  // Beats that a mid-run reset cut off are dropped up to its resume marker.
  task automatic drop_expected();
    int index;
    for (int n = 0; n < 8; n++) begin
      index = next_expected(n);
      while (index >= 0) begin
        if (n == 0 && expected_beat[index] == 3 && slice_mode[0] == NORMAL) subcarriers_dropped++;
        slice_pointer[n]++;
        index = next_expected(n);
      end
      if (index != BLOCKED || expected[slice_pointer[n]][79:76] != OP_RESUME)
        fail($sformatf("slice %0d found no resume marker after the mid-run reset", n));
    end
    resumes_released++;
  endtask

  task automatic check_antennas();
    int  index;
    bit  subcarrier_done = 0;
    int  latency;

    if ($isunknown(ant_valid) || $isunknown(ant_first)) begin
      fail($sformatf("antenna valid or first is unknown (valid %b, first %b)", ant_valid, ant_first));
      return;
    end
    assert (ant_valid == 8'h00 || ant_valid == 8'hff)
      else fail($sformatf("antenna valid differs between slices (%b)", ant_valid));
    assert (ant_first == 8'h00 || ant_first == 8'hff)
      else fail($sformatf("antenna first differs between slices (%b)", ant_first));
    assert ((ant_first & ~ant_valid) == 8'h00)
      else fail($sformatf("antenna first high without valid (first %b, valid %b)", ant_first, ant_valid));

    if (cycle >= reset_start + 5 && cycle <= reset_last_low + 5) begin
      if (ant_valid != 0) fail($sformatf("antenna beat %b while the slices are in reset", ant_valid));
      return;
    end

    for (int n = 0; n < 8; n++) begin
      if (!ant_valid[n]) continue;
      index = next_expected(n);
      if (index < 0) begin
        fail($sformatf("unexpected antenna beat on slice %0d: data %h first %b", n, ant_data[n], ant_first[n]));
        continue;
      end
      if (ant_data[n] !== expected[index][63:0] || ant_first[n] !== expected[index][72])
        fail($sformatf("mismatch at exp.hex record %0d, slice %0d beat %0d: expected data %h first %b, got data %h first %b",
                       index, n, expected_beat[index], expected[index][63:0], expected[index][72],
                       ant_data[n], ant_first[n]));
      if (n == 0 && expected_beat[index] != 0)
        assert (cycle == last_antenna_cycle + 2)
          else fail($sformatf("antenna beat %0d came %0d cycles after beat %0d, not 2",
                              expected_beat[index], cycle - last_antenna_cycle, expected_beat[index] - 1));
      if (n == 0) last_antenna_cycle = cycle;
      if (n == 0 && expected_beat[index] == 3) begin
        subcarrier_done = 1;
        if (slice_mode[0] == NORMAL) subcarriers_seen++;
      end
      slice_pointer[n]++;
    end

    if (subcarrier_done) begin
      if (beat0_cycle.size() == 0) begin
        fail("a subcarrier left without an accepted beat 0");
        return;
      end
      latency = cycle - beat0_cycle[0];
      if (latency > latency_max) latency_max = latency;
      assert (!beat0_paired[0] || latency <= LATENCY_LIMIT)
        else fail($sformatf("latency %0d cycles over the specification's 24 (beat 0 accepted in cycle %0d)",
                            latency, beat0_cycle[0]));
      void'(beat0_cycle.pop_front());
      void'(beat0_paired.pop_front());
    end
  endtask

  // PORT CHECKS
  task automatic check_ports();
    bit reset_low = !rst_n;

    if (reset_low && !in_reset) begin
      reset_start = cycle;
      if (!reset_seen) first_reset_start = cycle;
      reset_seen = 1;
      in_reset = 1;
    end
    if (reset_low) reset_last_low = cycle;
    if (reset_seen && cycle == first_reset_start + 5) $asserton;
    if (!reset_low && in_reset) begin
      in_reset = 0;
      phase_origin = cycle + 1;
    end

    // ready outputs during and after reset
    if (cycle >= 1) begin
      if ($isunknown({lyr_ready, coef_ready}))
        fail($sformatf("ready is unknown (lyr %b, coef %b)", lyr_ready, coef_ready));
      assert (!((low_one_ago || low_two_ago) && (lyr_ready || coef_ready)))
        else fail($sformatf("ready high within two cycles of reset (lyr %b, coef %b)", lyr_ready, coef_ready));
    end
    assert (!(lyr_header_cycle == cycle - 1 && lyr_ready))
      else fail("lyr_ready high in the cycle after a header was accepted");
    assert (!(coef_header_cycle == cycle - 1 && coef_ready))
      else fail("coef_ready high in the cycle after a header was accepted");
    low_two_ago = low_one_ago;
    low_one_ago = reset_low;

    if (lyr_ready_deadline >= 0) begin
      if (!lyr_valid || lyr_ready) lyr_ready_deadline = -1;
      else if (cycle >= lyr_ready_deadline) begin
        fail("lyr_ready did not rise within 16 cycles of the reset");
        lyr_ready_deadline = -1;
      end
    end
    if (coef_ready_deadline >= 0) begin
      if (!coef_valid || coef_ready) coef_ready_deadline = -1;
      else if (cycle >= coef_ready_deadline) begin
        fail("coef_ready did not rise within 16 cycles of the reset");
        coef_ready_deadline = -1;
      end
    end

    // status pulses
    if (reset_seen && cycle >= first_reset_start + 2) begin
      if ($isunknown({sts_stale, sts_error})) fail("a status output is unknown");
      else begin
        if (cycle >= reset_start + 2 && cycle <= reset_last_low + 1)
          assert (!sts_stale && !sts_error) else fail("status pulse while the top is in reset");
        if (sts_error) error_pulses++;
        if (sts_stale) begin
          if (probe_window_open && cycle > probe_header_cycle && cycle <= probe_header_cycle + STALE_WINDOW) begin
            probe_stale_seen++;
            assert (cycle <= probe_header_cycle + STALE_DELAY)
              else fail($sformatf("sts_stale %0d cycles after the probe header", cycle - probe_header_cycle));
          end else stale_pulses++;
        end
      end
    end

    // probe verdict
    if (probe_window_open && cycle == probe_header_cycle + STALE_WINDOW) begin
      probe_window_open = 0;
      probe_verdict_ready = 1;
      verdicts.push_back(probe_stale_seen == 0);
      assert (probe_stale_seen <= 1)
        else fail($sformatf("sts_stale high for %0d cycles after one probe header", probe_stale_seen));
      if (probe_stale_seen == 0 && probe_first_stale && probe_repetition == 0)
        fail($sformatf("probe loop at stim.hex record %0d swapped at its first header, %0d cycles after the last SRS beat",
                       probe_begin_index, probe_header_cycle - last_coef_end_cycle));
      if (probe_stale_seen == 0 && probe_measure) begin
        if (last_coef_end_cycle < 0) fail("no SRS packet ended before the measured probe");
        else if (probe_header_cycle - last_coef_end_cycle > forming_cycles)
          forming_cycles = probe_header_cycle - last_coef_end_cycle;
      end
    end

    // antenna buses, once the first reset has reached the slices
    if (reset_seen && cycle >= first_reset_start + 5) check_antennas();

    if (reset_kind == FULL_RESET && cycle == reset_start + 5 && beat0_cycle.size() != 0)
      fail($sformatf("%0d subcarriers were still in flight when the reset reached the slices", beat0_cycle.size()));
  endtask

  // ACCEPTED BEATS
  task automatic layer_accepted(int index);
    logic [79:0] record = stimulus[index];
    int          phase = (cycle - phase_origin) % 8;
    bit          header = !lyr_in_packet;

    if (header) begin
      lyr_header_cycle = cycle;
      if (probe_header_pending) begin
        probe_header_pending = 0;
        probe_window_open = 1;
        probe_header_cycle = cycle;
        probe_stale_seen = 0;
      end
      if (mark_pending != 0 && record[3:0] == 4'h2) begin
        measure_kind = mark_pending;
        mark_pending = 0;
        measure_count = 0;
      end
    end
    lyr_in_packet = !record[72];

    // beat 0 of an expected subcarrier
    if (record[73]) begin
      assert (phase == 5)
        else fail($sformatf("layer beat 0 (stim.hex record %0d) accepted in frame phase %0d", index, phase));
      beat0_cycle.push_back(cycle);
      beat0_paired.push_back(0);
      last_beat0_cycle = cycle;
      if (measure_kind != 0) begin
        if (measure_count == 0) measure_first = cycle;
        measure_last = cycle;
        measure_count++;
        if (measure_kind == 2 && measure_count == LOADED_COUNT) begin
          real rate = real'(LOADED_COUNT) / (real'(measure_last - measure_first + 8) * period_ns / 1000.0);
          if (loaded_msps < 0.0 || rate < loaded_msps) loaded_msps = rate;
          measure_kind = 0;
        end
      end
    end

    // beat 1 of an expected subcarrier
    if (record[74]) begin
      assert (phase == 5 || (phase == 6 && last_beat0_cycle == cycle - 1))
        else fail($sformatf("layer beat 1 (stim.hex record %0d) accepted in frame phase %0d", index, phase));
      if (last_beat0_cycle == cycle - 1 && beat0_paired.size() != 0)
        beat0_paired[beat0_paired.size() - 1] = 1;
    end

    if (record[72] && measure_kind != 0) begin
      if (measure_kind == 1 && measure_count > 1) begin
        real spacing = real'(measure_last - measure_first) / real'(measure_count - 1);
        if (spacing > subcarrier_cycles) subcarrier_cycles = spacing;
      end else
        fail($sformatf("measured packet ended after %0d subcarriers", measure_count));
      measure_kind = 0;
    end
  endtask

  task automatic coef_accepted(int index);
    logic [79:0] record = stimulus[index];
    if (!coef_in_packet) coef_header_cycle = cycle;
    coef_in_packet = !record[72];
    if (record[72]) last_coef_end_cycle = cycle;
  endtask

  task automatic accept_beats();
    if (layer_state == BEAT && lyr_valid && lyr_ready) begin
      layer_accepted(layer_pointer);
      layer_pointer++;
      layer_stalled = 0;
      layer_state = FETCH;
    end
    if (coef_state == BEAT && coef_valid && coef_ready) begin
      coef_accepted(coef_pointer);
      coef_pointer++;
      coef_stalled = 0;
      coef_state = FETCH;
    end
  endtask

  // RESETS
  task automatic start_reset(longint length, reset_kind_t kind);
    reset_left = length;
    reset_kind = kind;
    barrier_active = 0;
    lyr_in_packet = 0;
    coef_in_packet = 0;
    measure_kind = 0;
    mark_pending = 0;
    layer_wait = 0;
    coef_wait = 0;
  endtask

  task automatic start_midreset();
    midresets_started++;
    start_reset(midreset_length, MID_RESET);
    layer_state = RESUME_WAIT;
    coef_state = RESUME_WAIT;
  endtask

  task automatic end_reset();
    if (reset_kind == MID_RESET) begin
      drop_expected();
      layer_pointer = resume_index[midresets_started - 1] + 1;
      coef_pointer = layer_pointer;
    end else begin
      layer_pointer++;
      coef_pointer++;
    end
    layer_state = FETCH;
    coef_state = FETCH;
    beat0_cycle.delete();
    beat0_paired.delete();
    last_beat0_cycle = -100;
    lyr_ready_deadline = cycle + 1 + READY_AFTER;
    coef_ready_deadline = cycle + 1 + READY_AFTER;
  endtask

  // LAYER STREAM
  task automatic probe_end_reached();
    if (!probe_verdict_ready) begin
      layer_state = PROBE_WAIT;
      return;
    end
    probe_verdict_ready = 0;
    if (verdicts[verdicts.size() - 1]) begin
      probe_active = 0;
      layer_pointer++;
      layer_state = FETCH;
    end else if (probe_repetition + 1 >= probe_limit) begin
      finish_fail($sformatf("probe loop at stim.hex record %0d did not swap in %0d repetitions (last header %0d cycles after the last SRS beat)",
                            probe_begin_index, probe_limit, probe_header_cycle - last_coef_end_cycle));
    end else begin
      probe_repetition++;
      probe_header_pending = 1;
      layer_pointer = probe_begin_index + 1;
      layer_state = FETCH;
    end
  endtask

  task automatic fetch_layer();
    logic [79:0] record;
    while (layer_state == FETCH && !finished) begin
      record = stimulus[layer_pointer];
      case (record[79:76])
        OP_LYR: begin
          longint stall = (stalls_enabled && !probe_active && !layer_stalled) ? longint'(draw_stall()) : 0;
          layer_stalled = 1;
          if (stall > 0) begin
            layer_gap = stall;
            cycle_budget += stall;
            layer_state = GAP;
          end else layer_state = BEAT;
        end
        OP_LGAP: begin
          layer_pointer++;
          if (record[31:0] != 0) begin
            layer_gap = longint'(record[31:0]);
            layer_state = GAP;
          end
        end
        OP_COEF, OP_CGAP:
          layer_pointer++;
        OP_SYNC, OP_RESET:
          layer_state = BARRIER;
        OP_MIDRESET: begin
          midreset_wait = longint'(record[15:0]);
          midreset_length = longint'(record[31:16]);
          if (midreset_wait == 0) start_midreset();
          else layer_state = MIDWAIT;
        end
        OP_RESUME:
          layer_state = RESUME_WAIT;
        OP_PROBE_BEGIN: begin
          probe_active = 1;
          probe_begin_index = layer_pointer;
          probe_limit = int'(record[15:0]);
          probe_measure = record[72];
          probe_first_stale = record[73];
          probe_repetition = 0;
          probe_header_pending = 1;
          probe_verdict_ready = 0;
          layer_pointer++;
        end
        OP_PROBE_END:
          probe_end_reached();
        OP_MARK: begin
          mark_pending = int'(record[3:0]);
          layer_pointer++;
        end
        default:
          layer_state = DONE;
      endcase
    end
  endtask

  task automatic step_layer();
    case (layer_state)
      GAP: begin
        layer_gap--;
        if (layer_gap <= 0) layer_state = FETCH;
      end
      MIDWAIT: begin
        midreset_wait--;
        if (midreset_wait <= 0) start_midreset();
      end
      PROBE_WAIT:
        probe_end_reached();
      default: ;
    endcase
    fetch_layer();
  endtask

  // COEFFICIENT STREAM
  task automatic fetch_coef();
    logic [79:0] record;
    while (coef_state == FETCH && !finished) begin
      record = stimulus[coef_pointer];
      case (record[79:76])
        OP_COEF: begin
          longint stall = (stalls_enabled && !coef_stalled) ? longint'(draw_stall()) : 0;
          coef_stalled = 1;
          if (stall > 0) begin
            coef_gap = stall;
            cycle_budget += stall;
            coef_state = GAP;
          end else coef_state = BEAT;
        end
        OP_CGAP: begin
          coef_pointer++;
          if (record[31:0] != 0) begin
            coef_gap = longint'(record[31:0]);
            coef_state = GAP;
          end
        end
        OP_SYNC, OP_RESET:
          coef_state = BARRIER;
        OP_RESUME:
          coef_state = RESUME_WAIT;
        OP_END:
          coef_state = DONE;
        default:
          coef_pointer++;
      endcase
    end
  endtask

  task automatic step_coef();
    case (coef_state)
      GAP: begin
        coef_gap--;
        if (coef_gap <= 0) coef_state = FETCH;
      end
      default: ;
    endcase
    fetch_coef();
  endtask

  // BARRIERS
  task automatic resolve_barrier();
    logic [79:0] record;
    while (layer_state == BARRIER && coef_state == BARRIER && !barrier_active && reset_left == 0 && !finished) begin
      if (layer_pointer != coef_pointer) begin
        finish_fail($sformatf("the streams wait at different barriers (stim.hex records %0d and %0d)",
                              layer_pointer, coef_pointer));
        return;
      end
      record = stimulus[layer_pointer];
      if (record[79:76] == OP_RESET) start_reset(longint'(record[31:0]), FULL_RESET);
      else if (record[31:0] != 0) begin
        barrier_active = 1;
        barrier_left = longint'(record[31:0]);
      end else begin
        layer_pointer++;
        coef_pointer++;
        layer_state = FETCH;
        coef_state = FETCH;
        fetch_layer();
        fetch_coef();
      end
    end
    if ((layer_state == BARRIER && coef_state == DONE) || (layer_state == DONE && coef_state == BARRIER))
      finish_fail("one stream ended while the other waits at a barrier");
  endtask

  // END OF RUN
  task automatic finish_run();
    int index;

    for (int n = 0; n < 8; n++) begin
      index = next_expected(n);
      if (index >= 0)
        fail($sformatf("exp.hex record %0d (slice %0d beat %0d) never appeared", index, n, expected_beat[index]));
      else if (index == BLOCKED)
        fail($sformatf("slice %0d stopped at exp.hex record %0d", n, slice_pointer[n]));
    end
    if (beat0_cycle.size() != 0)
      fail($sformatf("%0d accepted subcarriers never left", beat0_cycle.size()));
    if (64'(error_pulses) != stat[0])
      fail($sformatf("sts_error high in %0d cycles, expected %0d", error_pulses, stat[0]));
    if (64'(stale_pulses) != stat[1])
      fail($sformatf("sts_stale high in %0d cycles outside probe loops, expected %0d", stale_pulses, stat[1]));
    if (64'(subcarriers_seen + subcarriers_dropped) != stat[2])
      fail($sformatf("%0d subcarriers seen and %0d dropped by resets, expected %0d",
                     subcarriers_seen, subcarriers_dropped, stat[2]));
    if (finished) return;

    $display("run %s: %0d cycles, %0d subcarriers seen, %0d dropped, %0d error and %0d stale pulses, %0d probe repetitions",
             test_name, cycle, subcarriers_seen, subcarriers_dropped, error_pulses, stale_pulses, verdicts.size());
    if (subcarrier_cycles >= 0.0) $display("FIGURE subcarrier_cycles %0.3f", subcarrier_cycles);
    if (loaded_msps >= 0.0) $display("FIGURE loaded_msps %0.2f", loaded_msps);
    if (forming_cycles >= 0) $display("FIGURE forming_cycles %0d", forming_cycles);
    $display("FIGURE latency_cycles %0d", latency_max);

    if (errors != 0) finish_fail($sformatf("%0d errors, the first: %s", errors, first_error));
    else begin
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // MAIN LOOP
  always @(posedge clk) begin
    if (setup_done && !finished) begin
      check_ports();
      accept_beats();

      if (reset_left > 0) begin
        reset_left--;
        if (reset_left == 0) end_reset();
      end
      if (barrier_active) begin
        barrier_left--;
        if (barrier_left <= 0) begin
          barrier_active = 0;
          layer_pointer++;
          coef_pointer++;
          layer_state = FETCH;
          coef_state = FETCH;
        end
      end

      step_layer();
      step_coef();
      resolve_barrier();

      // watchdogs
      layer_wait = (lyr_valid && !lyr_ready) ? layer_wait + 1 : 0;
      coef_wait = (coef_valid && !coef_ready) ? coef_wait + 1 : 0;
      if (layer_wait > STALL_LIMIT)
        finish_fail($sformatf("lyr_valid waited %0d cycles for ready at stim.hex record %0d", layer_wait, layer_pointer));
      if (coef_wait > STALL_LIMIT)
        finish_fail($sformatf("coef_valid waited %0d cycles for ready at stim.hex record %0d", coef_wait, coef_pointer));
      if (longint'(cycle) > cycle_budget)
        finish_fail($sformatf("watchdog: no END after %0d cycles (layer at stim.hex record %0d, coefficients at %0d)",
                              cycle, layer_pointer, coef_pointer));

      if (layer_state == DONE && coef_state == DONE) begin
        if (drain_left < 0) drain_left = DRAIN_CYCLES;
        else if (drain_left > 0) drain_left--;
        if (drain_left == 0) finish_run();
      end

      // drive the next cycle
      rst_n      <= (reset_left == 0);
      lyr_valid  <= (layer_state == BEAT);
      lyr_data   <= (layer_state == BEAT) ? stimulus[layer_pointer][63:0] : '0;
      lyr_last   <= (layer_state == BEAT) && stimulus[layer_pointer][72];
      coef_valid <= (coef_state == BEAT);
      coef_data  <= (coef_state == BEAT) ? stimulus[coef_pointer][63:0] : '0;
      coef_last  <= (coef_state == BEAT) && stimulus[coef_pointer][72];
      cycle++;
    end
  end

endmodule
