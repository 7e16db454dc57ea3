module tone_phase (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         sums_valid,
  input  logic [1:0]   sums_slot,
  input  logic [7:0]   sums_symbol,
  input  logic [103:0] sums,

  input  logic         burst_abort,
  input  logic [1:0]   abort_slot,
  input  logic         obs_flush,
  input  logic [1:0]   obs_flush_slot,
  input  logic         completion_clear,

  output logic         phase_valid,
  output logic [1:0]   phase_slot,
  output logic [4:0]   phase,

  output logic         completion_parity,
  output logic         completion_parity_next
);

  // round(1024 cos(q pi/16)) and round(1024 sin(q pi/16)), entry q mod 32
  localparam logic signed [11:0] SECTOR_COS [32] = '{
    12'sd1024, 12'sd1004, 12'sd946, 12'sd851, 12'sd724, 12'sd569, 12'sd392, 12'sd200,
    12'sd0, -12'sd200, -12'sd392, -12'sd569, -12'sd724, -12'sd851, -12'sd946, -12'sd1004,
    -12'sd1024, -12'sd1004, -12'sd946, -12'sd851, -12'sd724, -12'sd569, -12'sd392, -12'sd200,
    12'sd0, 12'sd200, 12'sd392, 12'sd569, 12'sd724, 12'sd851, 12'sd946, 12'sd1004
  };
  localparam logic signed [11:0] SECTOR_SIN [32] = '{
    12'sd0, 12'sd200, 12'sd392, 12'sd569, 12'sd724, 12'sd851, 12'sd946, 12'sd1004,
    12'sd1024, 12'sd1004, 12'sd946, 12'sd851, 12'sd724, 12'sd569, 12'sd392, 12'sd200,
    12'sd0, -12'sd200, -12'sd392, -12'sd569, -12'sd724, -12'sd851, -12'sd946, -12'sd1004,
    -12'sd1024, -12'sd1004, -12'sd946, -12'sd851, -12'sd724, -12'sd569, -12'sd392, -12'sd200
  };

  // tone issue, one tone a cycle
  logic         tone_active;
  logic [1:0]   tone_index;
  logic [1:0]   tone_slot;
  logic [7:0]   tone_symbol;
  logic [103:0] tone_sums;
  logic         clk_tone;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_active <= 1'b0;
      tone_index <= 2'd0;
      tone_slot <= 2'd0;
      tone_symbol <= 8'd0;
    end else begin
      if (sums_valid) begin
        tone_active <= 1'b1;
        tone_index <= 2'd0;
        tone_slot <= sums_slot;
        tone_symbol <= sums_symbol;
      end else if (tone_active) begin
        tone_active <= (tone_index != 2'd3);
        tone_index <= tone_index + 2'd1;
      end
    end
  end

  clock_gate u_gate_tone (
    .clk         (clk),
    .enable      (sums_valid | tone_active),
    .test_enable (scan_en),
    .gated_clk   (clk_tone)
  );

  always_ff @(posedge clk_tone) begin
    if (sums_valid) begin
      tone_sums <= sums;
    end else begin
      tone_sums <= tone_sums >> 26;
    end
  end

  // tone power
  logic signed [12:0] tone_i;
  logic signed [12:0] tone_q;
  logic               power_valid;
  logic               power_open;
  logic               power_close;
  logic               power_first;
  logic               power_last;
  logic [1:0]         power_slot;
  logic signed [12:0] power_i;
  logic signed [12:0] power_q;
  logic [25:0]        power;

  assign tone_i = tone_sums[12:0];
  assign tone_q = tone_sums[25:13];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
      power_open <= 1'b0;
      power_close <= 1'b0;
      power_first <= 1'b0;
      power_last <= 1'b0;
      power_slot <= 2'd0;
    end else begin
      power_valid <= tone_active;
      power_open <= (tone_index == 2'd0);
      power_close <= (tone_index == 2'd3);
      power_first <= (tone_symbol == 8'd0);
      power_last <= (tone_symbol == 8'd255);
      power_slot <= tone_slot;
    end
  end

  always_ff @(posedge clk) begin
    power_i <= tone_i;
    power_q <= tone_q;
    power <= 26'(tone_i * tone_i) + 26'(tone_q * tone_q);
  end

  // strongest tone of the symbol, the first one on a tie
  logic               stronger;
  logic [25:0]        best_power;
  logic signed [12:0] best_i;
  logic signed [12:0] best_q;
  logic [25:0]        chosen_power;
  logic signed [12:0] chosen_i;
  logic signed [12:0] chosen_q;
  logic               strong_valid;
  logic               strong_first;
  logic               strong_last;
  logic [1:0]         strong_slot;
  logic [25:0]        strong_power;
  logic signed [12:0] strong_i;
  logic signed [12:0] strong_q;
  logic               clk_best;
  logic               clk_strong;

  assign stronger = power_open || (power > best_power);
  assign chosen_power = stronger ? power : best_power;
  assign chosen_i = stronger ? power_i : best_i;
  assign chosen_q = stronger ? power_q : best_q;

  clock_gate u_gate_best (
    .clk         (clk),
    .enable      (power_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_best)
  );

  always_ff @(posedge clk_best) begin
    best_power <= chosen_power;
    best_i <= chosen_i;
    best_q <= chosen_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strong_valid <= 1'b0;
      strong_first <= 1'b0;
      strong_last <= 1'b0;
      strong_slot <= 2'd0;
    end else begin
      strong_valid <= power_valid && power_close;
      strong_first <= power_first;
      strong_last <= power_last;
      strong_slot <= power_slot;
    end
  end

  clock_gate u_gate_strong (
    .clk         (clk),
    .enable      (power_valid & power_close),
    .test_enable (scan_en),
    .gated_clk   (clk_strong)
  );

  always_ff @(posedge clk_strong) begin
    strong_power <= chosen_power;
    strong_i <= chosen_i;
    strong_q <= chosen_q;
  end

  // amplitude normalization, n = floor(floor(log2 P) / 2) - 5
  // P = 0 leaves both parts zero, so such a symbol adds nothing with any n
  logic [3:0]        power_pairs;
  logic signed [7:0] level_i;
  logic signed [7:0] level_q;
  logic              level_valid;
  logic              level_first;
  logic              level_last;
  logic [1:0]        level_slot;
  logic signed [7:0] level_next_i;
  logic signed [7:0] level_next_q;

  always_comb begin
    power_pairs = 4'd0;
    for (int m = 1; m < 13; m++) begin
      if (strong_power[2*m +: 2] != 2'b00) begin
        power_pairs = 4'(m);
      end
    end
  end

  always_comb begin
    if (power_pairs >= 4'd5) begin
      level_next_i = 8'(strong_i >>> (power_pairs - 4'd5));
      level_next_q = 8'(strong_q >>> (power_pairs - 4'd5));
    end else begin
      level_next_i = 8'(strong_i <<< (4'd5 - power_pairs));
      level_next_q = 8'(strong_q <<< (4'd5 - power_pairs));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
      level_first <= 1'b0;
      level_last <= 1'b0;
      level_slot <= 2'd0;
    end else begin
      level_valid <= strong_valid;
      level_first <= strong_first;
      level_last <= strong_last;
      level_slot <= strong_slot;
    end
  end

  always_ff @(posedge clk) begin
    level_i <= level_next_i;
    level_q <= level_next_q;
  end

  // A and B, YI^2 - YQ^2 as (YI + YQ)(YI - YQ)
  logic signed [8:0]  level_sum;
  logic signed [8:0]  level_difference;
  logic signed [14:0] square_difference;
  logic signed [14:0] square_product;
  logic               term_valid;
  logic               term_first;
  logic               term_last;
  logic [1:0]         term_slot;
  logic signed [7:0]  term_a;
  logic signed [7:0]  term_b;

  assign level_sum = 9'(level_i) + 9'(level_q);
  assign level_difference = 9'(level_i) - 9'(level_q);
  assign square_difference = level_sum * level_difference;
  assign square_product = level_i * level_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_last <= 1'b0;
      term_slot <= 2'd0;
    end else begin
      term_valid <= level_valid;
      term_first <= level_first;
      term_last <= level_last;
      term_slot <= level_slot;
    end
  end

  always_ff @(posedge clk) begin
    term_a <= 8'(square_difference >>> 6);
    term_b <= 8'(square_product >>> 5);
  end

  // fourth power terms, A^2 - B^2 as (A + B)(A - B)
  logic signed [8:0]  term_sum;
  logic signed [8:0]  term_difference;
  logic               fourth_valid;
  logic               fourth_first;
  logic               fourth_last;
  logic [1:0]         fourth_slot;
  logic signed [13:0] fourth_u;
  logic signed [13:0] fourth_v;

  assign term_sum = 9'(term_a) + 9'(term_b);
  assign term_difference = 9'(term_a) - 9'(term_b);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fourth_valid <= 1'b0;
      fourth_first <= 1'b0;
      fourth_last <= 1'b0;
      fourth_slot <= 2'd0;
    end else begin
      fourth_valid <= term_valid;
      fourth_first <= term_first;
      fourth_last <= term_last;
      fourth_slot <= term_slot;
    end
  end

  always_ff @(posedge clk) begin
    fourth_u <= term_sum * term_difference;
    fourth_v <= 14'(term_a * term_b) <<< 1;
  end

  // SU and SV
  // every term lies within -4,356 to 4,386, so 256 of them fit in 22 bits
  logic signed [21:0] sum_u;
  logic signed [21:0] sum_v;
  logic               collecting;
  logic [1:0]         collect_slot;
  logic               collecting_next;
  logic [1:0]         collect_slot_next;
  logic               collect_cancel;
  logic               sums_final;
  logic               clk_sum;

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (fourth_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_sum)
  );

  always_ff @(posedge clk_sum) begin
    if (fourth_first) begin
      sum_u <= 22'(fourth_u);
      sum_v <= 22'(fourth_v);
    end else begin
      sum_u <= sum_u + 22'(fourth_u);
      sum_v <= sum_v + 22'(fourth_v);
    end
  end

  // an abort clears only a burst of its own slot, because the previous burst may still be
  // finishing its last symbol here when the next header is already cut short
  // a flush or a clear ends the collection, but a first symbol in the same cycle still starts one
  assign collect_cancel = tofino_pkg::GUARDS && (completion_clear || (obs_flush && obs_flush_slot == collect_slot));

  always_comb begin
    collecting_next = collecting && !collect_cancel;
    collect_slot_next = collect_slot;
    if (burst_abort && (abort_slot == collect_slot)) begin
      collecting_next = 1'b0;
    end else if (fourth_valid && fourth_first) begin
      collecting_next = 1'b1;
      collect_slot_next = fourth_slot;
    end else if (fourth_valid && fourth_last) begin
      collecting_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      collect_slot <= 2'd0;
      sums_final <= 1'b0;
    end else begin
      sums_final <= fourth_valid && fourth_last && collecting && (fourth_slot == collect_slot) && !collect_cancel;
      collecting <= collecting_next;
      collect_slot <= collect_slot_next;
    end
  end

  // sector search
  logic               search_active;
  logic [4:0]         search_index;
  logic [1:0]         search_slot;
  logic               search_active_next;
  logic [4:0]         search_index_next;
  logic [1:0]         search_slot_next;
  logic               search_cancel;
  logic signed [13:0] estimate_u;
  logic signed [13:0] estimate_v;
  logic               clk_estimate;

  // a flush or a clear also drops the candidates in flight, so that no estimate of the search comes out
  assign search_cancel = tofino_pkg::GUARDS && (completion_clear || (obs_flush && obs_flush_slot == search_slot));

  always_comb begin
    search_active_next = search_active;
    search_index_next = search_index;
    search_slot_next = search_slot;
    if (sums_final) begin
      search_active_next = 1'b1;
      search_index_next = 5'd0;
      search_slot_next = collect_slot;
    end else if (search_active) begin
      search_active_next = (search_index != 5'd31);
      search_index_next = search_index + 5'd1;
    end
    if (tofino_pkg::GUARDS && (completion_clear || (obs_flush && obs_flush_slot == search_slot_next))) begin
      search_active_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_active <= 1'b0;
      search_index <= 5'd0;
      search_slot <= 2'd0;
    end else begin
      search_active <= search_active_next;
      search_index <= search_index_next;
      search_slot <= search_slot_next;
    end
  end

  clock_gate u_gate_estimate (
    .clk         (clk),
    .enable      (sums_final),
    .test_enable (scan_en),
    .gated_clk   (clk_estimate)
  );

  always_ff @(posedge clk_estimate) begin
    estimate_u <= 14'(sum_u >>> 8);
    estimate_v <= 14'(sum_v >>> 8);
  end

  // candidate tables
  logic                table_valid;
  logic [4:0]          table_index;
  logic signed [11:0]  table_cos;
  logic signed [11:0]  table_sin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
      table_index <= 5'd0;
    end else begin
      table_valid <= search_active && !search_cancel;
      table_index <= search_index;
    end
  end

  always_ff @(posedge clk) begin
    table_cos <= SECTOR_COS[search_index];
    table_sin <= SECTOR_SIN[search_index];
  end

  // candidate products
  logic               multiply_valid;
  logic [4:0]         multiply_index;
  logic signed [23:0] multiply_u;
  logic signed [23:0] multiply_v;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      multiply_index <= 5'd0;
    end else begin
      multiply_valid <= table_valid && !search_cancel;
      multiply_index <= table_index;
    end
  end

  always_ff @(posedge clk) begin
    multiply_u <= estimate_u * table_cos;
    multiply_v <= estimate_v * table_sin;
  end

  // candidate metric
  logic               metric_valid;
  logic [4:0]         metric_index;
  logic signed [24:0] metric;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_valid <= 1'b0;
      metric_index <= 5'd0;
    end else begin
      metric_valid <= multiply_valid && !search_cancel;
      metric_index <= multiply_index;
    end
  end

  always_ff @(posedge clk) begin
    metric <= 25'(multiply_u) + 25'(multiply_v);
  end

  // largest metric, the first candidate on a tie
  logic signed [24:0] best_metric;
  logic [4:0]         best_index;
  logic               better;
  logic               clk_metric;

  assign better = (metric_index == 5'd0) || (metric > best_metric);

  clock_gate u_gate_metric (
    .clk         (clk),
    .enable      (metric_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_metric)
  );

  always_ff @(posedge clk_metric) begin
    if (better) begin
      best_metric <= metric;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_index <= 5'd0;
      phase_valid <= 1'b0;
      phase_slot <= 2'd0;
      phase <= 5'd0;
    end else begin
      if (metric_valid && better) begin
        best_index <= metric_index;
      end
      phase_valid <= metric_valid && (metric_index == 5'd31) && !search_cancel;
      if (metric_valid && (metric_index == 5'd31) && !search_cancel) begin
        phase_slot <= search_slot;
        phase <= better ? metric_index : best_index;
      end
    end
  end

  // completion group, whose parity register is kept in tone_corr
  if (tofino_pkg::GUARDS) begin : guard
    assign completion_parity = ^{collecting, collect_slot, search_active, search_index, search_slot};
    assign completion_parity_next = ^{collecting_next, collect_slot_next, search_active_next, search_index_next,
                                      search_slot_next};
  end else begin : no_guard
    assign completion_parity = 1'b0;
    assign completion_parity_next = 1'b0;
  end

  // sums come at least four cycles apart, and bursts far more than a search apart
  assert property (@(posedge clk) disable iff (!rst_n) !(sums_valid && tone_active && tone_index != 2'd3));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(sums_final && (search_active || table_valid || multiply_valid || metric_valid)));

endmodule
