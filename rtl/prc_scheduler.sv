// Frame commands, launch slots, forming queue and forming jobs.
module prc_scheduler (
  input  logic         clk,
  input  logic         rst_n,               // top logic reset

  output logic [2:0]   phase,
  output logic         grant,               // in phase 4: the next frame is granted to precoding
  output logic         precode_launch,
  input  logic         symbol_open,
  input  logic         subcarrier_ready,

  input  logic [4:0]   sub_group,
  input  logic         sub_zero,
  input  logic         sub_first,

  input  logic         coef_head_valid,
  input  logic         coef_next_valid,
  output logic         coef_pop,

  input  logic [4:0]   item_group,          // COEF item in the ingress's item register
  input  logic [6:0]   item_index,
  input  logic         item_complete,

  input  logic         config_start,
  input  logic         swap,
  input  logic         srs_accept,
  input  logic [4:0]   srs_group,
  output logic         srs_group_busy,
  output logic [31:0]  formed,
  output logic [4:0]   lambda_group,
  input  logic [15:0]  lambda,

  output logic         bus_valid,
  output logic [2:0]   bus_kind,
  output logic [4:0]   bus_group,
  output logic [6:0]   bus_index,
  output logic         bus_keep,

  input  logic         inv_in_ready,
  input  logic         inv_out_valid,
  output logic         inv_start,           // element 0 on the inverse lanes in the next cycle
  output logic [15:0]  inv_lambda
);

  localparam logic [2:0] KIND_PRECODE = 3'd0;
  localparam logic [2:0] KIND_LAYER   = 3'd1;
  localparam logic [2:0] KIND_COEF    = 3'd2;
  localparam logic [2:0] KIND_GRAM    = 3'd3;
  localparam logic [2:0] KIND_WEIGHT  = 3'd4;

  // A job steps in phase 7, the cycle in which its frame is launched. The
  // item is in the root in the next cycle and has left it one cycle later.
  // The last Gram element of row 3 reaches the inversion engine 22 cycles
  // after the launch and in_ready answers two cycles later. Two more are
  // kept as margin.
  localparam logic [4:0] DRAIN_CYCLES    = 5'd25;
  // Formed 24 cycles after the last WEIGHT item left the root
  localparam logic [4:0] FINISH_CYCLES   = 5'd24;
  // Inverse beat 0 in the root 16 cycles after that item left it
  localparam logic [4:0] QUIET_CYCLES    = 5'd15;
  // Channel word written 5 cycles after a COEF item is launched
  localparam logic [2:0] ENQUEUE_CYCLES  = 3'd5;

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_PRECODE,
    FRAME_GRAM,
    FRAME_WEIGHT
  } frame_t;

  typedef enum logic [2:0] {
    JOB_GRAM,
    JOB_DRAIN,
    JOB_INVERT,
    JOB_BCAST,
    JOB_WEIGHT,
    JOB_FINISH
  } stage_t;

  // FRAME PHASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // INVERSION ENGINE HANDSHAKE
  logic in_ready_seen;
  logic out_valid_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready_seen <= 1'b0;
      out_valid_seen <= 1'b0;
    end else begin
      in_ready_seen <= inv_in_ready;
      out_valid_seen <= inv_out_valid;
    end
  end

  // FORMING JOBS
  // Job 0 is the older one, and job 1 moves up when job 0 ends.
  logic        job_valid [2];
  stage_t      job_stage [2];
  logic [4:0]  job_group [2];
  logic [1:0]  job_step [2];
  logic        job_void [2];
  logic [4:0]  job_timer [2];

  logic        job_ready [2];
  logic        form_ready;
  logic        form_job;
  logic        gram_busy;
  logic        start_job;
  logic        bcast_start;
  logic        bcast_job;
  logic        bcast_last;
  logic        job_end;
  logic        forming_waits;
  logic        decide;
  logic        decide_precode;
  logic        decide_form;
  logic        form_step;
  logic        form_job_q;

  frame_t      frame_kind;
  logic [1:0]  precode_run;
  logic [4:0]  quiet;

  logic        inv_active;
  logic [3:0]  inv_count;
  logic [4:0]  inv_group;

  logic [4:0]  queue_group [32];
  logic [31:0] queue_valid;
  logic        enqueue_valid;
  logic [4:0]  enqueue_group;
  logic [2:0]  enqueue_timer;
  logic        enqueue_push;
  logic        enqueue_drop;
  logic        item_done;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      job_ready[j] = job_valid[j] && (job_stage[j] == JOB_GRAM || job_stage[j] == JOB_WEIGHT);
    end
  end

  assign form_ready = job_ready[0] || job_ready[1];
  assign form_job = !job_ready[0];
  assign gram_busy = (job_valid[0] && (job_stage[0] == JOB_GRAM || job_stage[0] == JOB_DRAIN))
                     || (job_valid[1] && (job_stage[1] == JOB_GRAM || job_stage[1] == JOB_DRAIN));

  // A new job needs the engine's input free and no Gram sums on their way.
  // It waits for a cycle in which the queue is not otherwise changed.
  assign start_job = queue_valid[0] && !job_valid[1] && in_ready_seen && !gram_busy
                     && !config_start && !srs_accept && !enqueue_push;

  assign forming_waits = form_ready || start_job;
  assign grant = symbol_open && !(forming_waits && precode_run == 2'd3);

  assign decide = phase == 3'd6;
  assign decide_precode = decide && subcarrier_ready;
  assign decide_form = decide && !subcarrier_ready && form_ready;

  // The job state follows the launched frame a cycle after the decision, so
  // that lyr_valid, which decides between precoding and forming in phase 6,
  // stays out of the job logic.
  assign form_step = phase == 3'd7 && (frame_kind == FRAME_GRAM || frame_kind == FRAME_WEIGHT);

  // The result of the oldest inverting job goes out once every weight frame
  // of the job before it has left the root long enough.
  always_comb begin
    bcast_job = 1'b0;
    bcast_start = 1'b0;
    if (out_valid_seen && !inv_active && quiet >= QUIET_CYCLES) begin
      if (job_valid[0] && job_stage[0] == JOB_INVERT) begin
        bcast_start = 1'b1;
      end else if (job_valid[1] && job_stage[1] == JOB_INVERT && job_stage[0] == JOB_FINISH) begin
        bcast_job = 1'b1;
        bcast_start = 1'b1;
      end
    end
  end

  assign bcast_last = inv_active && inv_count == 4'd9;
  assign job_end = job_valid[0] && job_stage[0] == JOB_FINISH && job_timer[0] == 5'd0;

  assign lambda_group = job_valid[1] ? job_group[1] : job_group[0];

  always_comb begin
    srs_group_busy = 1'b0;
    for (int j = 0; j < 2; j++) begin
      if (job_valid[j] && job_group[j] == srs_group) begin
        srs_group_busy = 1'b1;
      end
    end
  end

  // Job state, with the move-up when the older job ends
  stage_t      step_stage [2];
  logic [4:0]  step_group [2];
  logic [1:0]  step_step [2];
  logic        step_void [2];
  logic [4:0]  step_timer [2];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      step_stage[j] = job_stage[j];
      step_group[j] = job_group[j];
      step_step[j] = job_step[j];
      step_void[j] = job_void[j] || config_start || (srs_accept && job_group[j] == srs_group);
      step_timer[j] = job_timer[j];
      case (job_stage[j])
        JOB_GRAM: begin
          if (form_step && form_job_q == 1'(j)) begin
            step_step[j] = job_step[j] + 2'd1;
            if (job_step[j] == 2'd3) begin
              step_stage[j] = JOB_DRAIN;
              step_timer[j] = DRAIN_CYCLES;
            end
          end
        end
        JOB_DRAIN: begin
          step_timer[j] = job_timer[j] - 5'd1;
          if (job_timer[j] == 5'd0) begin
            step_stage[j] = JOB_INVERT;
          end
        end
        JOB_INVERT: begin
          if (bcast_start && bcast_job == 1'(j)) begin
            step_stage[j] = JOB_BCAST;
          end
        end
        JOB_BCAST: begin
          if (bcast_last) begin
            step_stage[j] = JOB_WEIGHT;
            step_step[j] = 2'd0;
          end
        end
        JOB_WEIGHT: begin
          if (form_step && form_job_q == 1'(j)) begin
            step_step[j] = job_step[j] + 2'd1;
            if (job_step[j] == 2'd3) begin
              step_stage[j] = JOB_FINISH;
              step_timer[j] = FINISH_CYCLES;
            end
          end
        end
        default: begin
          step_timer[j] = job_timer[j] - 5'd1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid[0] <= 1'b0;
      job_valid[1] <= 1'b0;
    end else begin
      // A job starts only while job 1 is free
      if (job_end) begin
        job_valid[0] <= job_valid[1] || start_job;
        job_valid[1] <= 1'b0;
      end else begin
        job_valid[0] <= job_valid[0] || start_job;
        job_valid[1] <= job_valid[1] || (start_job && job_valid[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    job_stage[0] <= step_stage[0];
    job_group[0] <= step_group[0];
    job_step[0] <= step_step[0];
    job_void[0] <= step_void[0];
    job_timer[0] <= step_timer[0];
    job_stage[1] <= step_stage[1];
    job_group[1] <= step_group[1];
    job_step[1] <= step_step[1];
    job_void[1] <= step_void[1];
    job_timer[1] <= step_timer[1];
    if (job_end) begin
      job_stage[0] <= step_stage[1];
      job_group[0] <= step_group[1];
      job_step[0] <= step_step[1];
      job_void[0] <= step_void[1];
      job_timer[0] <= step_timer[1];
    end
    if (start_job) begin
      if (job_valid[0] && !job_end) begin
        job_stage[1] <= JOB_GRAM;
        job_group[1] <= queue_group[0];
        job_step[1] <= 2'd0;
        job_void[1] <= 1'b0;
      end else begin
        job_stage[0] <= JOB_GRAM;
        job_group[0] <= queue_group[0];
        job_step[0] <= 2'd0;
        job_void[0] <= 1'b0;
      end
    end
  end

  // FORMED FLAGS AND BUFFER SELECT
  logic buffer_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      formed <= '0;
      buffer_active <= 1'b0;
    end else begin
      if (job_end && !job_void[0]) begin
        formed[job_group[0]] <= 1'b1;
      end
      if (srs_accept) begin
        formed[srs_group] <= 1'b0;
      end
      if (config_start || swap) begin
        formed <= '0;
      end
      if (swap) begin
        buffer_active <= !buffer_active;
      end
    end
  end

  // ENQUEUE AFTER THE LAST CHANNEL WRITE
  // An accepted header for the group stops an earlier packet from queueing it,
  // both the item that leaves now and an enqueue still waiting.
  assign item_done = coef_pop && item_complete && !(srs_accept && item_group == srs_group);
  assign enqueue_drop = srs_accept && enqueue_group == srs_group;
  assign enqueue_push = enqueue_valid && enqueue_timer == 3'd0 && !config_start && !srs_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enqueue_valid <= 1'b0;
    end else if (config_start) begin
      enqueue_valid <= 1'b0;
    end else if (item_done) begin
      enqueue_valid <= 1'b1;
    end else if (enqueue_push || enqueue_drop) begin
      enqueue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (item_done) begin
      enqueue_group <= item_group;
      enqueue_timer <= ENQUEUE_CYCLES;
    end else if (enqueue_timer != 3'd0) begin
      enqueue_timer <= enqueue_timer - 3'd1;
    end
  end

  // FORMING QUEUE
  // Groups in queueing order, entry 0 at the head. One change per cycle:
  // clear, removal of an accepted group, a new group, or a job start.
  logic [31:0] queue_match;
  logic [31:0] queue_shift;
  logic [31:0] queue_free;
  logic [31:0] above_valid;
  logic [4:0]  above_group [32];

  assign above_valid = {1'b0, queue_valid[31:1]};
  assign queue_free = {queue_valid[30:0], 1'b1} & ~queue_valid;

  always_comb begin
    logic below;
    for (int i = 0; i < 31; i++) begin
      above_group[i] = queue_group[i + 1];
    end
    above_group[31] = queue_group[31];
    for (int i = 0; i < 32; i++) begin
      queue_match[i] = queue_valid[i] && queue_group[i] == srs_group;
    end
    below = 1'b0;
    for (int i = 0; i < 32; i++) begin
      below = below || queue_match[i];
      queue_shift[i] = below;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else if (config_start) begin
      queue_valid <= '0;
    end else if (srs_accept) begin
      queue_valid <= (queue_valid & ~queue_shift) | (above_valid & queue_shift);
    end else if (enqueue_push) begin
      queue_valid <= queue_valid | queue_free;
    end else if (start_job) begin
      queue_valid <= above_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (srs_accept) begin
        if (queue_shift[i]) begin
          queue_group[i] <= above_group[i];
        end
      end else if (enqueue_push) begin
        if (queue_free[i]) begin
          queue_group[i] <= enqueue_group;
        end
      end else if (start_job) begin
        queue_group[i] <= above_group[i];
      end
    end
  end

  // FRAME DECISION AND LAUNCH SLOTS
  // Every launch is chosen a cycle ahead, so that the ingress registers the
  // item's data at the same edge as the kind here.
  logic        launch_valid;
  logic [2:0]  launch_kind;
  logic [4:0]  launch_group;
  logic [6:0]  launch_index;
  logic        select_beat0;
  logic        select_coef;
  logic        coef_slot;
  logic        coef_there;

  assign coef_slot = phase <= 3'd4 && (frame_kind == FRAME_PRECODE || frame_kind == FRAME_IDLE);
  assign coef_there = select_coef ? coef_next_valid : coef_head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid <= 1'b0;
      select_beat0 <= 1'b0;
      select_coef <= 1'b0;
      frame_kind <= FRAME_IDLE;
      precode_run <= 2'd0;
      quiet <= 5'd31;
    end else begin
      launch_valid <= 1'b0;
      select_beat0 <= 1'b0;
      select_coef <= 1'b0;
      quiet <= quiet == 5'd31 ? quiet : quiet + 5'd1;
      if (decide) begin
        if (subcarrier_ready) begin
          launch_valid <= 1'b1;
          select_beat0 <= 1'b1;
          frame_kind <= FRAME_PRECODE;
          precode_run <= precode_run == 2'd3 ? precode_run : precode_run + 2'd1;
        end else if (form_ready) begin
          launch_valid <= 1'b1;
          frame_kind <= job_stage[form_job] == JOB_GRAM ? FRAME_GRAM : FRAME_WEIGHT;
          precode_run <= 2'd0;
        end else begin
          frame_kind <= FRAME_IDLE;
          precode_run <= 2'd0;
        end
      end else if (phase == 3'd7) begin
        if (frame_kind == FRAME_PRECODE) begin
          launch_valid <= 1'b1;
        end
        if (frame_kind == FRAME_WEIGHT) begin
          quiet <= 5'd0;
        end
      end else if (coef_slot && coef_there && !config_start) begin
        launch_valid <= 1'b1;
        select_coef <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      form_job_q <= form_job;
    end
    if (decide_precode) begin
      launch_kind <= KIND_PRECODE;
      launch_group <= sub_group;
      launch_index <= {4'd0, sub_zero, sub_first, buffer_active};
    end else if (decide_form) begin
      launch_group <= job_group[form_job];
      if (job_stage[form_job] == JOB_GRAM) begin
        launch_kind <= KIND_GRAM;
        launch_index <= {5'd0, job_step[form_job]};
      end else begin
        launch_kind <= KIND_WEIGHT;
        launch_index <= {4'd0, !buffer_active, job_step[form_job]};
      end
    end else if (phase == 3'd7) begin
      launch_kind <= KIND_LAYER;
      launch_index <= 7'd0;
    end else begin
      launch_kind <= KIND_COEF;
    end
  end

  assign precode_launch = select_beat0;
  assign coef_pop = select_coef;

  // BUS ITEM
  // The ingress registers the data, and a COEF item's group and index.
  assign bus_valid = launch_valid;
  assign bus_kind = launch_kind;
  assign bus_keep = select_coef;
  assign bus_group = select_coef ? item_group : launch_group;
  assign bus_index = select_coef ? item_index : launch_index;

  // INVERSE BROADCAST
  // The engine drives the lanes. The count here follows its beats for the
  // job's steps.
  assign inv_start = bcast_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_active <= 1'b0;
      inv_count <= 4'd0;
    end else begin
      if (bcast_start) begin
        inv_active <= 1'b1;
        inv_count <= 4'd0;
      end else if (inv_active) begin
        inv_active <= !bcast_last;
        inv_count <= inv_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    inv_lambda <= lambda;
    if (bcast_start) begin
      inv_group <= job_group[bcast_job];
    end
  end

  // CHECKS
  logic [4:0] recent_group [5];
  logic [4:0] recent_valid;
  logic       complete_wait;       // a COEF item with the completion flag has left, its group is not queued yet
  logic [4:0] complete_group;
  logic [3:0] complete_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid <= '0;
    end else begin
      recent_valid <= {recent_valid[3:0], select_coef};
    end
    recent_group[0] <= item_group;
    for (int i = 1; i < 5; i++) begin
      recent_group[i] <= recent_group[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || config_start) begin
      complete_wait <= 1'b0;
    end else if (item_done) begin
      complete_wait <= 1'b1;
    end else if (enqueue_push || enqueue_drop) begin
      complete_wait <= 1'b0;
    end
    if (item_done) begin
      complete_group <= item_group;
      complete_age <= 4'd0;
    end else if (complete_wait) begin
      complete_age <= complete_age + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (launch_valid && launch_kind == KIND_GRAM && !select_coef) begin
        for (int i = 0; i < 5; i++) begin
          assert (!(recent_valid[i] && recent_group[i] == launch_group))
            else $error("GRAM item launched before the group's channel words are written");
        end
      end
      if (swap) begin
        assert (!job_valid[0] && !job_valid[1]) else $error("set swap while a forming job is in flight");
      end
      if (select_coef) begin
        assert (phase >= 3'd1 && phase <= 3'd5) else $error("COEF item outside root phases 2 to 6");
        assert (frame_kind == FRAME_PRECODE || frame_kind == FRAME_IDLE)
          else $error("COEF item in a gram or weight frame");
      end
      if (bcast_start) begin
        assert (!inv_active) else $error("inverse broadcasts overlap");
      end
      if (inv_active) begin
        assert ((job_valid[0] && job_stage[0] == JOB_BCAST && job_group[0] == inv_group)
                || (job_valid[1] && job_stage[1] == JOB_BCAST && job_group[1] == inv_group))
          else $error("inverse bus carries elements of two groups");
      end
      if (job_valid[1]) begin
        assert (job_valid[0]) else $error("forming jobs out of order");
        assert (!(job_stage[1] == JOB_FINISH && job_timer[1] == 5'd0 && job_stage[0] != JOB_FINISH))
          else $error("younger forming job ends first");
      end
      if (enqueue_push) begin
        for (int i = 0; i < 32; i++) begin
          assert (!(queue_valid[i] && queue_group[i] == enqueue_group)) else $error("group queued twice");
        end
        assert (!queue_valid[31]) else $error("forming queue overflow");
        assert (complete_wait && complete_group == enqueue_group && complete_age >= 4'(ENQUEUE_CYCLES))
          else $error("group queued before the last channel write of a completed packet");
      end
      // An accepted SRS header can hold the push back by one cycle
      if (complete_wait) begin
        assert (complete_age <= 4'(ENQUEUE_CYCLES) + 4'd1) else $error("completed packet not queued");
      end
      if (item_done) begin
        assert (!complete_wait) else $error("two packets completed before the first was queued");
      end
    end
  end

endmodule
