// Directed unit bench of one slice.
module prc_slice_tb;

  localparam int KIND_PRECODE = 0;
  localparam int KIND_LAYER   = 1;
  localparam int KIND_COEF    = 2;
  localparam int KIND_GRAM    = 3;
  localparam int KIND_WEIGHT  = 4;
  localparam int FRAME_IDLE   = 7;

  localparam int GROUP_A = 3;    // weights in buffer 1
  localparam int GROUP_B = 17;   // weights in buffer 0
  localparam int GROUP_C = 30;   // coefficients sent during precode frames

  // CLOCK, RESET AND CYCLE COUNT
  logic clk;
  logic rst_n = 1'b0;
  int   cycle;

  initial begin
    clk = 1'b0;
    cycle = 0;
    forever #0.5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // DEVICE UNDER TEST
  logic        bc_valid = 1'b0;
  logic [2:0]  bc_kind = '0;
  logic [4:0]  bc_group = '0;
  logic [3:0]  bc_index = '0;
  logic [63:0] bc_data = '0;
  logic        bc_keep = 1'b0;
  logic        inv_valid = 1'b0;
  logic        inv_first = 1'b0;
  logic [47:0] inv_data = '0;
  logic        gram_valid;
  logic [47:0] gram_data;
  logic        ant_valid;
  logic        ant_first;
  logic [63:0] ant_data;
  logic [3:0]  scan_out;

  prc_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .bc_valid  (bc_valid),
    .bc_kind   (bc_kind),
    .bc_group  (bc_group),
    .bc_index  (bc_index),
    .bc_data   (bc_data),
    .bc_keep   (bc_keep),
    .inv_valid (inv_valid),
    .inv_first (inv_first),
    .inv_data  (inv_data),
    .gram_valid(gram_valid),
    .gram_data (gram_data),
    .ant_valid (ant_valid),
    .ant_first (ant_first),
    .ant_data  (ant_data),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out)
  );

  // PSEUDO-RANDOM VALUES
  logic [31:0] seed = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    seed = seed * 32'd1664525 + 32'd1013904223;
    return seed;
  endfunction

  function automatic longint random_signed(input int bits);
    logic [31:0] value;
    value = next_random();
    return longint'($signed(value)) >>> (32 - bits);
  endfunction

  // REFERENCE ARITHMETIC
  function automatic longint saturate12(input longint value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  function automatic longint round_coef(input longint value);
    return saturate12((value + 8) >>> 4);
  endfunction

  function automatic int upper_slot(input int row, input int column);
    int starts [4] = '{0, 4, 7, 9};
    return starts[row] + column - row;
  endfunction

  // MODEL STATE
  longint channel_re [32][8][4];
  longint channel_im [32][8][4];
  longint weight_re [32][8][4];
  longint weight_im [32][8][4];
  longint inverse_re [10];
  longint inverse_im [10];

  // EXPECTED EVENTS
  logic [64:0]  expect_ant [int];       // {first, data}
  logic [47:0]  expect_gram [int];
  logic [104:0] expect_access [int];    // {we, addr, wd}, keyed by 4 * cycle + buffer
  int           errors = 0;
  bit           checking = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void expect_buffer(input int at, input int buffer, input logic we, input int addr, input logic [95:0] data);
    int key;
    key = 4 * at + buffer;
    if (expect_access.exists(key))
      fail($sformatf("two accesses expected on buffer %0d in cycle %0d", buffer, at));
    expect_access[key] = {we, 8'(addr), data};
  endfunction

  function automatic logic [23:0] pack12(input longint re, input longint im);
    return {12'(im), 12'(re)};
  endfunction

  function automatic logic [95:0] channel_word(input int group, input int antenna);
    logic [95:0] word;
    for (int layer = 0; layer < 4; layer++)
      word[24 * layer +: 24] = pack12(channel_re[group][antenna][layer], channel_im[group][antenna][layer]);
    return word;
  endfunction

  function automatic logic [95:0] weight_word(input int group, input int antenna);
    logic [95:0] word;
    for (int layer = 0; layer < 4; layer++)
      word[24 * layer +: 24] = pack12(weight_re[group][antenna][layer], weight_im[group][antenna][layer]);
    return word;
  endfunction

  // BUS DRIVE
  // Every call drives one cycle, from a falling edge to the next. An item
  // driven in cycle n is in the slice's input register in cycle n + 1.
  logic [73:0] coef_queue [$];     // {keep, group, index, beat}
  logic [48:0] inverse_queue [$];  // {first, element}
  logic [47:0] held_low;

  task automatic drive(input bit valid, input int kind, input int group, input int index, input logic [63:0] data, input bit keep);
    if (valid) begin
      bc_valid = 1'b1;
      bc_kind = 3'(kind);
      bc_group = 5'(group);
      bc_index = 4'(index);
      bc_data = data;
      bc_keep = keep;
    end else begin
      bc_valid = 1'b0;
      bc_kind = 3'(next_random());
      bc_group = 5'(next_random());
      bc_index = 4'(next_random());
      bc_data = {next_random(), next_random()};
      bc_keep = next_random() > 32'h8000_0000;
    end
    if (inverse_queue.size() > 0) begin
      {inv_first, inv_data} = inverse_queue.pop_front();
      inv_valid = 1'b1;
    end else begin
      inv_valid = 1'b0;
      inv_first = 1'b0;
      inv_data = 48'({next_random(), next_random()});
    end
    @(negedge clk);
  endtask

  task automatic send_coef();
    logic [73:0] entry;
    logic        keep;
    int          group;
    int          antenna;
    int          half;
    logic [63:0] beat;
    logic [47:0] rounded;
    entry = coef_queue.pop_front();
    keep = entry[73];
    group = int'(entry[72:68]);
    antenna = int'(entry[67:65]);
    half = int'(entry[64]);
    beat = entry[63:0];
    for (int part = 0; part < 4; part++)
      rounded[12 * part +: 12] = 12'(round_coef(longint'($signed(beat[16 * part +: 16]))));
    if (keep && half == 0)
      held_low = rounded;
    if (keep && half == 1) begin
      for (int layer = 0; layer < 2; layer++) begin
        channel_re[group][antenna][layer] = longint'($signed(held_low[24 * layer +: 12]));
        channel_im[group][antenna][layer] = longint'($signed(held_low[24 * layer + 12 +: 12]));
        channel_re[group][antenna][layer + 2] = longint'($signed(rounded[24 * layer +: 12]));
        channel_im[group][antenna][layer + 2] = longint'($signed(rounded[24 * layer + 12 +: 12]));
      end
      expect_buffer(cycle + 2, 2, 1'b1, 8 * group + antenna, channel_word(group, antenna));
    end
    drive(1'b1, KIND_COEF, group, int'(entry[67:64]), beat, keep);
  endtask

  function automatic void queue_coefs(input int group, input bit extremes);
    for (int antenna = 0; antenna < 8; antenna++) begin
      for (int half = 0; half < 2; half++) begin
        logic [63:0] beat;
        beat = {next_random(), next_random()};
        if (extremes && antenna == 0)
          beat = half == 0 ? 64'h8000_7fff_7ff8_8007 : 64'h0007_fff8_8008_7ff7;
        if (extremes && antenna == 1)
          beat = 64'h8000_8000_8000_8000;
        coef_queue.push_back({1'b1, 5'(group), 3'(antenna), 1'(half), beat});
        // another slice's beat between the two halves of one antenna
        if (antenna == 3 && half == 0)
          coef_queue.push_back({1'b0, 5'(group), 3'(antenna), 1'b1, next_random(), next_random()});
      end
    end
  endfunction

  // FRAMES
  task automatic frame(input int kind, input int group, input int index, input logic [63:0] beat0, input logic [63:0] beat1);
    int start;
    start = cycle + 1;
    expect_frame(kind, group, index, beat0, beat1, start);
    for (int phase = 0; phase < 8; phase++) begin
      if (phase == 0 && kind != FRAME_IDLE)
        drive(1'b1, kind, group, index, beat0, 1'b0);
      else if (phase == 1 && kind == KIND_PRECODE)
        drive(1'b1, KIND_LAYER, 0, 0, beat1, 1'b0);
      else if ((kind == KIND_PRECODE || kind == FRAME_IDLE) && phase >= 2 && phase <= 6 && coef_queue.size() > 0)
        send_coef();
      else
        drive(1'b0, 0, 0, 0, 64'd0, 1'b0);
    end
  endtask

  function automatic void expect_frame(input int kind, input int group, input int index, input logic [63:0] beat0, input logic [63:0] beat1, input int start);
    case (kind)
      KIND_PRECODE: expect_precode(group, index, {beat1, beat0}, start);
      KIND_GRAM: expect_gram_row(group, index % 4, start);
      KIND_WEIGHT: expect_weights(group, index % 4, index / 4 % 2, start);
      default: ;
    endcase
  endfunction

  // PRECODE reads in cycles 0 to 7 and antenna beat j in cycle 9 + 2j
  function automatic void expect_precode(input int group, input int index, input logic [127:0] beats, input int start);
    int     buffer;
    bit     first;
    bit     zero;
    longint sample_re [4];
    longint sample_im [4];
    logic [15:0] out_re [8];
    logic [15:0] out_im [8];
    buffer = index % 2;
    first = index / 2 % 2 == 1;
    zero = index / 4 % 2 == 1;
    for (int layer = 0; layer < 4; layer++) begin
      sample_re[layer] = longint'($signed(beats[32 * layer +: 16]));
      sample_im[layer] = longint'($signed(beats[32 * layer + 16 +: 16]));
    end
    for (int antenna = 0; antenna < 8; antenna++) begin
      longint total_re;
      longint total_im;
      total_re = 0;
      total_im = 0;
      for (int layer = 0; layer < 4; layer++) begin
        total_re += weight_re[group][antenna][layer] * sample_re[layer] - weight_im[group][antenna][layer] * sample_im[layer];
        total_im += weight_re[group][antenna][layer] * sample_im[layer] + weight_im[group][antenna][layer] * sample_re[layer];
      end
      out_re[antenna] = zero ? 16'd0 : 16'(total_re >>> 11);
      out_im[antenna] = zero ? 16'd0 : 16'(total_im >>> 11);
      if (!zero)
        expect_buffer(start + antenna, buffer, 1'b0, 8 * group + antenna, 96'd0);
    end
    for (int beat = 0; beat < 4; beat++)
      expect_ant[start + 9 + 2 * beat] = {first && beat == 0, out_im[2 * beat + 1], out_re[2 * beat + 1], out_im[2 * beat], out_re[2 * beat]};
  endfunction

  // GRAM reads in cycles 0 to 7 and element (k, u) in cycle 14 + u - k
  function automatic void expect_gram_row(input int group, input int row, input int start);
    for (int antenna = 0; antenna < 8; antenna++)
      expect_buffer(start + antenna, 2, 1'b0, 8 * group + antenna, 96'd0);
    for (int column = row; column < 4; column++) begin
      longint total_re;
      longint total_im;
      total_re = 0;
      total_im = 0;
      for (int antenna = 0; antenna < 8; antenna++) begin
        total_re += channel_re[group][antenna][row] * channel_re[group][antenna][column]
                  + channel_im[group][antenna][row] * channel_im[group][antenna][column];
        total_im += channel_im[group][antenna][row] * channel_re[group][antenna][column]
                  - channel_re[group][antenna][row] * channel_im[group][antenna][column];
      end
      expect_gram[start + 14 + column - row] = {24'(total_im >>> 4), 24'(total_re >>> 4)};
    end
  endfunction

  // WEIGHT reads in cycles 0 and 4 and writes in cycles 10 and 14, within the bounds 12 and 16
  function automatic void expect_weights(input int group, input int pair, input int buffer, input int start);
    for (int half = 0; half < 2; half++) begin
      int antenna;
      antenna = 2 * pair + half;
      for (int layer = 0; layer < 4; layer++) begin
        longint total_re;
        longint total_im;
        total_re = 0;
        total_im = 0;
        for (int k = 0; k < 4; k++) begin
          longint m_re;
          longint m_im;
          if (k <= layer) begin
            m_re = inverse_re[upper_slot(k, layer)];
            m_im = inverse_im[upper_slot(k, layer)];
          end else begin
            m_re = inverse_re[upper_slot(layer, k)];
            m_im = -inverse_im[upper_slot(layer, k)];
          end
          total_re += channel_re[group][antenna][k] * m_re + channel_im[group][antenna][k] * m_im;
          total_im += channel_re[group][antenna][k] * m_im - channel_im[group][antenna][k] * m_re;
        end
        weight_re[group][antenna][layer] = saturate12((total_re + (longint'(1) << 25)) >>> 26);
        weight_im[group][antenna][layer] = saturate12((total_im + (longint'(1) << 25)) >>> 26);
      end
      expect_buffer(start + 4 * half, 2, 1'b0, 8 * group + antenna, 96'd0);
      expect_buffer(start + 10 + 4 * half, buffer, 1'b1, 8 * group + antenna, weight_word(group, antenna));
    end
  endfunction

  // Column 3 at the most negative value drives antenna 1 of the first
  // group to the upper limit of its weight.
  function automatic void queue_inverse(input bit extremes);
    for (int element = 0; element < 10; element++) begin
      inverse_re[element] = random_signed(24);
      inverse_im[element] = random_signed(24);
      if (element == 2 || (extremes && (element == 3 || element == 6 || element == 8 || element == 9))) begin
        inverse_re[element] = -(longint'(1) << 23);
        inverse_im[element] = -(longint'(1) << 23);
      end
      inverse_queue.push_back({element == 0, 24'(inverse_im[element]), 24'(inverse_re[element])});
    end
  endfunction

  function automatic logic [63:0] random_beat();
    return {next_random(), next_random()};
  endfunction

  // MONITOR
  // Outputs and buffer pins are sampled at the falling edge, so the values
  // seen belong to the cycle that the counter shows.
  function automatic void check_buffer(input int buffer, input logic ce, input logic we, input logic [7:0] addr, input logic [95:0] wd);
    int key;
    key = 4 * cycle + buffer;
    if (expect_access.exists(key)) begin
      logic [104:0] wanted;
      wanted = expect_access[key];
      expect_access.delete(key);
      if (ce !== 1'b1 || we !== wanted[104] || addr !== wanted[103:96])
        fail($sformatf("buffer %0d: ce %b we %b addr %0d, expected we %b addr %0d", buffer, ce, we, addr, wanted[104], wanted[103:96]));
      else if (we && wd !== wanted[95:0])
        fail($sformatf("buffer %0d: write data %h, expected %h", buffer, wd, wanted[95:0]));
    end else if (ce !== 1'b0) begin
      fail($sformatf("buffer %0d: unexpected access, we %b addr %0d", buffer, we, addr));
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      if (expect_ant.exists(cycle)) begin
        if (ant_valid !== 1'b1 || {ant_first, ant_data} !== expect_ant[cycle])
          fail($sformatf("antenna beat %b %b %h, expected %h", ant_valid, ant_first, ant_data, expect_ant[cycle]));
        expect_ant.delete(cycle);
      end else if (ant_valid !== 1'b0 || ant_first !== 1'b0) begin
        fail("antenna bus valid out of turn");
      end
      if (expect_gram.exists(cycle)) begin
        if (gram_valid !== 1'b1 || gram_data !== expect_gram[cycle])
          fail($sformatf("Gram element %b %h, expected %h", gram_valid, gram_data, expect_gram[cycle]));
        expect_gram.delete(cycle);
      end else if (gram_valid !== 1'b0) begin
        fail("Gram valid out of turn");
      end
      check_buffer(0, dut.u_wbuf0.ce, dut.u_wbuf0.we, dut.u_wbuf0.addr, dut.u_wbuf0.wd);
      check_buffer(1, dut.u_wbuf1.ce, dut.u_wbuf1.we, dut.u_wbuf1.addr, dut.u_wbuf1.wd);
      check_buffer(2, dut.u_chbuf.ce, dut.u_chbuf.we, dut.u_chbuf.addr, dut.u_chbuf.wd);
      if (scan_out !== 4'd0)
        fail("scan_out not low");
    end
  end

  // SEQUENCE
  initial begin
    @(negedge clk);
    repeat (16) drive(1'b0, 0, 0, 0, 64'd0, 1'b0);
    rst_n = 1'b1;
    checking = 1'b1;

    // channel words of two groups, antennas 0 and 1 of the first at the rounding limits
    queue_coefs(GROUP_A, 1'b1);
    queue_coefs(GROUP_B, 1'b0);
    while (coef_queue.size() > 0)
      frame(FRAME_IDLE, 0, 0, 64'd0, 64'd0);

    // first job, with its weights in buffer 1
    for (int row = 0; row < 4; row++)
      frame(KIND_GRAM, GROUP_A, row, random_beat(), 64'd0);
    queue_inverse(1'b1);
    frame(FRAME_IDLE, 0, 0, 64'd0, 64'd0);
    frame(FRAME_IDLE, 0, 0, 64'd0, 64'd0);
    for (int pair = 0; pair < 4; pair++)
      frame(KIND_WEIGHT, GROUP_A, 4 + pair, random_beat(), 64'd0);

    // second job, weights into buffer 0 between precode frames of buffer 1
    for (int row = 0; row < 4; row++)
      frame(KIND_GRAM, GROUP_B, row, 64'd0, 64'd0);
    queue_inverse(1'b0);
    frame(FRAME_IDLE, 0, 0, 64'd0, 64'd0);
    frame(FRAME_IDLE, 0, 0, 64'd0, 64'd0);
    queue_coefs(GROUP_C, 1'b0);
    frame(KIND_WEIGHT, GROUP_B, 0, 64'd0, 64'd0);
    frame(KIND_PRECODE, GROUP_A, 3, random_beat(), random_beat());
    frame(KIND_WEIGHT, GROUP_B, 1, 64'd0, 64'd0);
    frame(KIND_PRECODE, GROUP_A, 1, random_beat(), random_beat());
    frame(KIND_PRECODE, GROUP_A, 5, random_beat(), random_beat());
    frame(KIND_WEIGHT, GROUP_B, 2, 64'd0, 64'd0);
    frame(KIND_WEIGHT, GROUP_B, 3, 64'd0, 64'd0);
    frame(KIND_PRECODE, GROUP_A, 1, 64'h7fff_8000_8000_7fff, 64'h8000_8000_7fff_7fff);

    // precode frames of buffer 0, back to back
    frame(KIND_PRECODE, GROUP_B, 2, random_beat(), random_beat());
    frame(KIND_PRECODE, GROUP_B, 4, random_beat(), random_beat());
    frame(KIND_PRECODE, GROUP_B, 0, random_beat(), random_beat());
    while (coef_queue.size() > 0)
      frame(FRAME_IDLE, 0, 0, 64'd0, 64'd0);

    // Gram rows of the group written during precode frames
    for (int row = 0; row < 4; row++)
      frame(KIND_GRAM, GROUP_C, row, 64'd0, 64'd0);

    // items of unused kinds are ignored
    drive(1'b1, 5, GROUP_A, 0, random_beat(), 1'b1);
    drive(1'b1, 6, GROUP_A, 1, random_beat(), 1'b1);
    drive(1'b1, 7, GROUP_A, 2, random_beat(), 1'b1);
    repeat (21) drive(1'b0, 0, 0, 0, 64'd0, 1'b0);

    // a reset after antenna beat 0 ends the subcarrier
    frame(KIND_PRECODE, GROUP_A, 3, random_beat(), random_beat());
    repeat (2) drive(1'b0, 0, 0, 0, 64'd0, 1'b0);
    rst_n = 1'b0;
    for (int at = cycle + 1; at <= cycle + 16; at++) begin
      if (expect_ant.exists(at))
        expect_ant.delete(at);
    end
    repeat (4) drive(1'b0, 0, 0, 0, 64'd0, 1'b0);
    rst_n = 1'b1;
    frame(KIND_PRECODE, GROUP_B, 0, random_beat(), random_beat());

    // drain
    repeat (4) frame(FRAME_IDLE, 0, 0, 64'd0, 64'd0);
    checking = 1'b0;

    if (expect_ant.size() != 0 || expect_gram.size() != 0 || expect_access.size() != 0) begin
      errors++;
      $display("ERROR: %0d antenna beats, %0d Gram elements and %0d buffer accesses never seen",
               expect_ant.size(), expect_gram.size(), expect_access.size());
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
