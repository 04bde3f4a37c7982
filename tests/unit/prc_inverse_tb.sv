// Self-checking unit bench of the inversion engine against vectors from the bit-exact model.
`timescale 1ns / 1ps

module prc_inverse_tb;

  localparam int MAX_RECORDS = 256;
  localparam int WORDS = 21;
  localparam int LATENCY_LIMIT = 400;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int FLAG_RESET = 1;

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic [53:0]  in_data;
  logic [15:0]  in_lambda;
  logic         in_ready;
  logic         out_valid;
  logic         out_start;
  logic         lane_valid;
  logic         lane_first;
  logic [47:0]  lane_data;

  prc_inverse dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_lambda  (in_lambda),
    .in_ready   (in_ready),
    .out_valid  (out_valid),
    .out_start  (out_start),
    .lane_valid (lane_valid),
    .lane_first (lane_first),
    .lane_data  (lane_data)
  );

  // CLOCK
  initial begin
    clk = 1'b0;
    forever begin
      #0.509 clk = ~clk;
    end
  end

  // VECTORS
  logic [63:0] vectors [MAX_RECORDS * WORDS + 1];
  int          records;
  string       vector_path;

  function automatic logic [63:0] control(int record);
    return vectors[1 + record * WORDS];
  endfunction

  function automatic logic [53:0] element(int record, int index);
    return vectors[2 + record * WORDS + index][53:0];
  endfunction

  function automatic logic [47:0] expected(int record, int index);
    return vectors[12 + record * WORDS + index][47:0];
  endfunction

  // Random groups taken at once, which give the sustained interval
  function automatic bit steady(int record);
    return control(record)[63:56] == 8'd1 && control(record)[31:16] == 16'd0;
  endfunction

  // BOOKKEEPING
  int  cycle;
  int  errors;
  int  checked;
  int  queue_records[$];
  int  queue_sent[$];
  bit  queue_idle[$];
  int  latency_max;
  int  interval_min;
  int  interval_max;
  int  last_rise;
  int  overlap_seen;
  int  held_stalls;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    cycle = 0;
    errors = 0;
    checked = 0;
    latency_max = 0;
    interval_min = 1 << 30;
    interval_max = 0;
    last_rise = -1;
    overlap_seen = 0;
    held_stalls = 0;
  end

  // WATCHDOG
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("watchdog: %0d cycles, %0d results checked", WATCHDOG_CYCLES, checked);
    $display("BENCH FAIL");
    $finish;
  end

  // DRIVER
  task automatic pulse_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    in_valid = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_empty();
    while (queue_records.size() != 0 || out_valid) begin
      @(negedge clk);
    end
  endtask

  task automatic send(int record);
    int gap;
    int flags;
    int reset_delay;
    bit idle;
    idle = 1'b0;
    gap = int'(control(record)[39:32]);
    flags = int'(control(record)[47:40]);
    reset_delay = int'(control(record)[55:48]);

    if ((flags & FLAG_RESET) != 0) begin
      wait_empty();
    end

    while (!in_ready) begin
      @(negedge clk);
    end
    for (int index = 0; index < 10; index++) begin
      in_valid = 1'b1;
      in_data = element(record, index);
      in_lambda = index == 0 ? control(record)[15:0] : 16'hxxxx;
      if ((flags & FLAG_RESET) != 0 && reset_delay == 0 && index == 5) begin
        pulse_reset(3);
        return;
      end
      if (index == 9) begin
        idle = queue_records.size() == 0 && !out_valid;
        if (!idle && !out_valid) begin
          overlap_seen++;
        end
      end
      @(negedge clk);
      in_valid = 1'b0;
      in_data = 'x;
      in_lambda = 'x;
      if (index != 9 && gap != 0) begin
        repeat ((index * 5 + gap) % (gap + 1)) @(negedge clk);
      end
    end

    if ((flags & FLAG_RESET) != 0) begin
      repeat (reset_delay) @(negedge clk);
      pulse_reset(2);
      if (out_valid) begin
        $display("record %0d: out_valid high after reset", record);
        errors++;
      end
      return;
    end
    queue_records.push_back(record);
    queue_sent.push_back(cycle);
    queue_idle.push_back(idle);
  endtask

  // MONITOR
  // Lanes are zero outside a broadcast, also after a reset has acted
  task automatic check_idle_lanes();
    if (rst_n && (lane_valid !== 1'b0 || lane_first !== 1'b0 || lane_data !== '0)) begin
      $display("cycle %0d: lanes not idle outside a broadcast: valid %b first %b data %h", cycle, lane_valid,
               lane_first, lane_data);
      errors++;
    end
  endtask

  task automatic collect();
    int record;
    int sent;
    bit idle;
    int take;
    int latency;
    forever begin
      @(negedge clk);
      check_idle_lanes();
      if (!rst_n || !out_valid) begin
        continue;
      end
      if (queue_records.size() == 0) begin
        $display("cycle %0d: result with no group outstanding", cycle);
        errors++;
        continue;
      end
      record = queue_records.pop_front();
      sent = queue_sent.pop_front();
      idle = queue_idle.pop_front();
      latency = cycle - sent;
      if (idle) begin
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency > LATENCY_LIMIT) begin
          $display("record %0d: latency %0d cycles", record, latency);
          errors++;
        end
      end
      if (last_rise >= 0 && steady(record) && steady(record - 1)) begin
        if (cycle - last_rise < interval_min) begin
          interval_min = cycle - last_rise;
        end
        if (cycle - last_rise > interval_max) begin
          interval_max = cycle - last_rise;
        end
      end
      last_rise = cycle;

      // The result is held for as long as the record asks, then broadcast
      take = int'(control(record)[31:16]);
      repeat (take) begin
        @(negedge clk);
        check_idle_lanes();
        if (!in_ready) begin
          held_stalls++;
        end
        if (!out_valid) begin
          $display("record %0d: result released while held", record);
          errors++;
        end
      end
      out_start = 1'b1;
      for (int index = 0; index < 10; index++) begin
        @(negedge clk);
        out_start = 1'b0;
        if (lane_valid !== 1'b1 || lane_first !== (index == 0) || lane_data !== expected(record, index)) begin
          $display("record %0d kind %0d element %0d: got valid %b first %b data %h, expected %h", record,
                   control(record)[63:56], index, lane_valid, lane_first, lane_data, expected(record, index));
          errors++;
        end
        if (!out_valid) begin
          $display("record %0d: result released before element %0d", record, index);
          errors++;
        end
      end
      checked++;
      @(negedge clk);
      check_idle_lanes();
      if (out_valid) begin
        $display("record %0d: out_valid still high after the broadcast", record);
        errors++;
      end
    end
  endtask

  // SEQUENCE
  initial begin
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = 'x;
    in_lambda = 'x;
    out_start = 1'b0;
    if (!$value$plusargs("vectors=%s", vector_path)) begin
      vector_path = "tests/cases/inverse/vectors.hex";
    end
    vectors[0] = '0;
    $readmemh(vector_path, vectors);
    records = int'(vectors[0]);
    if (records == 0 || records > MAX_RECORDS) begin
      $display("no vectors read from %s", vector_path);
      $display("BENCH FAIL");
      $finish;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    fork
      collect();
    join_none

    for (int record = 0; record < records; record++) begin
      send(record);
    end
    wait_empty();
    repeat (20) @(negedge clk);

    $display("results checked: %0d of %0d records", checked, records);
    $display("latency from element 9 to out_valid: at most %0d cycles", latency_max);
    $display("interval between random results, back to back: %0d to %0d cycles", interval_min, interval_max);
    $display("groups accepted while another was computing: %0d, cycles with in_ready low behind a held result: %0d",
             overlap_seen, held_stalls);
    if (overlap_seen == 0 || held_stalls == 0) begin
      $display("back-to-back or held-result case not exercised");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
