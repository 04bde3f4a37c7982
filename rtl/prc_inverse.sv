// Inversion of the regularized 4x4 Gram matrix by LDL^H in block floating point.
module prc_inverse (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [53:0]  in_data,
  input  logic [15:0]  in_lambda,
  output logic         in_ready,
  output logic         out_valid,     // a result is held for its broadcast
  input  logic         out_start,     // one-cycle command, element 0 goes on the lanes in the next cycle
  output logic         lane_valid,
  output logic         lane_first,
  output logic [47:0]  lane_data
);

  typedef enum logic [2:0] {
    IDLE,
    SCALE,
    LOAD,
    RUN,
    HOLD,
    STORE
  } state_t;

  typedef enum logic [2:0] {
    PH_UPPER,      // row of U from its pivot reciprocal
    PH_PIVOT,      // pivot of row j
    PH_ROW,        // rest of row j
    PH_WAIT,       // reciprocal of the last pivot
    PH_BDIAG,      // diagonal element of the inverse
    PH_BOFF,       // off-diagonal element of the inverse
    PH_DRAIN
  } phase_t;

  // Operand A sources
  localparam logic [1:0] A_UPPER = 2'd0;
  localparam logic [1:0] A_MANT  = 2'd1;
  localparam logic [1:0] A_ONE   = 2'd2;

  // Writeback shifts
  localparam logic [1:0] WB_FACTOR = 2'd0;   // 22
  localparam logic [1:0] WB_UPPER  = 2'd1;   // 23
  localparam logic [1:0] WB_RESULT = 2'd2;   // 24

  // SLOT MAPS
  function automatic logic [3:0] main_slot(input logic [1:0] row, input logic [1:0] col);
    logic [3:0] start;
    case (row)
      2'd0: start = 4'd0;
      2'd1: start = 4'd4;
      2'd2: start = 4'd7;
      default: start = 4'd9;
    endcase
    return start + {2'b00, col} - {2'b00, row};
  endfunction

  function automatic logic [2:0] upper_slot(input logic [1:0] row, input logic [1:0] col);
    logic [2:0] start;
    case (row)
      2'd0: start = 3'd0;
      2'd1: start = 3'd3;
      default: start = 3'd5;
    endcase
    return start + {1'b0, col} - {1'b0, row} - 3'd1;
  endfunction

  function automatic logic diagonal(input logic [3:0] index);
    return index == 4'd0 || index == 4'd4 || index == 4'd7 || index == 4'd9;
  endfunction

  // INPUT BANK
  logic signed [27:0] bank_re [10];
  logic signed [26:0] bank_im [10];
  logic [3:0]         bank_count;
  logic               bank_full;
  logic               bank_diagonal;     // element at bank_count is on the diagonal
  logic [27:0]        bank_peak;         // OR of the magnitudes, which has the bit length of the largest
  logic [15:0]        lambda_reg;
  logic               accept;
  logic               load_start;
  logic               bank_full_next;
  logic [3:0]         bank_count_next;

  assign accept = in_valid && (bank_count != 4'd0 || in_ready);

  always_comb begin
    bank_count_next = bank_count;
    bank_full_next = bank_full;
    if (load_start) begin
      bank_full_next = 1'b0;
    end
    if (accept) begin
      if (bank_count == 4'd9) begin
        bank_count_next = 4'd0;
        bank_full_next = 1'b1;
      end else begin
        bank_count_next = bank_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_count <= 4'd0;
      bank_full <= 1'b0;
      bank_diagonal <= 1'b1;
      in_ready <= 1'b0;
    end else begin
      bank_count <= bank_count_next;
      bank_full <= bank_full_next;
      bank_diagonal <= diagonal(bank_count_next);
      in_ready <= !bank_full_next && bank_count_next == 4'd0;
    end
  end

  // ARRIVAL REGISTER
  logic               arrive_valid;
  logic               arrive_first;
  logic               arrive_diagonal;
  logic [3:0]         arrive_index;
  logic signed [26:0] arrive_data_re;
  logic signed [26:0] arrive_data_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      arrive_first <= bank_count == 4'd0;
      arrive_diagonal <= bank_diagonal;
      arrive_index <= bank_count;
      arrive_data_re <= signed'(in_data[26:0]);
      arrive_data_im <= signed'(in_data[53:27]);
      if (bank_count == 4'd0) begin
        lambda_reg <= in_lambda;
      end
    end
  end

  // LAMBDA AND PEAK
  logic signed [27:0] arrive_re;
  logic signed [26:0] arrive_im;
  logic signed [27:0] arrive_wide_im;
  logic [27:0]        arrive_mag_re;
  logic [27:0]        arrive_mag_im;
  logic [27:0]        peak_base;

  always_comb begin
    arrive_re = 28'(arrive_data_re);
    arrive_im = arrive_data_im;
    if (arrive_diagonal) begin
      arrive_re = arrive_re + signed'({12'd0, lambda_reg});
      arrive_im = '0;
    end
    arrive_mag_re = arrive_re[27] ? 28'(-arrive_re) : 28'(arrive_re);
    arrive_wide_im = 28'(arrive_im);
    arrive_mag_im = arrive_wide_im[27] ? 28'(-arrive_wide_im) : 28'(arrive_wide_im);
    peak_base = arrive_first ? 28'd0 : bank_peak;
  end

  // The bank is written one cycle after the beat, and the copy also starts one cycle later. A new group can
  // therefore still overwrite the bank while it is copied, because each element is read before its slot is written.
  always_ff @(posedge clk) begin
    if (arrive_valid) begin
      bank_re[arrive_index] <= arrive_re;
      bank_im[arrive_index] <= arrive_im;
      bank_peak <= peak_base | arrive_mag_re | arrive_mag_im;
    end
  end

  // WORKING REGISTERS
  logic signed [23:0] main_re [10];
  logic signed [23:0] main_im [10];
  logic signed [23:0] upper_re [6];
  logic signed [23:0] upper_im [6];
  logic [22:0]        mantissa [4];
  logic [4:0]         exponent [4];
  logic [4:0]         top_exponent;

  // SEQUENCER STATE
  state_t      state;
  phase_t      phase;
  logic [1:0]  row_j;
  logic [1:0]  row_i;
  logic [1:0]  term_k;
  logic        term_t;
  logic        part;
  logic        init_pending;
  logic        back_pass;
  logic        pivot_ready;
  logic        singular;
  logic [3:0]  index;
  logic [4:0]  load_left;
  logic [2:0]  load_right;
  logic [23:0] out_peak;     // OR of the result magnitudes
  logic        lane_release;

  assign load_start = state == IDLE && bank_full;

  // LOAD SHIFT
  logic [4:0]  peak_length;

  always_comb begin
    peak_length = 5'd0;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      if (bank_peak[bit_index]) begin
        peak_length = 5'(bit_index + 1);
      end
    end
  end

  logic signed [27:0] load_re;
  logic signed [27:0] load_im;
  logic signed [23:0] load_re_scaled;
  logic signed [23:0] load_im_scaled;

  assign load_re = index > 4'd9 ? '0 : bank_re[index];
  assign load_im = index > 4'd9 ? '0 : 28'(bank_im[index]);
  assign load_re_scaled = load_right != 3'd0 ? 24'(load_re >>> load_right) : 24'(load_re <<< load_left);
  assign load_im_scaled = load_right != 3'd0 ? 24'(load_im >>> load_right) : 24'(load_im <<< load_left);

  // OPERATION DECODE
  logic        op_valid;
  logic        op_first;
  logic        op_last;
  logic        op_negate;
  logic [4:0]  op_shift;
  logic [1:0]  op_a_source;
  logic [2:0]  op_a_slot;
  logic        op_a_part;
  logic        op_b_one;
  logic [3:0]  op_b_slot;
  logic        op_b_part;
  logic        op_dest_upper;
  logic [3:0]  op_dest_slot;
  logic        op_pivot;
  logic        op_track;
  logic [1:0]  op_writeback;
  logic        conj_x;
  logic        conj_y;
  logic        term_minus;
  logic [1:0]  k_last;
  logic        has_terms;
  logic [1:0]  b_row;
  logic [1:0]  b_col;

  always_comb begin
    op_valid = 1'b0;
    op_first = 1'b0;
    op_last = 1'b0;
    op_negate = 1'b0;
    op_shift = 5'd0;
    op_a_source = A_UPPER;
    op_a_slot = 3'd0;
    op_a_part = term_t;
    op_b_one = 1'b0;
    op_b_slot = 4'd0;
    op_b_part = part ^ term_t;
    op_dest_upper = 1'b0;
    op_dest_slot = 4'd0;
    op_pivot = 1'b0;
    op_track = 1'b0;
    op_writeback = WB_FACTOR;
    conj_x = 1'b0;
    conj_y = 1'b0;
    term_minus = 1'b0;
    k_last = 2'd3;
    has_terms = 1'b1;
    b_row = term_k;
    b_col = row_j;

    if (state == RUN) begin
      case (phase)
        PH_UPPER: begin
          op_valid = 1'b1;
          op_first = 1'b1;
          op_last = 1'b1;
          op_a_source = A_MANT;
          op_b_slot = main_slot(row_j - 2'd1, row_i);
          op_b_part = part;
          op_dest_upper = 1'b1;
          op_dest_slot = {1'b0, upper_slot(row_j - 2'd1, row_i)};
          op_writeback = WB_UPPER;
        end
        PH_PIVOT, PH_ROW: begin
          op_valid = 1'b1;
          conj_x = 1'b1;
          k_last = row_j - 2'd1;
          has_terms = row_j != 2'd0;
          op_dest_slot = main_slot(row_j, row_i);
          op_pivot = phase == PH_PIVOT;
          op_shift = exponent[term_k];
          op_a_slot = upper_slot(term_k, row_j);
          op_b_slot = main_slot(term_k, row_i);
        end
        PH_BDIAG: begin
          op_valid = 1'b1;
          conj_y = 1'b1;
          has_terms = row_j != 2'd3;
          op_dest_slot = main_slot(row_j, row_j);
          op_track = 1'b1;
          op_writeback = WB_RESULT;
          op_shift = exponent[row_j] + 5'd2;
          op_a_slot = upper_slot(row_j, term_k);
          op_b_slot = main_slot(row_j, term_k);
        end
        PH_BOFF: begin
          op_valid = 1'b1;
          op_first = term_k == row_i + 2'd1 && !term_t;
          op_dest_slot = main_slot(row_i, row_j);
          op_track = 1'b1;
          op_writeback = WB_RESULT;
          op_shift = exponent[row_i] + 5'd2;
          op_a_slot = upper_slot(row_i, term_k);
          if (term_k > row_j) begin
            conj_y = 1'b1;
            b_row = row_j;
            b_col = term_k;
          end
          op_b_slot = main_slot(b_row, b_col);
        end
        default: begin
        end
      endcase

      // Sign of the product term within the complex product
      case ({part, term_t})
        2'b00: term_minus = 1'b0;
        2'b01: term_minus = !(conj_x ^ conj_y);
        2'b10: term_minus = conj_y;
        default: term_minus = conj_x;
      endcase

      if (phase != PH_UPPER) begin
        op_negate = !term_minus;
        op_last = term_k == k_last && term_t;
      end

      // The initial value of a chain passes through the multiplier as a product with 1, so that every
      // operation takes the same path to the accumulator.
      if (init_pending && (phase == PH_PIVOT || phase == PH_ROW || phase == PH_BDIAG)) begin
        op_first = 1'b1;
        op_last = !has_terms;
        op_negate = 1'b0;
        op_a_part = 1'b0;
        if (phase == PH_BDIAG) begin
          op_a_source = A_MANT;
          op_b_one = 1'b1;
          op_shift = exponent[row_j] - top_exponent + 5'd22;
        end else begin
          op_a_source = A_ONE;
          op_b_slot = main_slot(row_j, row_i);
          op_b_part = part;
          op_shift = 5'd22;
        end
      end
    end
  end

  // HAZARDS
  logic        s1_valid;
  logic        s1_last;
  logic        s1_dest_upper;
  logic [3:0]  s1_dest_slot;
  logic        s1_part;
  logic        s2_valid;
  logic        s2_last;
  logic        s2_dest_upper;
  logic [3:0]  s2_dest_slot;
  logic        s2_part;
  logic        s3_valid;
  logic        s3_last;
  logic        s3_dest_upper;
  logic [3:0]  s3_dest_slot;
  logic        s3_part;
  logic        wb_valid;
  logic        wb_dest_upper;
  logic [3:0]  wb_dest_slot;
  logic        wb_part;
  logic        reads_upper;
  logic        reads_main;
  logic        hazard;
  logic        issue;
  logic        advance;
  logic        pivot_bad;

  // DECODED OPERATION
  logic        d_valid;
  logic        d_first;
  logic        d_last;
  logic        d_negate;
  logic [4:0]  d_shift;
  logic [1:0]  d_a_source;
  logic [2:0]  d_a_slot;
  logic        d_a_part;
  logic [1:0]  d_mant_row;
  logic        d_b_one;
  logic [3:0]  d_b_slot;
  logic        d_b_part;
  logic        d_dest_upper;
  logic [3:0]  d_dest_slot;
  logic        d_part;
  logic        d_pivot;
  logic        d_track;
  logic [1:0]  d_writeback;

  assign advance = op_valid && (!d_valid || issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else if (state != RUN || pivot_bad) begin
      d_valid <= 1'b0;
    end else if (advance) begin
      d_valid <= 1'b1;
    end else if (issue) begin
      d_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      d_first <= op_first;
      d_last <= op_last;
      d_negate <= op_negate;
      d_shift <= op_shift;
      d_a_source <= op_a_source;
      d_a_slot <= op_a_slot;
      d_a_part <= op_a_part;
      d_mant_row <= phase == PH_UPPER ? row_j - 2'd1 : row_j;
      d_b_one <= op_b_one;
      d_b_slot <= op_b_slot;
      d_b_part <= op_b_part;
      d_dest_upper <= op_dest_upper;
      d_dest_slot <= op_dest_slot;
      d_part <= part;
      d_pivot <= op_pivot;
      d_track <= op_track;
      d_writeback <= op_writeback;
    end
  end

  // An operation waits while any chain in flight still has to write a component that it reads.
  function automatic logic conflict(input logic valid, input logic dest_upper, input logic [3:0] dest_slot,
                                    input logic dest_part, input logic [4:0] upper_read, input logic [5:0] main_read);
    logic upper_hit;
    logic main_hit;
    upper_hit = dest_upper && upper_read[4] && {dest_slot[2:0], dest_part} == upper_read[3:0];
    main_hit = !dest_upper && main_read[5] && {dest_slot, dest_part} == main_read[4:0];
    return valid && (upper_hit || main_hit);
  endfunction

  logic [4:0] upper_read;
  logic [5:0] main_read;

  assign reads_upper = d_a_source == A_UPPER;
  assign reads_main = !d_b_one;
  assign upper_read = {reads_upper, d_a_slot, d_a_part};
  assign main_read = {reads_main, d_b_slot, d_b_part};
  assign hazard = conflict(s1_valid, s1_dest_upper, s1_dest_slot, s1_part, upper_read, main_read) ||
                  conflict(s2_valid, s2_dest_upper, s2_dest_slot, s2_part, upper_read, main_read) ||
                  conflict(s3_valid, s3_dest_upper, s3_dest_slot, s3_part, upper_read, main_read) ||
                  conflict(wb_valid, wb_dest_upper, wb_dest_slot, wb_part, upper_read, main_read);
  assign issue = d_valid && !hazard;

  // OPERAND READ
  logic signed [23:0] read_a;
  logic signed [23:0] read_b;

  always_comb begin
    case (d_a_source)
      A_UPPER: begin
        if (d_a_slot > 3'd5) begin
          read_a = '0;
        end else begin
          read_a = d_a_part ? upper_im[d_a_slot] : upper_re[d_a_slot];
        end
      end
      A_MANT: read_a = {1'b0, mantissa[d_mant_row]};
      default: read_a = 24'sd1;
    endcase
    if (d_b_one) begin
      read_b = 24'sd1;
    end else if (d_b_slot > 4'd9) begin
      read_b = '0;
    end else begin
      read_b = d_b_part ? main_im[d_b_slot] : main_re[d_b_slot];
    end
  end

  // MULTIPLY AND ACCUMULATE PIPELINE
  logic signed [24:0] s1_a;             // operand A with the sign of the term
  logic signed [23:0] s1_b;
  logic               s1_first;
  logic [4:0]         s1_shift;
  logic               s1_pivot;
  logic               s1_track;
  logic [1:0]         s1_writeback;
  logic signed [31:0] s2_digit0;
  logic signed [31:0] s2_digit1;
  logic signed [31:0] s2_digit2;
  logic signed [30:0] s2_digit3;
  logic               s2_first;
  logic [4:0]         s2_shift;
  logic               s2_pivot;
  logic               s2_track;
  logic [1:0]         s2_writeback;
  logic signed [55:0] s3_product;       // shifted by whole bytes
  logic               s3_first;
  logic [2:0]         s3_shift;         // rest of the shift
  logic               s3_pivot;
  logic               s3_track;
  logic [1:0]         s3_writeback;
  logic signed [55:0] accumulator;
  logic               wb_pivot;
  logic               wb_track;
  logic [1:0]         wb_writeback;
  logic signed [47:0] product;
  logic signed [55:0] shifted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      wb_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      wb_valid <= s3_valid && s3_last;
    end
  end

  always_ff @(posedge clk) begin
    s1_a <= d_negate ? -25'(read_a) : 25'(read_a);
    s1_b <= read_b;
    s1_first <= d_first;
    s1_last <= d_last;
    s1_shift <= d_shift;
    s1_dest_upper <= d_dest_upper;
    s1_dest_slot <= d_dest_slot;
    s1_part <= d_part;
    s1_pivot <= d_pivot;
    s1_track <= d_track;
    s1_writeback <= d_writeback;
  end

  // Stage 1: products with four digits of operand B
  always_ff @(posedge clk) begin
    s2_digit0 <= s1_a * signed'({1'b0, s1_b[5:0]});
    s2_digit1 <= s1_a * signed'({1'b0, s1_b[11:6]});
    s2_digit2 <= s1_a * signed'({1'b0, s1_b[17:12]});
    s2_digit3 <= s1_a * signed'(s1_b[23:18]);
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_shift <= s1_shift;
    s2_dest_upper <= s1_dest_upper;
    s2_dest_slot <= s1_dest_slot;
    s2_part <= s1_part;
    s2_pivot <= s1_pivot;
    s2_track <= s1_track;
    s2_writeback <= s1_writeback;
  end

  // Stage 2: full product, shifted by bytes
  assign product = (48'(s2_digit3) <<< 18) + (48'(s2_digit2) <<< 12) + (48'(s2_digit1) <<< 6) + 48'(s2_digit0);

  always_ff @(posedge clk) begin
    s3_product <= 56'(product) <<< {s2_shift[4:3], 3'd0};
    s3_first <= s2_first;
    s3_last <= s2_last;
    s3_shift <= s2_shift[2:0];
    s3_dest_upper <= s2_dest_upper;
    s3_dest_slot <= s2_dest_slot;
    s3_part <= s2_part;
    s3_pivot <= s2_pivot;
    s3_track <= s2_track;
    s3_writeback <= s2_writeback;
  end

  // Stage 3: shift and accumulate, wrapping at 56 bits
  assign shifted = s3_product <<< s3_shift;

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      accumulator <= s3_first ? shifted : accumulator + shifted;
    end
    wb_dest_upper <= s3_dest_upper;
    wb_dest_slot <= s3_dest_slot;
    wb_part <= s3_part;
    wb_pivot <= s3_pivot;
    wb_track <= s3_track;
    wb_writeback <= s3_writeback;
  end

  // Stage 4: scale and saturate
  logic signed [55:0] wb_shifted;
  logic signed [23:0] wb_value;
  logic               track_valid;
  logic signed [23:0] track_value;
  logic [23:0]        track_magnitude;

  always_comb begin
    case (wb_writeback)
      WB_FACTOR: wb_shifted = accumulator >>> 22;
      WB_UPPER: wb_shifted = accumulator >>> 23;
      default: wb_shifted = accumulator >>> 24;
    endcase
    if (wb_shifted > 56'sd8388607) begin
      wb_value = 24'sh7fffff;
    end else if (wb_shifted < -56'sd8388608) begin
      wb_value = 24'sh800000;
    end else begin
      wb_value = wb_shifted[23:0];
    end
  end

  // RESULT PEAK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_valid <= 1'b0;
    end else begin
      track_valid <= wb_valid && wb_track;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_valid && wb_track) begin
      track_value <= wb_value;
    end
  end

  assign track_magnitude = track_value[23] ? 24'(-track_value) : 24'(track_value);

  // RECIPROCAL
  logic        recip_start;
  logic        recip_done;
  logic [4:0]  recip_exponent;
  logic [22:0] recip_mantissa;
  logic [1:0]  pivot_row;

  assign pivot_bad = wb_valid && wb_pivot && (wb_value[23] || wb_value == 24'sd0);
  assign recip_start = wb_valid && wb_pivot && !pivot_bad && state == RUN;

  prc_recip u_recip (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (recip_start),
    .pivot    (wb_value[22:0]),
    .done     (recip_done),
    .exponent (recip_exponent),
    .mantissa (recip_mantissa)
  );

  // REGISTER FILE WRITES
  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      main_re[index] <= load_re_scaled;
      main_im[index] <= diagonal(index) ? 24'sd0 : load_im_scaled;
    end else if (wb_valid) begin
      if (wb_dest_upper) begin
        if (wb_part) begin
          upper_im[wb_dest_slot[2:0]] <= wb_value;
        end else begin
          upper_re[wb_dest_slot[2:0]] <= wb_value;
        end
      end else begin
        if (wb_part) begin
          main_im[wb_dest_slot] <= wb_value;
        end else begin
          main_re[wb_dest_slot] <= wb_value;
        end
      end
    end
    if (recip_done) begin
      mantissa[pivot_row] <= recip_mantissa;
      exponent[pivot_row] <= recip_exponent;
    end
  end

  // SEQUENCER
  logic       chain_done;
  logic [4:0] exponent_max;
  logic       drained;

  always_comb begin
    exponent_max = exponent[0];
    for (int row = 1; row < 4; row++) begin
      if (exponent[row] > exponent_max) begin
        exponent_max = exponent[row];
      end
    end
  end

  assign chain_done = advance && op_last;
  assign drained = !s1_valid && !s2_valid && !s3_valid && !wb_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      out_valid <= 1'b0;
      pivot_ready <= 1'b0;
      singular <= 1'b0;
    end else begin
      if (lane_release) begin
        out_valid <= 1'b0;
      end
      if (recip_done) begin
        pivot_ready <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (bank_full) begin
            state <= SCALE;
          end
        end
        SCALE: begin
          state <= LOAD;
        end
        LOAD: begin
          if (index == 4'd9) begin
            state <= RUN;
            singular <= 1'b0;
          end
        end
        RUN: begin
          if (pivot_bad) begin
            singular <= 1'b1;
            state <= HOLD;
          end else if (phase == PH_DRAIN && drained && !d_valid) begin
            state <= HOLD;
          end
          if (advance && phase == PH_PIVOT && init_pending) begin
            pivot_ready <= 1'b0;
          end
        end
        HOLD: begin
          if (!out_valid) begin
            state <= STORE;
          end
        end
        STORE: begin
          if (index == 4'd9) begin
            state <= IDLE;
            out_valid <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        index <= 4'd0;
      end
      SCALE: begin
        if (peak_length > 5'd23) begin
          load_right <= 3'(peak_length - 5'd23);
          load_left <= 5'd0;
        end else begin
          load_right <= 3'd0;
          load_left <= 5'd23 - peak_length;
        end
      end
      LOAD: begin
        index <= index + 4'd1;
        phase <= PH_PIVOT;
        row_j <= 2'd0;
        row_i <= 2'd0;
        part <= 1'b0;
        term_k <= 2'd0;
        term_t <= 1'b0;
        init_pending <= 1'b1;
        back_pass <= 1'b0;
        out_peak <= 24'd0;
      end
      HOLD: begin
        index <= 4'd0;
      end
      STORE: begin
        index <= index + 4'd1;
      end
      default: begin
      end
    endcase

    if (track_valid) begin
      out_peak <= out_peak | track_magnitude;
    end

    if (state == RUN) begin
      if (advance && !op_last) begin
        if (init_pending) begin
          init_pending <= 1'b0;
        end else if (!term_t) begin
          term_t <= 1'b1;
        end else begin
          term_t <= 1'b0;
          term_k <= term_k + 2'd1;
        end
      end

      if (chain_done) begin
        term_t <= 1'b0;
        case (phase)
          PH_UPPER: begin
            if (!part) begin
              part <= 1'b1;
            end else if (row_i != 2'd3) begin
              part <= 1'b0;
              row_i <= row_i + 2'd1;
            end else begin
              part <= 1'b0;
              row_i <= row_j;
              phase <= PH_PIVOT;
              init_pending <= 1'b1;
              term_k <= 2'd0;
            end
          end
          PH_PIVOT: begin
            if (row_j == 2'd0) begin
              row_j <= 2'd1;
              phase <= PH_WAIT;
            end else if (row_j == 2'd3) begin
              back_pass <= 1'b1;
              phase <= PH_WAIT;
            end else begin
              row_i <= row_j + 2'd1;
              part <= 1'b0;
              phase <= PH_ROW;
              init_pending <= 1'b1;
              term_k <= 2'd0;
            end
          end
          PH_ROW: begin
            init_pending <= 1'b1;
            term_k <= 2'd0;
            if (!part) begin
              part <= 1'b1;
            end else if (row_i != 2'd3) begin
              part <= 1'b0;
              row_i <= row_i + 2'd1;
            end else begin
              part <= 1'b0;
              row_j <= row_j + 2'd1;
              phase <= PH_WAIT;
            end
          end
          PH_BDIAG: begin
            if (row_j == 2'd0) begin
              phase <= PH_DRAIN;
            end else begin
              phase <= PH_BOFF;
              row_i <= row_j - 2'd1;
              part <= 1'b0;
              term_k <= row_j;
            end
          end
          PH_BOFF: begin
            if (!part) begin
              part <= 1'b1;
              term_k <= row_i + 2'd1;
            end else if (row_i != 2'd0) begin
              part <= 1'b0;
              row_i <= row_i - 2'd1;
              term_k <= row_i;
            end else begin
              part <= 1'b0;
              row_j <= row_j - 2'd1;
              row_i <= row_j - 2'd1;
              phase <= PH_BDIAG;
              init_pending <= 1'b1;
              term_k <= row_j;
            end
          end
          default: begin
          end
        endcase
      end

      if (phase == PH_WAIT && pivot_ready) begin
        if (back_pass) begin
          phase <= PH_BDIAG;
          row_j <= 2'd3;
          init_pending <= 1'b1;
          term_k <= 2'd3;
          top_exponent <= exponent_max;
        end else begin
          phase <= PH_UPPER;
          row_i <= row_j;
          part <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && phase == PH_PIVOT && init_pending) begin
      pivot_row <= row_j;
    end
  end

  // OUTPUT
  logic [4:0]         result_length;
  logic signed [23:0] store_re;
  logic signed [23:0] store_im;
  logic               store_zero;
  logic signed [23:0] result_re;
  logic signed [23:0] result_im;

  always_comb begin
    result_length = 5'd0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (out_peak[bit_index]) begin
        result_length = 5'(bit_index + 1);
      end
    end
  end

  assign store_zero = singular || out_peak == 24'd0;

  assign result_re = index > 4'd9 ? '0 : main_re[index];
  assign result_im = index > 4'd9 ? '0 : main_im[index];

  always_comb begin
    if (store_zero) begin
      store_re = '0;
      store_im = '0;
    end else if (result_length == 5'd24) begin
      store_re = result_re >>> 1;
      store_im = result_im >>> 1;
    end else begin
      store_re = result_re <<< (5'd23 - result_length);
      store_im = result_im <<< (5'd23 - result_length);
    end
  end

  logic [47:0] result [10];

  for (genvar element = 0; element < 10; element++) begin : gen_store
    always_ff @(posedge clk) begin
      if (state == STORE && index == 4'(element)) begin
        result[element] <= {store_im, store_re};
      end
    end
  end

  // BROADCAST
  // One element a cycle from the output register onto the root's inverse
  // lanes, which are zero between broadcasts. The result is released with
  // element 9.
  logic [3:0]  lane_count;         // element on the lanes
  logic [3:0]  lane_next;
  logic        lane_send;
  logic [47:0] lane_element;

  assign lane_release = lane_valid && lane_count == 4'd9;
  assign lane_send = rst_n && (out_start || (lane_valid && !lane_release));
  assign lane_next = out_start ? 4'd0 : lane_count + 4'd1;

  always_comb begin
    lane_element = result[0];
    for (int element = 1; element < 10; element++) begin
      if (lane_next == 4'(element)) begin
        lane_element = result[element];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_first <= 1'b0;
      lane_count <= 4'd0;
    end else begin
      lane_valid <= lane_send;
      lane_first <= out_start;
      if (lane_send) begin
        lane_count <= lane_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane_send) begin
      lane_data <= lane_element;
    end else begin
      lane_data <= '0;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (out_start) begin
        assert (out_valid && !lane_valid) else $error("broadcast started without a held result");
      end
      if (lane_valid) begin
        assert (out_valid) else $error("result released during its broadcast");
      end
      if (state == STORE) begin
        assert (!lane_valid) else $error("result overwritten during its broadcast");
      end
    end
  end

endmodule
