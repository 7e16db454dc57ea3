module bcjr_gain (
  input  logic         clk,
  input  logic [63:0]  word,
  input  logic [15:0]  apriori,
  input  logic         backward,
  output logic [159:0] gain,
  output logic [39:0]  gain_minus,
  output logic [39:0]  gain_plus,
  output logic [43:0]  gain_delta
);

  logic signed [7:0]  in_phase [4];
  logic signed [7:0]  quadrature [4];
  logic signed [7:0]  apriori_even;
  logic signed [7:0]  apriori_odd;
  logic signed [9:0]  tone_offset [4];
  logic signed [9:0]  branch_next [16];
  logic signed [9:0]  branch [16];
  logic signed [9:0]  up [4];
  logic signed [9:0]  down [4];
  logic signed [9:0]  minus_next [4];
  logic signed [9:0]  plus_next [4];
  logic signed [10:0] delta_next [4];

  // branch gains, index 4p + t
  always_comb begin
    apriori_even = apriori[7:0];
    apriori_odd = apriori[15:8];

    // a priori terms of the bits that are zero on each tone
    tone_offset[0] = 10'(apriori_even) + 10'(apriori_odd);
    tone_offset[1] = 10'(apriori_even);
    tone_offset[2] = '0;
    tone_offset[3] = 10'(apriori_odd);

    for (int t = 0; t < 4; t++) begin
      in_phase[t] = word[16*t +: 8];
      quadrature[t] = word[16*t+8 +: 8];
      branch_next[t] = tone_offset[t] + 10'(in_phase[t]);
      branch_next[4+t] = tone_offset[t] + 10'(quadrature[t]);
      branch_next[8+t] = tone_offset[t] - 10'(in_phase[t]);
      branch_next[12+t] = tone_offset[t] - 10'(quadrature[t]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      branch[i] <= branch_next[i];
    end
  end

  // best tone to each successor, arranged for the recursion direction
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      up[p] = (branch[4*p] >= branch[4*p+2]) ? branch[4*p] : branch[4*p+2];
      down[p] = (branch[4*p+1] >= branch[4*p+3]) ? branch[4*p+1] : branch[4*p+3];
    end

    for (int s = 0; s < 4; s++) begin
      if (backward) begin
        minus_next[s] = down[s];
        plus_next[s] = up[s];
      end else begin
        minus_next[s] = up[(s+3)%4];
        plus_next[s] = down[(s+1)%4];
      end
      delta_next[s] = 11'(minus_next[s]) - 11'(plus_next[s]);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      gain_minus[10*s +: 10] <= minus_next[s];
      gain_plus[10*s +: 10] <= plus_next[s];
      gain_delta[11*s +: 11] <= delta_next[s];
    end
    for (int i = 0; i < 16; i++) begin
      gain[10*i +: 10] <= branch[i];
    end
  end

endmodule
