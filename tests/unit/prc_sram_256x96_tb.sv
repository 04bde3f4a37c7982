// Self-checking unit bench of the gated 256 x 96 buffer against ungated macros.
`timescale 1ns / 1ps

module prc_sram_256x96_tb;

  localparam real HALF_PERIOD = 0.509;
  localparam int  RANDOM_CYCLES = 3000;
  localparam int  SCAN_CYCLES = 400;
  localparam int  WATCHDOG_CYCLES = 20000;
  localparam int  MESSAGE_LIMIT = 20;

  localparam int CHECK_HOLD      = 0;
  localparam int CHECK_REFERENCE = 1;
  localparam int CHECK_GATE      = 2;
  localparam int CHECK_EDGE      = 3;
  localparam int CHECKS          = 4;

  localparam int CASE_WRITE_READ_SAME  = 0;
  localparam int CASE_READ_WRITE_SAME  = 1;
  localparam int CASE_WRITE_READ_OTHER = 2;
  localparam int CASE_READ_READ        = 3;
  localparam int CASE_WRITE_WRITE      = 4;
  localparam int CASES                 = 5;

  // CLOCK AND CYCLE COUNT
  logic clk;
  int   cycle;

  initial begin
    clk = 1'b0;
    cycle = 0;
    forever #HALF_PERIOD clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // WATCHDOG
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $fatal(1, "BENCH FAIL: watchdog after %0d cycles", WATCHDOG_CYCLES);
  end

  // DEVICE UNDER TEST
  logic        scan_en = 1'b0;
  logic        ce = 1'b0;
  logic        we = 1'b0;
  logic [7:0]  addr = '0;
  logic [95:0] wd = '0;
  logic [95:0] rd;

  prc_sram_256x96 dut (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wd      (wd),
    .rd      (rd)
  );

  // UNGATED REFERENCE
  logic [95:0] reference_rd;

  fakeram7_256x32 u_reference0 (
    .rd_out  (reference_rd[31:0]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wd[31:0]),
    .clk     (clk),
    .ce_in   (ce)
  );

  fakeram7_256x32 u_reference1 (
    .rd_out  (reference_rd[63:32]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wd[63:32]),
    .clk     (clk),
    .ce_in   (ce)
  );

  fakeram7_256x32 u_reference2 (
    .rd_out  (reference_rd[95:64]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wd[95:64]),
    .clk     (clk),
    .ce_in   (ce)
  );

  // The clock pins of the macros are probed rather than the gate's output, so
  // the check still holds when a faulty wrapper drives them some other way.
  wire [2:0] macro_clk = {dut.u_bank2.clk, dut.u_bank1.clk, dut.u_bank0.clk};

  // PSEUDO-RANDOM VALUES
  logic [31:0] seed = 32'h5a17_c0de;

  function automatic logic [31:0] next_random();
    seed = seed * 32'd1664525 + 32'd1013904223;
    return seed;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() >> 8) % limit;
  endfunction

  // Draws are made one statement at a time, because the order in which
  // arguments and concatenations are evaluated differs between simulators.
  function automatic logic [95:0] random_word();
    logic [95:0] word;
    for (int part = 0; part < 3; part++)
      word[32 * part +: 32] = next_random();
    return word;
  endfunction

  // BOOKKEEPING
  int  errors [CHECKS];
  int  hits [CASES];
  int  reads;
  int  writes;
  int  hold_cycles;
  int  hold_run;
  int  hold_run_max;
  int  scan_hold_cycles;
  int  captures;
  int  closed_captures;
  int  open_cycles;
  int  closed_cycles;
  int  scan_open_cycles;
  bit  checking = 1'b0;

  string check_names [CHECKS] = '{"hold", "reference", "gate", "edge"};
  string case_names [CASES] = '{"write A, read A", "read A, write A", "write A, read B",
                                "read, read", "write, write"};

  function automatic int error_total();
    int total;
    total = 0;
    for (int check = 0; check < CHECKS; check++)
      total += errors[check];
    return total;
  endfunction

  // Messages stop after MESSAGE_LIMIT to keep a faulty run's log short; every
  // fault is still counted.
  function automatic void fail(input int check, input string message);
    errors[check]++;
    if (error_total() <= MESSAGE_LIMIT)
      $error("cycle %0d, %s check: %s", cycle, check_names[check], message);
    if (error_total() == MESSAGE_LIMIT)
      $display("further faults are counted without a message");
  endfunction

  // DRIVER
  // Each call drives one cycle, from a falling edge to the next.
  task automatic step(input logic scan, input logic enable, input logic write, input logic [7:0] address,
                      input logic [95:0] data);
    scan_en = scan;
    ce = enable;
    we = write;
    addr = address;
    wd = data;
    @(negedge clk);
  endtask

  task automatic write_word(input logic scan, input logic [7:0] address);
    step(scan, 1'b1, 1'b1, address, random_word());
  endtask

  task automatic read_word(input logic scan, input logic [7:0] address);
    step(scan, 1'b1, 1'b0, address, random_word());
  endtask

  task automatic idle(input logic scan, input int cycles);
    logic       write;
    logic [7:0] address;
    repeat (cycles) begin
      write = next_random() > 32'h8000_0000;
      address = 8'(next_random());
      step(scan, 1'b0, write, address, random_word());
    end
  endtask

  // A few addresses are reused so that random traffic also meets itself.
  logic [7:0] recent [4] = '{8'd0, 8'd1, 8'd2, 8'd3};

  function automatic logic [7:0] pick_address();
    logic [7:0] address;
    int         slot;
    if (random_below(2) == 0) begin
      slot = random_below(4);
      return recent[slot];
    end
    address = 8'(next_random());
    slot = random_below(4);
    recent[slot] = address;
    return address;
  endfunction

  task automatic random_cycle(input logic scan);
    logic       enable;
    logic       write;
    logic [7:0] address;
    enable = random_below(2) == 0;
    write = random_below(2) == 0;
    address = enable ? pick_address() : 8'(next_random());
    step(scan, enable, write, address, random_word());
  endtask

  task automatic burst(input int kind, input logic scan);
    logic [7:0] first;
    logic [7:0] second;
    first = pick_address();
    second = first + 8'(1 + random_below(255));
    case (kind)
      CASE_WRITE_READ_SAME: begin
        write_word(scan, first);
        read_word(scan, first);
      end
      CASE_READ_WRITE_SAME: begin
        read_word(scan, first);
        write_word(scan, first);
        idle(scan, random_below(3));
        read_word(scan, first);
      end
      CASE_WRITE_READ_OTHER: begin
        write_word(scan, first);
        read_word(scan, second);
      end
      CASE_READ_READ: begin
        repeat (2 + random_below(4))
          read_word(scan, pick_address());
      end
      CASE_WRITE_WRITE: begin
        write_word(scan, first);
        write_word(scan, second);
        write_word(scan, first);
        read_word(scan, first);
        read_word(scan, second);
      end
      default: ;
    endcase
  endtask

  // read, then the gate closed for a while with the other inputs moving
  task automatic hold_window(input logic scan, input int cycles);
    read_word(scan, pick_address());
    idle(scan, cycles);
  endtask

  // CYCLE RECORD
  // Inputs change only at the falling edge, so the values seen at the rising
  // edge are the ones the macros take.
  logic        cycle_scan = 1'b0;
  logic        cycle_ce = 1'b0;
  logic        cycle_we = 1'b0;
  logic [7:0]  cycle_addr = '0;
  logic        previous_ce = 1'b0;
  logic        previous_we = 1'b0;
  logic [7:0]  previous_addr = '0;
  logic [95:0] memory [256];
  logic [95:0] expected_rd;
  logic [95:0] captured;
  logic [95:0] capture_word;
  bit          capture_due = 1'b0;
  bit          read_seen = 1'b0;
  realtime     clk_rise_time = 0.0;
  realtime     clk_fall_time = 0.0;

  always @(posedge clk) begin
    clk_rise_time = $realtime;

    // slice capture, one cycle after the read
    captured = rd;
    capture_due = read_seen && cycle_ce && !cycle_we;
    capture_word = expected_rd;

    previous_ce = cycle_ce;
    previous_we = cycle_we;
    previous_addr = cycle_addr;
    cycle_scan = scan_en;
    cycle_ce = ce;
    cycle_we = we;
    cycle_addr = addr;

    if (ce && we) begin
      memory[addr] = wd;
    end else if (ce) begin
      expected_rd = memory[addr];
      read_seen = 1'b1;
    end

    // consecutive accesses
    if (checking && previous_ce && ce) begin
      if (previous_we && !we && previous_addr == addr)
        hits[CASE_WRITE_READ_SAME]++;
      if (!previous_we && we && previous_addr == addr)
        hits[CASE_READ_WRITE_SAME]++;
      if (previous_we && !we && previous_addr != addr)
        hits[CASE_WRITE_READ_OTHER]++;
      if (!previous_we && !we)
        hits[CASE_READ_READ]++;
      if (previous_we && we)
        hits[CASE_WRITE_WRITE]++;
    end
  end

  always @(negedge clk) begin
    clk_fall_time = $realtime;
  end

  // READ DATA
  realtime rd_changes [$];

  always @(rd) begin
    rd_changes.push_back($realtime);
  end

  always @(negedge clk) begin
    if (checking) begin
      if (cycle_ce && cycle_we)
        writes++;
      else if (cycle_ce)
        reads++;

      if (read_seen && rd !== reference_rd)
        fail(CHECK_REFERENCE, $sformatf("rd %h, reference %h", rd, reference_rd));
      if (read_seen && reference_rd !== expected_rd)
        fail(CHECK_REFERENCE, $sformatf("reference %h, written word %h", reference_rd, expected_rd));

      if (read_seen && !cycle_ce) begin
        hold_cycles++;
        hold_run++;
        if (hold_run > hold_run_max)
          hold_run_max = hold_run;
        if (cycle_scan)
          scan_hold_cycles++;
        if (rd !== expected_rd)
          fail(CHECK_HOLD, $sformatf("rd %h with ce low, last read %h", rd, expected_rd));
      end else begin
        hold_run = 0;
      end

      if (capture_due) begin
        captures++;
        if (!cycle_ce && !cycle_scan)
          closed_captures++;
        if (captured !== capture_word)
          fail(CHECK_HOLD, $sformatf("captured %h one cycle after the read, read word %h", captured, capture_word));
      end

      foreach (rd_changes[index]) begin
        if (!(cycle_ce && !cycle_we) || rd_changes[index] != clk_rise_time)
          fail(CHECK_HOLD, $sformatf("rd changed at %.3f ns, not at the edge of a read", rd_changes[index]));
      end
    end
    rd_changes.delete();
  end

  // GATED CLOCK
  // Both phases are judged a quarter period after their edge, clear of the
  // edges themselves. An edge of the macro clock must fall on an edge of clk
  // of the same direction, and in the high phase the macros see clk exactly
  // when ce or scan_en is high.
  realtime clock_changes [$];

  always @(macro_clk) begin
    clock_changes.push_back($realtime);
  end

  task automatic check_high_phase();
    bit open;
    open = cycle_ce || cycle_scan;
    if (open)
      open_cycles++;
    else
      closed_cycles++;
    if (open && !cycle_ce && macro_clk === 3'b111)
      scan_open_cycles++;

    if (open && macro_clk !== 3'b111)
      fail(CHECK_GATE, $sformatf("macro clock %b in the high phase with ce %b scan_en %b", macro_clk, cycle_ce,
                                 cycle_scan));
    if (!open && macro_clk !== 3'b000)
      fail(CHECK_GATE, $sformatf("macro clock %b in the high phase with ce and scan_en low", macro_clk));
    if (!open && clock_changes.size() != 0)
      fail(CHECK_GATE, $sformatf("macro clock toggled %0d times with ce and scan_en low", clock_changes.size()));
    foreach (clock_changes[index]) begin
      if (clock_changes[index] != clk_rise_time)
        fail(CHECK_EDGE, $sformatf("macro clock changed at %.3f ns, clk rose at %.3f ns", clock_changes[index],
                                   clk_rise_time));
    end
  endtask

  task automatic check_low_phase();
    if (macro_clk !== 3'b000)
      fail(CHECK_EDGE, $sformatf("macro clock %b in the low phase", macro_clk));
    foreach (clock_changes[index]) begin
      if (clock_changes[index] != clk_fall_time)
        fail(CHECK_EDGE, $sformatf("macro clock changed at %.3f ns, clk fell at %.3f ns", clock_changes[index],
                                   clk_fall_time));
    end
  endtask

  initial begin
    forever begin
      @(posedge clk);
      #(HALF_PERIOD / 2);
      if (checking)
        check_high_phase();
      clock_changes.delete();
      @(negedge clk);
      #(HALF_PERIOD / 2);
      if (checking)
        check_low_phase();
      clock_changes.delete();
    end
  end

  // SEQUENCE
  initial begin
    int   start;
    int   choice;
    logic scan;
    @(negedge clk);
    idle(1'b0, 4);
    checking = 1'b1;

    // every word written, back to back
    for (int address = 0; address < 256; address++)
      write_word(1'b0, 8'(address));

    // each consecutive case once, then a long hold
    for (int kind = 0; kind < CASES; kind++)
      burst(kind, 1'b0);
    hold_window(1'b0, 64);

    // random traffic with bursts and holds
    start = cycle;
    while (cycle - start < RANDOM_CYCLES) begin
      case (random_below(10))
        0, 1: burst(random_below(CASES), 1'b0);
        2: hold_window(1'b0, 4 + random_below(40));
        default: random_cycle(1'b0);
      endcase
    end

    // gate held open for test
    hold_window(1'b1, 32);
    idle(1'b0, 8);
    for (int kind = 0; kind < CASES; kind++)
      burst(kind, 1'b1);
    repeat (SCAN_CYCLES) begin
      choice = random_below(10);
      scan = random_below(2) == 0;
      case (choice)
        0: burst(random_below(CASES), scan);
        1: hold_window(scan, 4 + random_below(20));
        default: random_cycle(scan);
      endcase
    end

    // drain
    hold_window(1'b0, 16);
    checking = 1'b0;

    $display("cycles: %0d, reads %0d, writes %0d", cycle, reads, writes);
    $display("cycles with ce low after a read: %0d (%0d with scan_en high), longest run %0d", hold_cycles,
             scan_hold_cycles, hold_run_max);
    $display("captures one cycle after a read: %0d, %0d of them with the gate closed", captures, closed_captures);
    $display("gate open in %0d cycles (%0d by scan_en alone), closed in %0d", open_cycles, scan_open_cycles,
             closed_cycles);
    for (int kind = 0; kind < CASES; kind++)
      $display("case %s: %0d", case_names[kind], hits[kind]);
    for (int check = 0; check < CHECKS; check++)
      $display("%s check: %0d faults", check_names[check], errors[check]);

    if (hold_run_max < 32 || closed_captures == 0 || scan_hold_cycles == 0 || scan_open_cycles == 0
        || closed_cycles == 0) begin
      errors[CHECK_GATE]++;
      $error("a hold, capture or gate condition was never exercised");
    end
    for (int kind = 0; kind < CASES; kind++) begin
      if (hits[kind] == 0) begin
        errors[CHECK_REFERENCE]++;
        $error("case %s never occurred", case_names[kind]);
      end
    end
    if (error_total() != 0)
      $fatal(1, "BENCH FAIL: %0d faults", error_total());
    $display("BENCH PASS");
    $finish;
  end

endmodule
