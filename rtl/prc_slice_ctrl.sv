// Command decode, frame sequencing and buffer control of the slice.
module prc_slice_ctrl (
  input  logic             clk,
  input  logic             rst_n,

  // BROADCAST BUS
  input  logic             bc_valid,
  input  logic [2:0]       bc_kind,
  input  logic [4:0]       bc_group,
  input  logic [3:0]       bc_index,
  input  logic [63:0]      bc_data,
  input  logic             bc_keep,

  // ITEM DATA
  output logic [63:0]      item_data,
  output logic             coef_low_load,    // COEF half 0 of an own antenna
  output logic             coef_high_load,   // COEF half 1 of an own antenna
  output logic [3:0][31:0] samples,          // layer samples of the subcarrier

  // BUFFERS
  output logic             wbuf0_ce,
  output logic             wbuf0_we,
  output logic [7:0]       wbuf0_addr,
  output logic             wbuf1_ce,
  output logic             wbuf1_we,
  output logic [7:0]       wbuf1_addr,
  output logic             chbuf_ce,
  output logic             chbuf_we,
  output logic [7:0]       chbuf_addr,
  output logic             weight0_load,
  output logic             weight1_load,
  output logic             channel_load,

  // MAC PIPELINE
  output logic             operand_precode,
  output logic             operand_gram,
  output logic             operand_weight,
  output logic             operand_buffer,
  output logic [1:0]       operand_k,
  output logic             operand_clear,
  output logic             mul_valid,
  output logic             product_valid,
  output logic             sum_valid,
  output logic             acc_valid,

  // RESULTS
  output logic             out_valid,
  output logic             out_zero,
  output logic             out_odd,
  output logic             out_first,
  output logic             gram_capture,
  output logic [1:0]       gram_row,
  output logic             round_valid
);

  localparam logic [2:0] KIND_PRECODE = 3'd0;
  localparam logic [2:0] KIND_LAYER   = 3'd1;
  localparam logic [2:0] KIND_COEF    = 3'd2;
  localparam logic [2:0] KIND_GRAM    = 3'd3;
  localparam logic [2:0] KIND_WEIGHT  = 3'd4;

  // INPUT REGISTER
  logic       item_valid;
  logic [2:0] item_kind;
  logic [4:0] item_group;
  logic [3:0] item_index;
  logic       item_keep;

  always_ff @(posedge clk) begin
    if (!rst_n)
      item_valid <= 1'b0;
    else
      item_valid <= bc_valid;
  end

  always_ff @(posedge clk) begin
    if (bc_valid) begin
      item_kind <= bc_kind;
      item_group <= bc_group;
      item_index <= bc_index;
      item_keep <= bc_keep;
      item_data <= bc_data;
    end
  end

  // DECODE
  logic is_precode;
  logic is_layer;
  logic is_coef;
  logic is_gram;
  logic is_weight;
  logic frame_start;

  assign is_precode = item_valid && item_kind == KIND_PRECODE;
  assign is_layer = item_valid && item_kind == KIND_LAYER;
  assign is_coef = item_valid && item_kind == KIND_COEF;
  assign is_gram = item_valid && item_kind == KIND_GRAM;
  assign is_weight = item_valid && item_kind == KIND_WEIGHT;
  assign frame_start = is_precode || is_gram || is_weight;

  // LAYER BEATS
  // Beat 0 waits in its own register, so that the samples of the previous
  // subcarrier stay in place until its last antenna has left multiply stage 1.
  logic [63:0] beat0_hold;

  always_ff @(posedge clk) begin
    if (is_precode)
      beat0_hold <= item_data;
  end

  always_ff @(posedge clk) begin
    if (is_layer)
      samples <= {item_data, beat0_hold};
  end

  // COEFFICIENTS
  logic       coef_write;
  logic [7:0] coef_address;

  assign coef_low_load = is_coef && item_keep && !item_index[0];
  assign coef_high_load = is_coef && item_keep && item_index[0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      coef_write <= 1'b0;
    else
      coef_write <= coef_high_load;
  end

  always_ff @(posedge clk) begin
    if (coef_high_load)
      coef_address <= {item_group, item_index[3:1]};
  end

  // FRAME SEQUENCER
  // Slot 0 of a frame comes straight from the input register, slots 1 to 7
  // from the run registers.
  logic [2:0] run_time;
  logic       run_precode;
  logic       run_gram;
  logic       run_weight;
  logic [4:0] run_group;
  logic [2:0] run_index;
  logic       running;
  logic       slot_precode;
  logic       slot_gram;
  logic       slot_weight;
  logic       slot_busy;
  logic       slot_more;
  logic [2:0] slot_time;

  assign running = run_time != 3'd0;
  assign slot_precode = is_precode || run_precode;
  assign slot_gram = is_gram || run_gram;
  assign slot_weight = is_weight || run_weight;
  assign slot_busy = slot_precode || slot_gram || slot_weight;
  assign slot_time = run_time;
  assign slot_more = slot_time != 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_time <= 3'd0;
      run_precode <= 1'b0;
      run_gram <= 1'b0;
      run_weight <= 1'b0;
    end else begin
      run_time <= slot_busy && slot_more ? slot_time + 3'd1 : 3'd0;
      run_precode <= slot_precode && slot_more;
      run_gram <= slot_gram && slot_more;
      run_weight <= slot_weight && slot_more;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      run_group <= item_group;
      run_index <= item_index[2:0];
    end
  end

  // SLOT DECODE
  logic [4:0] slot_group;
  logic [2:0] slot_index;
  logic [1:0] slot_k;
  logic       slot_clear;
  logic       slot_last;
  logic       slot_first;

  assign slot_group = frame_start ? item_group : run_group;
  assign slot_index = frame_start ? item_index[2:0] : run_index;

  // row k comes from a GRAM item and steps with the cycle in WEIGHT frames
  assign slot_k = slot_gram ? slot_index[1:0] : slot_time[1:0];
  assign slot_clear = slot_gram ? slot_time == 3'd0 : slot_time[1:0] == 2'd0;
  assign slot_last = slot_gram ? slot_time == 3'd7 : slot_time[1:0] == 2'd3;
  assign slot_first = slot_precode && slot_index[1] && slot_time == 3'd0;

  // BUFFER READS
  logic       read_weight0;
  logic       read_weight1;
  logic       read_channel;
  logic [7:0] weight_read_address;
  logic [7:0] channel_read_address;

  assign read_weight0 = slot_precode && !slot_index[2] && !slot_index[0];
  assign read_weight1 = slot_precode && !slot_index[2] && slot_index[0];
  assign read_channel = slot_gram || (slot_weight && slot_time[1:0] == 2'd0);
  assign weight_read_address = {slot_group, slot_time};
  assign channel_read_address = slot_weight ? {slot_group, slot_index[1:0], slot_time[2]} : {slot_group, slot_time};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight0_load <= 1'b0;
      weight1_load <= 1'b0;
      channel_load <= 1'b0;
    end else begin
      weight0_load <= read_weight0;
      weight1_load <= read_weight1;
      channel_load <= read_channel;
    end
  end

  // PIPELINE CONTROL
  // Index n holds the control of the slot read n cycles earlier.
  logic [5:1]      precode_pipe;
  logic [5:1]      gram_pipe;
  logic [5:1]      weight_pipe;
  logic [5:1]      first_pipe;
  logic [5:1]      zero_pipe;
  logic [5:1]      odd_pipe;
  logic [5:1]      last_pipe;
  logic [5:1]      half_pipe;
  logic [5:1][1:0] k_pipe;
  logic            clear_next;
  logic            buffer_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      precode_pipe <= '0;
      gram_pipe <= '0;
      weight_pipe <= '0;
      first_pipe <= '0;
    end else begin
      precode_pipe <= {precode_pipe[4:1], slot_precode};
      gram_pipe <= {gram_pipe[4:1], slot_gram};
      weight_pipe <= {weight_pipe[4:1], slot_weight};
      first_pipe <= {first_pipe[4:1], slot_first};
    end
  end

  always_ff @(posedge clk) begin
    zero_pipe <= {zero_pipe[4:1], slot_index[2]};
    odd_pipe <= {odd_pipe[4:1], slot_time[0]};
    last_pipe <= {last_pipe[4:1], slot_last};
    half_pipe <= {half_pipe[4:1], slot_time[2]};
    k_pipe <= {k_pipe[4:1], slot_k};
    clear_next <= slot_clear;
    buffer_next <= slot_index[0];
  end

  // Operand selects leave one stage early, and every MAC unit registers its own.
  assign operand_precode = precode_pipe[1];
  assign operand_gram = gram_pipe[1];
  assign operand_weight = weight_pipe[1];
  assign operand_buffer = buffer_next;
  assign operand_k = k_pipe[1];
  assign operand_clear = clear_next;

  assign mul_valid = precode_pipe[2] || gram_pipe[2] || weight_pipe[2];
  assign product_valid = precode_pipe[3] || gram_pipe[3] || weight_pipe[3];
  assign sum_valid = precode_pipe[4] || gram_pipe[4] || weight_pipe[4];
  assign acc_valid = gram_pipe[5] || weight_pipe[5];

  assign out_valid = precode_pipe[5];
  assign out_zero = zero_pipe[5];
  assign out_odd = odd_pipe[5];
  assign out_first = first_pipe[5];

  // RESULT STROBES
  logic write_valid;
  logic round_half;
  logic write_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_capture <= 1'b0;
      round_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      gram_capture <= gram_pipe[5] && last_pipe[5];
      round_valid <= weight_pipe[5] && last_pipe[5];
      write_valid <= round_valid;
    end
  end

  always_ff @(posedge clk) begin
    gram_row <= k_pipe[5];
    round_half <= half_pipe[5];
    write_half <= round_half;
  end

  // WEIGHT WRITES
  // The target is taken in the frame's last slot, so that a WEIGHT item in
  // the next frame cannot replace it before the second write.
  logic [4:0] write_group;
  logic [1:0] write_pair;
  logic       write_buffer;
  logic       write_weight0;
  logic       write_weight1;
  logic [7:0] write_address;

  always_ff @(posedge clk) begin
    if (slot_weight && slot_time == 3'd7) begin
      write_group <= run_group;
      write_pair <= run_index[1:0];
      write_buffer <= run_index[2];
    end
  end

  assign write_weight0 = write_valid && !write_buffer;
  assign write_weight1 = write_valid && write_buffer;
  assign write_address = {write_group, write_pair, write_half};

  // SRAM PINS
  assign wbuf0_ce = read_weight0 || write_weight0;
  assign wbuf0_we = write_weight0;
  assign wbuf0_addr = write_weight0 ? write_address : weight_read_address;

  assign wbuf1_ce = read_weight1 || write_weight1;
  assign wbuf1_we = write_weight1;
  assign wbuf1_addr = write_weight1 ? write_address : weight_read_address;

  assign chbuf_ce = read_channel || coef_write;
  assign chbuf_we = coef_write;
  assign chbuf_addr = coef_write ? coef_address : channel_read_address;

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_weight0 && write_weight0)) else $error("weight buffer 0 read and written in one cycle");
      assert (!(read_weight1 && write_weight1)) else $error("weight buffer 1 read and written in one cycle");
      assert (!(read_channel && coef_write)) else $error("channel buffer read and written in one cycle");
      assert (!((is_gram || is_weight) && coef_write)) else $error("GRAM or WEIGHT item while a COEF write is pending");
      assert (!(frame_start && running)) else $error("frame item before the previous frame's last slot");
    end
  end

endmodule
