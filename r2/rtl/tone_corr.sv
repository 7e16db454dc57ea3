module tone_corr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sample_valid,
  input  logic [9:0]  sample_i,
  input  logic [9:0]  sample_q,
  input  logic        sample_first,
  input  logic [1:0]  sample_slot,
  input  logic [2:0]  sample_shift,
  input  logic        burst_abort,

  output logic        obs_write_valid,
  input  logic        obs_write_ready,
  output logic [1:0]  obs_write_slot,
  output logic [7:0]  obs_write_symbol,
  output logic [63:0] obs_write_data,

  output logic        obs_done,
  output logic [1:0]  obs_done_slot,
  output logic [4:0]  obs_done_phase,

  input  logic        obs_flush,
  input  logic [1:0]  obs_flush_slot,
  output logic        fsm_error
);

  localparam logic [9:0] LAST_SAMPLE = 10'd1023;

  function automatic logic signed [7:0] scale(input logic signed [18:0] sum, input logic [2:0] shift);
    logic signed [18:0] shifted;
    shifted = (sum >>> 6) >>> shift;
    if (shifted > 19'sd127) begin
      return 8'sd127;
    end else if (shifted < -19'sd127) begin
      return -8'sd127;
    end else begin
      return shifted[7:0];
    end
  endfunction

  // input side
  logic        burst_open;
  logic [9:0]  sample_count;
  logic        burst_open_next;
  logic [9:0]  sample_count_next;
  logic        take;
  logic [9:0]  position;
  logic        receive_mismatch;

  assign take = sample_valid & (sample_first | burst_open);
  assign position = sample_first ? 10'd0 : sample_count;

  // an abort needs no flush: the partial symbol never completes, and complete symbols
  // still in the pipeline only write into the freed slot
  // a receive group mismatch closes the burst in the same way, unless a new burst starts in that cycle
  always_comb begin
    burst_open_next = burst_open;
    sample_count_next = sample_count;
    if (take) begin
      sample_count_next = position + 10'd1;
      burst_open_next = (position != LAST_SAMPLE);
    end
    if (burst_abort || (receive_mismatch && !(sample_valid && sample_first))) begin
      burst_open_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_open <= 1'b0;
      sample_count <= 10'd0;
    end else begin
      burst_open <= burst_open_next;
      sample_count <= sample_count_next;
    end
  end

  // constant multiples
  logic signed [16:0] i_wide;
  logic signed [16:0] q_wide;
  logic signed [16:0] i_times [4];
  logic signed [16:0] q_times [4];
  logic [1:0]         phase;

  assign i_wide = 17'(signed'(sample_i));
  assign q_wide = 17'(signed'(sample_q));
  assign phase = position[1:0];

  // factors 64, 59, 45 and 24
  assign i_times[0] = i_wide <<< 6;
  assign i_times[1] = (i_wide <<< 6) - (i_wide <<< 2) - i_wide;
  assign i_times[2] = (i_wide <<< 5) + (i_wide <<< 3) + (i_wide <<< 2) + i_wide;
  assign i_times[3] = (i_wide <<< 4) + (i_wide <<< 3);
  assign q_times[0] = q_wide <<< 6;
  assign q_times[1] = (q_wide <<< 6) - (q_wide <<< 2) - q_wide;
  assign q_times[2] = (q_wide <<< 5) + (q_wide <<< 3) + (q_wide <<< 2) + q_wide;
  assign q_times[3] = (q_wide <<< 4) + (q_wide <<< 3);

  // stage a, products
  // tones +1 and -1 use the angle n and tones +3 and -3 the angle 3n, and only the
  // magnitudes of COS and SIN are taken here (signs follow in stages b and c)
  logic               a_valid;
  logic               a_load;
  logic               a_last;
  logic               a_negate;
  logic               a_cross;
  logic [1:0]         a_slot;
  logic [7:0]         a_symbol;
  logic [2:0]         a_shift;
  logic signed [16:0] a_ic1;
  logic signed [16:0] a_is1;
  logic signed [16:0] a_qc1;
  logic signed [16:0] a_qs1;
  logic signed [16:0] a_ic3;
  logic signed [16:0] a_is3;
  logic signed [16:0] a_qc3;
  logic signed [16:0] a_qs3;
  logic               clk_a;

  clock_gate u_gate_a (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (clk_a)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= take;
    end
  end

  always_ff @(posedge clk_a) begin
    a_load <= (phase == 2'd0);
    a_last <= (phase == 2'd3);
    a_negate <= phase[1];
    a_cross <= (phase == 2'd2);
    a_slot <= sample_slot;
    a_symbol <= position[9:2];
    a_shift <= sample_shift;
    case (phase)
      2'd0: begin
        a_ic1 <= i_times[0];
        a_is1 <= '0;
        a_qc1 <= q_times[0];
        a_qs1 <= '0;
        a_ic3 <= i_times[0];
        a_is3 <= '0;
        a_qc3 <= q_times[0];
        a_qs3 <= '0;
      end
      2'd1: begin
        a_ic1 <= i_times[1];
        a_is1 <= i_times[3];
        a_qc1 <= q_times[1];
        a_qs1 <= q_times[3];
        a_ic3 <= i_times[3];
        a_is3 <= i_times[1];
        a_qc3 <= q_times[3];
        a_qs3 <= q_times[1];
      end
      2'd2: begin
        a_ic1 <= i_times[2];
        a_is1 <= i_times[2];
        a_qc1 <= q_times[2];
        a_qs1 <= q_times[2];
        a_ic3 <= i_times[2];
        a_is3 <= i_times[2];
        a_qc3 <= q_times[2];
        a_qs3 <= q_times[2];
      end
      default: begin
        a_ic1 <= i_times[3];
        a_is1 <= i_times[1];
        a_qc1 <= q_times[3];
        a_qs1 <= q_times[1];
        a_ic3 <= i_times[1];
        a_is3 <= i_times[3];
        a_qc3 <= q_times[1];
        a_qs3 <= q_times[3];
      end
    endcase
  end

  // stage b, terms of each tone
  // tones +3 and -3 share the sum and difference of the 3n products, and swap them at
  // n = 2 where COS[3n] and SIN[3n] have opposite signs
  logic               b_valid;
  logic               b_load;
  logic               b_last;
  logic               b_negate;
  logic [1:0]         b_slot;
  logic [7:0]         b_symbol;
  logic [2:0]         b_shift;
  logic signed [17:0] b_term_i [4];
  logic signed [17:0] b_term_q [4];
  logic signed [17:0] sum_i3;
  logic signed [17:0] difference_i3;
  logic signed [17:0] sum_q3;
  logic signed [17:0] difference_q3;
  logic               clk_b;

  assign sum_i3 = 18'(a_ic3) + 18'(a_qs3);
  assign difference_i3 = 18'(a_ic3) - 18'(a_qs3);
  assign sum_q3 = 18'(a_qc3) + 18'(a_is3);
  assign difference_q3 = 18'(a_qc3) - 18'(a_is3);

  clock_gate u_gate_b (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_b)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk_b) begin
    b_load <= a_load;
    b_last <= a_last;
    b_negate <= a_negate;
    b_slot <= a_slot;
    b_symbol <= a_symbol;
    b_shift <= a_shift;
    b_term_i[0] <= a_cross ? sum_i3 : difference_i3;
    b_term_q[0] <= a_cross ? difference_q3 : sum_q3;
    b_term_i[1] <= 18'(a_ic1) - 18'(a_qs1);
    b_term_q[1] <= 18'(a_qc1) + 18'(a_is1);
    b_term_i[2] <= 18'(a_ic1) + 18'(a_qs1);
    b_term_q[2] <= 18'(a_qc1) - 18'(a_is1);
    b_term_i[3] <= a_cross ? difference_i3 : sum_i3;
    b_term_q[3] <= a_cross ? sum_q3 : difference_q3;
  end

  // stage c, accumulators
  // tones +3 and -3 subtract their terms at n = 2 and 3, where COS[3n] is negative
  logic               c_done;
  logic [1:0]         c_slot;
  logic [7:0]         c_symbol;
  logic [2:0]         c_shift;
  logic signed [18:0] accumulator_i [4];
  logic signed [18:0] accumulator_q [4];
  logic               clk_c;

  clock_gate u_gate_c (
    .clk         (clk),
    .enable      (b_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_c)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_done <= 1'b0;
    end else begin
      c_done <= b_valid & b_last;
    end
  end

  always_ff @(posedge clk_c) begin
    c_slot <= b_slot;
    c_symbol <= b_symbol;
    c_shift <= b_shift;
    for (int t = 0; t < 4; t++) begin
      if (b_load) begin
        accumulator_i[t] <= 19'(b_term_i[t]);
        accumulator_q[t] <= 19'(b_term_q[t]);
      end else if (b_negate && (t == 0 || t == 3)) begin
        accumulator_i[t] <= accumulator_i[t] - 19'(b_term_i[t]);
        accumulator_q[t] <= accumulator_q[t] - 19'(b_term_q[t]);
      end else begin
        accumulator_i[t] <= accumulator_i[t] + 19'(b_term_i[t]);
        accumulator_q[t] <= accumulator_q[t] + 19'(b_term_q[t]);
      end
    end
  end

  // shift and clamp
  logic [63:0] word_data;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      word_data[16*t +: 8] = scale(accumulator_i[t], c_shift);
      word_data[16*t+8 +: 8] = scale(accumulator_q[t], c_shift);
    end
  end

  // output queue
  // two words are enough for the short stalls of the demodulator, since a symbol takes four cycles
  logic        head_valid;
  logic        spare_valid;
  logic        head_free;
  logic        head_load;
  logic        spare_load;
  logic [73:0] head_word;
  logic [73:0] spare_word;
  logic [73:0] new_word;
  logic        clk_head;
  logic        clk_spare;

  assign new_word = {c_slot, c_symbol, word_data};
  assign head_free = ~head_valid | obs_write_ready;
  assign head_load = head_free & (spare_valid | c_done);
  assign spare_load = c_done & (spare_valid | ~head_free);

  clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (clk_head)
  );

  clock_gate u_gate_spare (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (clk_spare)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid | c_done;
        spare_valid <= spare_valid & c_done;
      end else if (c_done) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_head) begin
    if (head_load) begin
      head_word <= spare_valid ? spare_word : new_word;
    end
  end

  always_ff @(posedge clk_spare) begin
    if (spare_load) begin
      spare_word <= new_word;
    end
  end

  assign obs_write_valid = head_valid;
  assign obs_write_slot = head_word[73:72];
  assign obs_write_symbol = head_word[71:64];
  assign obs_write_data = head_word[63:0];

  // phase estimate, from the sums before the clamp
  logic [103:0] wide_sums;
  logic         estimate_valid;
  logic [1:0]   estimate_slot;
  logic [4:0]   estimate_phase;
  logic         completion_mismatch;
  logic         phase_parity;
  logic         phase_parity_next;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      wide_sums[26*t +: 13] = 13'((accumulator_i[t] >>> 6) >>> c_shift);
      wide_sums[26*t+13 +: 13] = 13'((accumulator_q[t] >>> 6) >>> c_shift);
    end
  end

  tone_phase u_tone_phase (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .sums_valid             (c_done),
    .sums_slot              (c_slot),
    .sums_symbol            (c_symbol),
    .sums                   (wide_sums),
    .burst_abort            (burst_abort),
    .abort_slot             (sample_slot),
    .obs_flush              (obs_flush),
    .obs_flush_slot         (obs_flush_slot),
    .completion_clear       (completion_mismatch),
    .phase_valid            (estimate_valid),
    .phase_slot             (estimate_slot),
    .phase                  (estimate_phase),
    .completion_parity      (phase_parity),
    .completion_parity_next (phase_parity_next)
  );

  // completion, once the last word is written and q is known, in either order
  logic       last_written;
  logic       last_pending;
  logic       estimate_pending;
  logic       complete;
  logic       last_pending_next;
  logic       estimate_pending_next;
  logic [1:0] last_slot;
  logic [1:0] last_slot_next;
  logic [1:0] last_tag;
  logic       slots_agree;
  logic       slot_conflict;
  logic       last_replaced;
  logic       last_flushed;
  logic       estimate_flushed;

  assign last_written = head_valid & obs_write_ready & (obs_write_symbol == 8'd255);
  assign last_tag = last_written ? obs_write_slot : last_slot;
  assign last_slot_next = last_tag;
  assign complete = (last_pending | last_written) & (estimate_pending | estimate_valid) & slots_agree;

  // A last word and an estimate of different slots never complete. The estimate is dropped with the error
  // and the last word waits for its own, so that a lost mark cannot leave every later burst completed by
  // the estimate of the one before it.
  if (tofino_pkg::GUARDS) begin : slot_check
    assign slots_agree = (last_tag == estimate_slot) && !completion_mismatch && !last_flushed && !estimate_flushed;
    assign slot_conflict = (last_pending | last_written) & (estimate_pending | estimate_valid) & (last_tag != estimate_slot);
    assign last_replaced = last_pending && last_written && (obs_write_slot != last_slot);
    assign last_flushed = obs_flush && obs_flush_slot == last_tag;
    assign estimate_flushed = obs_flush && obs_flush_slot == estimate_slot;
  end else begin : no_slot_check
    assign slots_agree = 1'b1;
    assign slot_conflict = 1'b0;
    assign last_replaced = 1'b0;
    assign last_flushed = 1'b0;
    assign estimate_flushed = 1'b0;
  end

  always_comb begin
    last_pending_next = !complete && (last_pending || last_written);
    estimate_pending_next = !complete && (estimate_pending || estimate_valid);
    if (slot_conflict) begin
      estimate_pending_next = 1'b0;
    end
    if (last_flushed || completion_mismatch) begin
      last_pending_next = 1'b0;
    end
    if (estimate_flushed || completion_mismatch) begin
      estimate_pending_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pending <= 1'b0;
      estimate_pending <= 1'b0;
      obs_done <= 1'b0;
      obs_done_slot <= 2'd0;
      obs_done_phase <= 5'd0;
    end else begin
      obs_done <= complete;
      last_pending <= last_pending_next;
      estimate_pending <= estimate_pending_next;
      if (complete) begin
        obs_done_slot <= estimate_slot;
        obs_done_phase <= estimate_phase;
      end
    end
  end

  // parity guards
  if (tofino_pkg::GUARDS) begin : guard
    logic receive_parity;
    logic completion_parity;
    logic slot_error;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last_slot <= 2'd0;
        receive_parity <= 1'b0;
        receive_mismatch <= 1'b0;
        completion_parity <= 1'b0;
        completion_mismatch <= 1'b0;
        slot_error <= 1'b0;
      end else begin
        last_slot <= last_slot_next;
        receive_parity <= ^{burst_open_next, sample_count_next};
        receive_mismatch <= receive_parity ^ (^{burst_open, sample_count});
        completion_parity <= ^{phase_parity_next, last_pending_next, last_slot_next, estimate_pending_next};
        completion_mismatch <= completion_parity ^ (^{phase_parity, last_pending, last_slot, estimate_pending});
        slot_error <= slot_conflict || last_replaced;
      end
    end

    assign fsm_error = receive_mismatch || completion_mismatch || slot_error;
  end else begin : no_guard
    logic unused;

    assign last_slot = 2'd0;
    assign receive_mismatch = 1'b0;
    assign completion_mismatch = 1'b0;
    assign fsm_error = 1'b0;
    assign unused = ^{phase_parity, phase_parity_next, last_slot_next, last_replaced};
  end

  // ready stays low for a few cycles at most, which the queue covers
  assert property (@(posedge clk) disable iff (!rst_n) !(c_done && spare_valid && !head_free));

  // with the guards a second mark is taken in and an unmatched one dropped, so only the pairing is checked
  if (tofino_pkg::GUARDS) begin : completion_check
    assert property (@(posedge clk) disable iff (!rst_n) complete |-> (last_tag == estimate_slot));
  end else begin : completion_order
    assert property (@(posedge clk) disable iff (!rst_n) last_written |-> !last_pending);
    assert property (@(posedge clk) disable iff (!rst_n) estimate_valid |-> !estimate_pending);
    assert property (@(posedge clk) disable iff (!rst_n)
      (last_written && estimate_pending) |-> (obs_write_slot == estimate_slot));
  end

endmodule
