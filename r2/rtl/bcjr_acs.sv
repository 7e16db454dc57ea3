module bcjr_acs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        step,
  input  logic        restart,
  input  logic [39:0] gain_minus,
  input  logic [39:0] gain_plus,
  input  logic [43:0] gain_delta,
  output logic [47:0] metric,
  output logic [47:0] metric_prev
);

  logic [11:0] metric_next [4];

  // add-compare-select, modulo 4096
  // the compare takes the sign of left - right + delta, which is exact while
  // the two candidates lie within 2048 of each other
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [11:0] left;
      logic [11:0] right;
      logic [11:0] left_sum;
      logic [11:0] right_sum;
      logic [11:0] difference;

      left = metric[12*((s+3)%4) +: 12];
      right = metric[12*((s+1)%4) +: 12];
      left_sum = left + {{2{gain_minus[10*s+9]}}, gain_minus[10*s +: 10]};
      right_sum = right + {{2{gain_plus[10*s+9]}}, gain_plus[10*s +: 10]};
      difference = left - right + {gain_delta[11*s+10], gain_delta[11*s +: 11]};
      metric_next[s] = difference[11] ? right_sum : left_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric <= '0;
      metric_prev <= '0;
    end else if (clear) begin
      metric <= '0;
    end else if (step) begin
      metric_prev <= metric;
      if (restart) begin
        metric <= '0;
      end else begin
        metric <= {metric_next[3], metric_next[2], metric_next[1], metric_next[0]};
      end
    end
  end

endmodule
