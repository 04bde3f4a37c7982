// Stream parser, group tables and ready logic at the west end of the spine.
module prc_ingress (
  input  logic        clk,
  input  logic        rst_n,              // top logic reset
  input  logic        pin_rst_n,          // reset pin, clears the registered outputs a cycle early

  input  logic        lyr_valid,
  output logic        lyr_ready,
  input  logic [63:0] lyr_data,
  input  logic        lyr_last,

  input  logic        coef_valid,
  output logic        coef_ready,
  input  logic [63:0] coef_data,
  input  logic        coef_last,

  output logic        sts_stale,
  output logic        sts_error,

  input  logic [2:0]  phase,
  input  logic        grant,              // in phase 4: the next frame is granted to precoding
  input  logic        precode_launch,     // PRECODE item leaves for the root
  output logic        symbol_open,
  output logic        subcarrier_ready,   // both beats held in the next cycle

  output logic [4:0]  sub_group,
  output logic        sub_zero,
  output logic        sub_first,

  output logic        coef_head_valid,
  output logic        coef_next_valid,
  input  logic        coef_pop,           // COEF item leaves for the root, the head is popped

  output logic [63:0] item_data,          // next bus item, loaded in the cycle its launch is decided
  output logic [4:0]  item_group,
  output logic [6:0]  item_index,
  output logic        item_complete,

  output logic        config_start,
  output logic        swap,
  output logic        srs_accept,
  output logic [4:0]  srs_group,
  input  logic        srs_group_busy,
  input  logic [31:0] formed,
  input  logic [4:0]  lambda_group,
  output logic [15:0] lambda
);

  localparam logic [3:0] TYPE_CONFIG = 4'd1;
  localparam logic [3:0] TYPE_SYMBOL = 4'd2;
  localparam logic [3:0] TYPE_SRS    = 4'd3;

  typedef enum logic [2:0] {
    L_HEADER,
    L_DECODE,
    L_CONFIG,
    L_SYMBOL,
    L_DROP
  } layer_mode_t;

  typedef enum logic [2:0] {
    C_HEADER,
    C_HOLD,
    C_WAIT,
    C_STREAM,
    C_DROP
  } coef_mode_t;

  // GROUP TABLES
  logic [8:0]  idle_first [32];
  logic [8:0]  idle_last [32];
  logic [15:0] idle_lambda [32];
  logic [7:0]  idle_slot;
  logic [5:0]  idle_count;
  logic        idle_configured;
  logic [31:0] idle_mask;

  logic [8:0]  active_first [32];
  logic [8:0]  active_last [32];
  logic [7:0]  active_slot;
  logic [5:0]  active_count;
  logic        active_configured;

  always_comb begin
    for (int g = 0; g < 32; g++) begin
      idle_mask[g] = 6'(g) < idle_count;
    end
  end

  assign lambda = idle_lambda[lambda_group];

  // LAYER STREAM
  layer_mode_t lmode;
  layer_mode_t lmode_next;
  logic        lyr_xfer;
  logic        lyr_ready_next;
  logic        beat0_take;
  logic        beat1_take;

  logic [3:0]  head_type;
  logic [7:0]  head_slot;
  logic [5:0]  head_count;
  logic [8:0]  head_first_prb;
  logic [8:0]  head_prb_count;
  logic        head_start;
  logic        head_last;

  logic        decode;
  logic        config_size_ok;
  logic        symbol_ok;
  logic        symbol_good;
  logic        all_formed;
  logic [31:0] accept_mask;
  logic        can_swap;
  logic        stale_event;
  logic        layer_error;

  logic        held0;
  logic        held1;
  logic [63:0] beat0;
  logic [63:0] beat1;
  logic [8:0]  cur_prb;
  logic [3:0]  cur_sub;
  logic [8:0]  last_prb;
  logic        sub_final;

  assign lyr_xfer = lyr_valid && lyr_ready;
  assign beat0_take = lmode == L_SYMBOL && lyr_xfer && !held0;
  assign beat1_take = lmode == L_SYMBOL && lyr_xfer && held0;
  assign sub_final = cur_prb == last_prb && cur_sub == 4'd11;

  // Header decode
  assign decode = lmode == L_DECODE;
  assign config_size_ok = head_count != 6'd0 && head_count <= 6'd32;
  assign symbol_ok = head_first_prb == 9'd0 && head_prb_count != 9'd0 && head_prb_count <= 9'd273;
  assign symbol_good = decode && head_type == TYPE_SYMBOL && symbol_ok;
  // An acceptance clears its group's flag a cycle after it is decided, so a
  // swap decoded in that cycle must not count the group as formed.
  assign all_formed = &((formed & ~accept_mask) | ~idle_mask);
  assign can_swap = idle_configured && idle_slot == head_slot && all_formed;
  assign config_start = decode && head_type == TYPE_CONFIG;
  assign swap = symbol_good && head_start && can_swap;
  assign stale_event = symbol_good && head_start && !can_swap;
  assign symbol_open = lmode == L_SYMBOL || (symbol_good && !head_last);
  assign subcarrier_ready = held0 && (held1 || beat1_take);

  // CONFIG beats are checked one cycle after they arrive
  logic        cfg_valid;
  logic [5:0]  cfg_index;
  logic [5:0]  cfg_count;
  logic [8:0]  cfg_first;
  logic [8:0]  cfg_last_prb;
  logic [15:0] cfg_lambda;
  logic        cfg_is_last;
  logic        cfg_live;
  logic        cfg_check;
  logic        cfg_bad;
  logic        cfg_final;
  logic        cfg_write;
  logic        cfg_error;

  assign cfg_check = cfg_valid && cfg_live && cfg_index < idle_count;
  assign cfg_bad = cfg_first > cfg_last_prb || cfg_last_prb > 9'd272;
  assign cfg_final = cfg_index == idle_count - 6'd1;
  assign cfg_write = cfg_check && !cfg_bad;
  assign cfg_error = cfg_check && (cfg_bad || cfg_final != cfg_is_last);

  always_comb begin
    lmode_next = lmode;
    layer_error = 1'b0;
    case (lmode)
      L_HEADER: begin
        if (lyr_xfer) begin
          lmode_next = L_DECODE;
        end
      end
      L_DECODE: begin
        lmode_next = head_last ? L_HEADER : L_DROP;
        layer_error = 1'b1;
        if (head_type == TYPE_CONFIG && config_size_ok) begin
          layer_error = head_last;
          lmode_next = head_last ? L_HEADER : L_CONFIG;
        end else if (head_type == TYPE_SYMBOL && symbol_ok) begin
          layer_error = head_last;
          lmode_next = head_last ? L_HEADER : L_SYMBOL;
        end
      end
      L_SYMBOL: begin
        if (lyr_xfer) begin
          if (lyr_last) begin
            lmode_next = L_HEADER;
            layer_error = !(held0 && sub_final);
          end else if (held0 && sub_final) begin
            lmode_next = L_DROP;
            layer_error = 1'b1;
          end
        end
      end
      default: begin
        if (lyr_xfer && lyr_last) begin
          lmode_next = L_HEADER;
        end
      end
    endcase
    if (cfg_error) begin
      layer_error = 1'b1;
    end
  end

  // Sample beats are taken only in the window of a granted frame, headers and
  // CONFIG beats whenever the ingress can take them.
  always_comb begin
    case (lmode_next)
      L_HEADER,
      L_CONFIG,
      L_DROP: lyr_ready_next = 1'b1;
      L_SYMBOL: lyr_ready_next = (phase == 3'd4 && grant) || (phase == 3'd5 && beat0_take);
      default: lyr_ready_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lmode <= L_HEADER;
      held0 <= 1'b0;
      held1 <= 1'b0;
      sub_first <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_live <= 1'b0;
      idle_configured <= 1'b0;
      active_configured <= 1'b0;
    end else begin
      lmode <= lmode_next;
      cfg_valid <= lmode == L_CONFIG && lyr_xfer;

      if (beat0_take && !lyr_last) begin
        held0 <= 1'b1;
      end
      if (beat1_take) begin
        held1 <= 1'b1;
      end
      if (precode_launch) begin
        held0 <= 1'b0;
        held1 <= 1'b0;
        sub_first <= 1'b0;
      end

      if (cfg_error) begin
        cfg_live <= 1'b0;
      end
      if (cfg_write && cfg_final && cfg_is_last) begin
        idle_configured <= 1'b1;
      end

      if (config_start) begin
        idle_configured <= 1'b0;
        cfg_live <= config_size_ok && !head_last;
      end
      if (symbol_good) begin
        sub_first <= 1'b1;
      end
      if (swap) begin
        active_configured <= 1'b1;
        idle_configured <= 1'b0;
      end
    end
  end

  // Wide captures load whenever the stream may transfer, so that only their
  // valid bits wait for the late stream inputs.
  always_ff @(posedge clk) begin
    if (lmode == L_HEADER && lyr_ready) begin
      head_type <= lyr_data[3:0];
      head_slot <= lyr_data[15:8];
      head_count <= lyr_data[21:16];
      head_first_prb <= lyr_data[32:24];
      head_prb_count <= lyr_data[48:40];
      head_start <= lyr_data[56];
      head_last <= lyr_last;
    end

    if (lmode == L_CONFIG && lyr_xfer) begin
      cfg_count <= cfg_count == 6'd63 ? cfg_count : cfg_count + 6'd1;
    end
    if (lmode == L_CONFIG && lyr_ready) begin
      cfg_index <= cfg_count;
      cfg_first <= lyr_data[8:0];
      cfg_last_prb <= lyr_data[24:16];
      cfg_lambda <= lyr_data[47:32];
      cfg_is_last <= lyr_last;
    end
    if (config_start) begin
      cfg_count <= 6'd0;
      idle_slot <= head_slot;
      idle_count <= head_count;
    end

    if (lmode == L_SYMBOL && lyr_ready && !held0) begin
      beat0 <= lyr_data;
    end
    if (lmode == L_SYMBOL && lyr_ready && held0) begin
      beat1 <= lyr_data;
    end

    // The position rests at PRB 0 outside a SYMBOL packet, so that the group
    // lookup already compares PRB 0 while the next header is decoded.
    if (precode_launch) begin
      cur_sub <= cur_sub == 4'd11 ? 4'd0 : cur_sub + 4'd1;
      cur_prb <= cur_sub == 4'd11 ? cur_prb + 9'd1 : cur_prb;
    end
    if (lmode != L_SYMBOL) begin
      cur_sub <= 4'd0;
      cur_prb <= 9'd0;
    end
    if (symbol_good) begin
      last_prb <= head_prb_count - 9'd1;
    end
  end

  // GROUP TABLE WRITES
  always_ff @(posedge clk) begin
    for (int g = 0; g < 32; g++) begin
      if (cfg_write && cfg_index[4:0] == 5'(g)) begin
        idle_first[g] <= cfg_first;
        idle_last[g] <= cfg_last_prb;
        idle_lambda[g] <= cfg_lambda;
      end
      if (swap) begin
        active_first[g] <= idle_first[g];
        active_last[g] <= idle_last[g];
      end
    end
    if (swap) begin
      active_slot <= idle_slot;
      active_count <= idle_count;
    end
  end

  // SUBCARRIER GROUP LOOKUP
  // After a header accepted in phase 3, the first subcarrier is decided two
  // cycles after the decode, too early for a new table to pass both lookup
  // stages. A swap therefore loads the hits for PRB 0 of the incoming table
  // at once, which are the groups whose first PRB is 0.
  logic [31:0] hit;
  logic [4:0]  hit_group;
  logic        hit_any;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 32; g++) begin
      if (swap) begin
        hit[g] <= idle_mask[g] && idle_first[g] == 9'd0;
      end else begin
        hit[g] <= active_configured && 6'(g) < active_count
                  && cur_prb >= active_first[g] && cur_prb <= active_last[g];
      end
    end
  end

  always_comb begin
    hit_group = 5'd0;
    hit_any = 1'b0;
    for (int g = 31; g >= 0; g--) begin
      if (hit[g]) begin
        hit_group = 5'(g);
        hit_any = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    sub_group <= hit_group;
    sub_zero <= !hit_any;
  end

  // COEFFICIENT STREAM
  coef_mode_t  cmode;
  coef_mode_t  cmode_next;
  logic        coef_xfer;
  logic        coef_ready_next;
  logic        coef_error;

  logic [63:0] cin_data;      // holding register for headers, one-cycle stage for beats
  logic        cin_last;
  logic        cin_beat;
  logic [6:0]  cin_index;
  logic [6:0]  beat_count;
  logic [4:0]  stream_group;

  logic [7:0]  hold_slot;
  logic [4:0]  hold_group;
  logic [7:0]  reference_slot;
  logic [7:0]  slot_distance;
  logic        reference_known;
  logic        hold_is_srs;
  logic        hold_new;
  logic        hold_accept;
  logic        hold_drop;
  logic        cancel;
  logic        push;
  logic        beat_error;

  assign coef_xfer = coef_valid && coef_ready;
  assign hold_slot = cin_data[15:8];
  assign hold_group = cin_data[20:16];
  assign hold_is_srs = cin_data[3:0] == TYPE_SRS;

  // Rule 2 comparison against the reference slot
  assign reference_known = idle_configured || active_configured;
  assign reference_slot = idle_configured ? idle_slot : active_slot;
  assign slot_distance = hold_slot - reference_slot;
  assign hold_accept = idle_configured && slot_distance == 8'd0 && {1'b0, hold_group} < idle_count;
  assign hold_drop = reference_known && !hold_accept && (slot_distance == 8'd0 || slot_distance[7]);

  // A CONFIG header cancels the packet in flight, with its beats still here
  assign cancel = config_start;
  assign push = cin_beat && !cancel;
  assign beat_error = push && (cin_last != (cin_index == 7'd127));

  always_comb begin
    cmode_next = cmode;
    coef_error = beat_error;
    case (cmode)
      C_HEADER: begin
        if (coef_xfer) begin
          cmode_next = C_HOLD;
        end
      end
      // A header waits while a layer header is decoded, so that a set change
      // and an acceptance never meet in one cycle. A header with last shows its
      // fault when it is taken, and gives no second pulse when it is decided.
      C_HOLD: begin
        if (!hold_is_srs) begin
          cmode_next = cin_last ? C_HEADER : C_DROP;
          coef_error = 1'b1;
        end else begin
          coef_error = hold_new && cin_last;
          if (!decode && hold_accept) begin
            cmode_next = cin_last ? C_HEADER : C_WAIT;
          end else if (!decode && hold_drop) begin
            cmode_next = cin_last ? C_HEADER : C_DROP;
            coef_error = hold_new || !cin_last;
          end
        end
      end
      C_WAIT: begin
        if (cancel) begin
          cmode_next = C_DROP;
        end else if (!srs_group_busy) begin
          cmode_next = C_STREAM;
        end
      end
      C_STREAM: begin
        if (coef_xfer && coef_last) begin
          cmode_next = C_HEADER;
        end else if (cancel || (coef_xfer && beat_count == 7'd127)) begin
          cmode_next = C_DROP;
        end
      end
      default: begin
        if (coef_xfer && coef_last) begin
          cmode_next = C_HEADER;
        end
      end
    endcase
  end

  // COEFFICIENT QUEUE
  localparam int QUEUE_DEPTH = 8;

  logic [63:0] queue_data [QUEUE_DEPTH];
  logic [6:0]  queue_index [QUEUE_DEPTH];
  logic [4:0]  queue_group [QUEUE_DEPTH];
  logic        queue_complete [QUEUE_DEPTH];
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer;
  logic [3:0]  queue_count;
  logic        room;

  assign coef_head_valid = queue_count != 4'd0;
  assign coef_next_valid = queue_count > 4'd1;

  // Counts the beat in the holding stage and one more that may arrive now
  assign room = {1'b0, queue_count} + {4'd0, cin_beat} + {4'd0, coef_ready} < 5'(QUEUE_DEPTH);

  // Decoded from the present mode, so that coef_valid, a late input, passes
  // only the gates of a header's acceptance on its way to coef_ready.
  always_comb begin
    case (cmode)
      C_HEADER: coef_ready_next = room && !coef_xfer;
      C_STREAM,
      C_DROP: coef_ready_next = room;
      default: coef_ready_next = room && cmode_next != C_HOLD && cmode_next != C_WAIT;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmode <= C_HEADER;
      cin_beat <= 1'b0;
      hold_new <= 1'b0;
      srs_accept <= 1'b0;
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      cmode <= cmode_next;
      cin_beat <= cmode == C_STREAM && coef_xfer && !cancel;
      hold_new <= cmode != C_HOLD;
      srs_accept <= cmode == C_HOLD && hold_is_srs && !decode && hold_accept;
      if (cancel) begin
        read_pointer <= write_pointer;
        queue_count <= 4'd0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 3'd1;
        end
        if (coef_pop) begin
          read_pointer <= read_pointer + 3'd1;
        end
        queue_count <= queue_count + {3'd0, push} - {3'd0, coef_pop};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coef_ready) begin
      cin_data <= coef_data;
      cin_last <= coef_last;
      cin_index <= beat_count;
    end
    if (cmode == C_STREAM && coef_xfer) begin
      beat_count <= beat_count + 7'd1;
    end
    if (cmode == C_WAIT) begin
      beat_count <= 7'd0;
    end
    if (cmode == C_HOLD && hold_is_srs && !decode && hold_accept) begin
      stream_group <= hold_group;
    end

    // An accepted header keeps every earlier packet of its group from queueing it
    if (srs_accept) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (queue_group[i] == stream_group) begin
          queue_complete[i] <= 1'b0;
        end
      end
    end
    if (push) begin
      queue_data[write_pointer] <= cin_data;
      queue_index[write_pointer] <= cin_index;
      queue_group[write_pointer] <= stream_group;
      queue_complete[write_pointer] <= cin_last && cin_index == 7'd127;
    end
  end

  assign srs_group = stream_group;
  assign accept_mask = srs_accept ? 32'd1 << stream_group : 32'd0;

  // BUS ITEM
  // Picked in the cycle in which the scheduler decides the launch, from the
  // phase and the registered pop. No bypass is needed, because the picked
  // source is not written in that cycle. Beat 0 is held, beat 1 has no
  // window, and an entry that can launch was valid before, so a push goes
  // to another one.
  logic [2:0] pick_pointer;

  assign pick_pointer = read_pointer + {2'd0, coef_pop};

  always_ff @(posedge clk) begin
    if (phase == 3'd6) begin
      item_data <= beat0;
    end else if (phase == 3'd7) begin
      item_data <= beat1;
    end else begin
      item_data <= queue_data[pick_pointer];
    end
    item_group <= queue_group[pick_pointer];
    item_index <= queue_index[pick_pointer];
    item_complete <= queue_complete[pick_pointer]
                     && !(srs_accept && queue_group[pick_pointer] == stream_group);
  end

  // READY AND STATUS OUTPUTS
  // The pin clears them directly, so that they are low from the first cycle
  // of the top logic's reset and in the cycle after it.
  logic [2:0] error_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_pending <= 3'd0;
    end else begin
      error_pending <= error_pending + {2'd0, layer_error} + {2'd0, coef_error}
                       - {2'd0, error_pending != 3'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!pin_rst_n || !rst_n) begin
      lyr_ready <= 1'b0;
      coef_ready <= 1'b0;
      sts_stale <= 1'b0;
      sts_error <= 1'b0;
    end else begin
      lyr_ready <= lyr_ready_next;
      coef_ready <= coef_ready_next;
      sts_stale <= stale_event;
      sts_error <= error_pending != 3'd0;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assert (!lyr_ready && !coef_ready) else $error("stream ready while the top logic is in reset");
    end
    if (rst_n) begin
      assert (error_pending < 3'd6) else $error("error pulses pile up");
      assert (!(push && queue_count == 4'(QUEUE_DEPTH) && !coef_pop)) else $error("coefficient queue overflow");
      assert (!(coef_pop && !coef_head_valid)) else $error("coefficient launched from an empty queue");
    end
  end

endmodule
