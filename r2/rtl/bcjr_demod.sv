module bcjr_demod (
  input  logic          clk,
  input  logic [3:0]    clk_column,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          obs_write_valid,
  output logic          obs_write_ready,
  input  logic [1:0]    obs_write_slot,
  input  logic [7:0]    obs_write_symbol,
  input  logic [63:0]   obs_write_data,

  input  logic          demod_start,
  input  logic          demod_start_check,
  input  logic [1:0]    demod_pass,
  input  logic [1:0]    demod_slot,
  input  logic [1:0]    demod_region,
  input  logic          demod_buffer,
  input  logic [4:0]    demod_phase,
  input  logic          demod_abort,
  output logic          demod_busy,
  output logic          demod_done,

  output logic          demod_post_request,
  output logic          demod_post_write,
  output logic [1:0]    demod_post_region,
  output logic [4:0]    demod_post_column,
  output logic [127:0]  demod_post_write_data,
  input  logic          demod_post_grant,
  input  logic [127:0]  demod_post_read_data,

  output logic          fsm_error
);

  localparam logic [2:0] Idle = 3'b000;
  localparam logic [2:0] Forward = 3'b001;
  localparam logic [2:0] Backward = 3'b011;
  localparam logic [2:0] Flush = 3'b010;
  localparam int Stages = 9;

  logic [2:0]   state;
  logic [2:0]   state_next;
  logic         fresh;
  logic         first_pass;
  logic [1:0]   slot;
  logic         buffer;
  logic [7:0]   symbol;
  logic [7:0]   symbol_next;
  logic         busy;
  logic         start;
  logic         start_taken;
  logic         illegal;
  logic         finish;
  logic         guard_fault;
  logic         guard_error;

  logic         clk_data;

  logic         obs_pending;
  logic [63:0]  obs_word;
  logic [63:0]  obs_rotated;
  logic [5:0]   filled_jobs;
  logic         all_written;
  logic         column_write_waiting;
  logic         column_parity;
  logic         column_parity_next;
  logic         issue_forward;
  logic         issue_backward;
  logic         issue;

  // stage k is element k-1, so that register names count from zero in every
  // reader of the rtl
  logic         stage_valid [Stages];
  logic         stage_backward [Stages];
  logic [7:0]   stage_symbol [Stages];

  logic [15:0]  old_llr;
  logic [15:0]  column_apriori;
  logic [15:0]  apriori [3:8];
  logic [159:0] gain;
  logic [39:0]  gain_minus;
  logic [39:0]  gain_plus;
  logic [43:0]  gain_delta;
  logic [47:0]  metric;
  logic [47:0]  metric_prev;
  logic [47:0]  alpha_read;
  logic [47:0]  alpha_stored;
  logic [47:0]  alpha;
  logic [12:0]  offset;
  logic [15:0]  llr;
  logic [15:0]  posterior;

  logic         llr_enable;
  logic         llr_write;
  logic [8:0]   llr_address;
  logic [15:0]  llr_read;
  logic         alpha_enable;
  logic         alpha_write;
  logic [7:0]   alpha_address;

  // control
  assign busy = (state != Idle);
  assign start_taken = demod_start & (~tofino_pkg::GUARDS | demod_start_check);
  assign start = (state == Idle) & start_taken;
  assign illegal = (state != Idle) & (state != Forward) & (state != Backward) & (state != Flush);
  assign finish = (state == Flush) & all_written;

  assign issue_forward = (state == Forward) & ~obs_pending
                       & (first_pass | (filled_jobs > {1'b0, symbol[7:3]}));
  assign issue_backward = (state == Backward) & (filled_jobs > (6'd62 - {1'b0, symbol[7:3]}));
  assign issue = issue_forward | issue_backward;

  always_comb begin
    state_next = state;
    case (state)
      Idle: begin
        if (start_taken) begin
          state_next = Forward;
        end
      end
      Forward: begin
        if (issue & (symbol == 8'd255)) begin
          state_next = Backward;
        end
      end
      Backward: begin
        if (issue & (symbol == 8'd0)) begin
          state_next = Flush;
        end
      end
      Flush: begin
        if (all_written) begin
          state_next = Idle;
        end
      end
      default: begin
        state_next = Idle;
      end
    endcase
    if (guard_fault) begin
      state_next = Idle;
    end
  end

  always_comb begin
    symbol_next = symbol;
    if (start) begin
      symbol_next = 8'd0;
    end else if (issue_forward & (symbol != 8'd255)) begin
      symbol_next = symbol + 8'd1;
    end else if (issue_backward) begin
      symbol_next = symbol - 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
      fresh <= 1'b0;
      symbol <= 8'd0;
      first_pass <= 1'b0;
      slot <= 2'd0;
      buffer <= 1'b0;
      demod_done <= 1'b0;
    end else begin
      state <= state_next;
      fresh <= start;
      symbol <= symbol_next;
      // an illegal state or a guard ends the pass with done as well, so the
      // scheduler moves on and the record carries the error bit
      demod_done <= finish | illegal | guard_fault;
      if (start) begin
        first_pass <= (demod_pass == 2'd1);
        slot <= demod_slot;
        buffer <= demod_buffer;
      end
    end
  end

  assign demod_busy = busy;
  assign fsm_error = illegal | guard_error;

  // guards
  if (tofino_pkg::GUARDS) begin : g_guard
    logic pipeline_empty;
    logic flush_stuck;
    logic parity_next;
    logic group_parity;
    logic group_mismatch;
    logic faulted;

    always_comb begin
      pipeline_empty = 1'b1;
      for (int i = 0; i < Stages; i++) begin
        pipeline_empty = pipeline_empty & ~stage_valid[i];
      end
    end

    // a flush with nothing left to write never reaches the last job
    assign flush_stuck = (state == Flush) & pipeline_empty & ~demod_post_request & ~column_write_waiting
                       & ~all_written;

    assign parity_next = (^{state_next, symbol_next}) ^ column_parity_next
                       ^ (start ? ^{demod_pass == 2'd1, demod_slot, demod_buffer} : ^{first_pass, slot, buffer});

    // the group's reset values have even parity, since the job counters reset to 63
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_parity <= 1'b0;
        group_mismatch <= 1'b0;
        faulted <= 1'b0;
      end else begin
        group_parity <= parity_next;
        group_mismatch <= group_parity ^ column_parity ^ (^{state, symbol, first_pass, slot, buffer});
        faulted <= illegal | guard_fault;
      end
    end

    // a mismatch right after a start concerns values that the start reloaded, and one while idle has
    // no pass to end, so both are only reported
    // nothing fires in the cycle after a fault, to avoid a second done and error for one upset
    assign guard_fault = ~faulted & (demod_abort | flush_stuck | (group_mismatch & busy & ~fresh));
    assign guard_error = ~faulted & (demod_abort | flush_stuck | group_mismatch | (demod_start ^ demod_start_check));
  end else begin : g_no_guard
    logic unused;

    assign guard_fault = 1'b0;
    assign guard_error = 1'b0;
    assign unused = ^{demod_abort, demod_start_check, column_write_waiting, column_parity, column_parity_next};
  end

  // symbol tags along the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < Stages; i++) begin
        stage_valid[i] <= 1'b0;
        stage_backward[i] <= 1'b0;
        stage_symbol[i] <= 8'd0;
      end
    end else begin
      stage_valid[0] <= issue;
      stage_backward[0] <= (state == Backward);
      stage_symbol[0] <= symbol;
      for (int i = 1; i < Stages; i++) begin
        stage_valid[i] <= stage_valid[i-1] & busy;
        stage_backward[i] <= stage_backward[i-1];
        stage_symbol[i] <= stage_symbol[i-1];
      end
    end
  end

  // datapath clock, stopped between passes
  clock_gate u_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (clk_data)
  );

  // observations
  bcjr_obs_store u_obs (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_valid   (obs_write_valid),
    .write_ready   (obs_write_ready),
    .write_slot    (obs_write_slot),
    .write_symbol  (obs_write_symbol),
    .write_data    (obs_write_data),
    .read_enable   (issue),
    .read_slot     (slot),
    .read_symbol   (symbol),
    .read_word     (obs_word),
    .query_slot    (slot),
    .query_pending (obs_pending)
  );

  // LLR memory, old values are read one symbol ahead so that La is ready
  // in stage 1
  always_comb begin
    llr_enable = 1'b0;
    llr_write = 1'b0;
    llr_address = {buffer, 8'd0};
    if (stage_valid[Stages-1] & stage_backward[Stages-1]) begin
      llr_enable = 1'b1;
      llr_write = 1'b1;
      llr_address = {buffer, stage_symbol[Stages-1]};
    end else if ((state == Forward) & ~first_pass & fresh) begin
      llr_enable = 1'b1;
    end else if (issue_forward & ~first_pass & (symbol != 8'd255)) begin
      llr_enable = 1'b1;
      llr_address = {buffer, symbol + 8'd1};
    end
  end

  sram_512x16 u_llr_memory (
    .clk        (clk),
    .enable     (llr_enable),
    .write      (llr_write),
    .address    (llr_address),
    .write_data (llr),
    .read_data  (llr_read)
  );

  always_ff @(posedge clk_data) begin
    old_llr <= llr_read;
  end

  // column registers and posterior port
  bcjr_columns u_columns (
    .clk              (clk),
    .clk_data         (clk_data),
    .clk_column       (clk_column),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .active           (busy),
    .start            (start),
    .start_first      (demod_pass == 2'd1),
    .start_region     (demod_region),
    .lane_valid       (stage_valid[0]),
    .lane_backward    (stage_backward[0]),
    .lane_symbol      (stage_symbol[0]),
    .lane_old_llr     (old_llr),
    .lane_apriori     (column_apriori),
    .result_valid     (stage_valid[Stages-1] & stage_backward[Stages-1]),
    .result_symbol    (stage_symbol[Stages-1]),
    .result_posterior (posterior),
    .filled_jobs      (filled_jobs),
    .all_written      (all_written),
    .post_request     (demod_post_request),
    .post_write       (demod_post_write),
    .post_region      (demod_post_region),
    .post_column      (demod_post_column),
    .post_write_data  (demod_post_write_data),
    .post_grant       (demod_post_grant),
    .post_read_data   (demod_post_read_data),
    .write_waiting    (column_write_waiting),
    .parity           (column_parity),
    .parity_next      (column_parity_next)
  );

  always_ff @(posedge clk_data) begin
    apriori[3] <= column_apriori;
    for (int i = 4; i <= 8; i++) begin
      apriori[i] <= apriori[i-1];
    end
  end

  // carrier phase
  bcjr_rotate u_rotate (
    .clk      (clk),
    .clk_data (clk_data),
    .rst_n    (rst_n),
    .load     (start),
    .phase    (demod_phase),
    .word     (obs_word),
    .rotated  (obs_rotated)
  );

  // branch gains
  bcjr_gain u_gain (
    .clk        (clk_data),
    .word       (obs_rotated),
    .apriori    (apriori[3]),
    .backward   (stage_backward[3]),
    .gain       (gain),
    .gain_minus (gain_minus),
    .gain_plus  (gain_plus),
    .gain_delta (gain_delta)
  );

  // recursion, the last forward step loads beta(256) = 0 instead of alpha(256)
  bcjr_acs u_acs (
    .clk         (clk_data),
    .rst_n       (rst_n),
    .clear       (fresh),
    .step        (stage_valid[4]),
    .restart     (~stage_backward[4] & (stage_symbol[4] == 8'd255)),
    .gain_minus  (gain_minus),
    .gain_plus   (gain_plus),
    .gain_delta  (gain_delta),
    .metric      (metric),
    .metric_prev (metric_prev)
  );

  // forward metrics, alpha(255) is not stored because metric_prev still
  // holds it for the first backward symbol
  assign alpha_write = stage_valid[4] & ~stage_backward[4] & (stage_symbol[4] != 8'd255);
  assign alpha_enable = alpha_write | (stage_valid[2] & stage_backward[2] & (stage_symbol[2] != 8'd255));
  assign alpha_address = alpha_write ? stage_symbol[4] : stage_symbol[2];

  sram_256x48 u_alpha_memory (
    .clk        (clk),
    .enable     (alpha_enable),
    .write      (alpha_write),
    .address    (alpha_address),
    .write_data (metric),
    .read_data  (alpha_read)
  );

  always_ff @(posedge clk_data) begin
    alpha_stored <= alpha_read;
  end

  assign alpha = (stage_symbol[4] == 8'd255) ? metric_prev : alpha_stored;

  // offset between the trellis halves
  bcjr_offset u_offset (
    .clk         (clk_data),
    .rst_n       (rst_n),
    .clear       (fresh),
    .metric      (metric),
    .metric_prev (metric_prev),
    .alpha       (alpha),
    .alpha_step  (stage_valid[4] & stage_backward[4]),
    .backward    (stage_backward[5]),
    .update      (stage_valid[5] & (stage_backward[5] ? (stage_symbol[5] != 8'd255) : (stage_symbol[5] != 8'd0))),
    .offset      (offset)
  );

  // bit LLRs
  bcjr_llr u_llr (
    .clk       (clk_data),
    .gain      (gain),
    .alpha     (alpha),
    .beta      (metric),
    .offset    (offset),
    .apriori   (apriori[8]),
    .llr       (llr),
    .posterior (posterior)
  );

endmodule
