module bcjr_llr (
  input  logic         clk,
  input  logic [159:0] gain,
  input  logic [47:0]  alpha,
  input  logic [47:0]  beta,
  input  logic [12:0]  offset,
  input  logic [15:0]  apriori,
  output logic [15:0]  llr,
  output logic [15:0]  posterior
);

  localparam int Clamp = 34;

  logic signed [9:0]  branch [16];
  logic signed [11:0] alpha_2;
  logic signed [11:0] alpha_3;
  logic signed [11:0] beta_3;
  logic signed [11:0] beta_2;
  logic signed [12:0] relative_next [16];
  logic signed [12:0] relative [16];
  logic signed [12:0] best_next [8];
  logic signed [12:0] best [8];
  logic signed [13:0] merged_next [4];
  logic signed [13:0] merged [4];
  logic [15:0]        llr_next;
  logic [15:0]        posterior_next;

  function automatic logic signed [12:0] maximum(input logic signed [12:0] a, input logic signed [12:0] b);
    return (a >= b) ? a : b;
  endfunction

  // branch metrics relative to alpha(0) + beta(1) in the even half and
  // alpha(1) + beta(0) in the odd half, index 4p + t
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      branch[i] = gain[10*i +: 10];
    end

    alpha_2 = alpha[35:24] - alpha[11:0];
    alpha_3 = alpha[47:36] - alpha[23:12];
    beta_3 = beta[47:36] - beta[23:12];
    beta_2 = beta[35:24] - beta[11:0];

    relative_next[0] = 13'(branch[0]);
    relative_next[1] = 13'(branch[1]) + 13'(beta_3);
    relative_next[2] = 13'(branch[2]);
    relative_next[3] = 13'(branch[3]) + 13'(beta_3);
    relative_next[8] = 13'(branch[8]) + 13'(alpha_2) + 13'(beta_3);
    relative_next[9] = 13'(branch[9]) + 13'(alpha_2);
    relative_next[10] = 13'(branch[10]) + 13'(alpha_2) + 13'(beta_3);
    relative_next[11] = 13'(branch[11]) + 13'(alpha_2);

    relative_next[4] = 13'(branch[4]) + 13'(beta_2);
    relative_next[5] = 13'(branch[5]);
    relative_next[6] = 13'(branch[6]) + 13'(beta_2);
    relative_next[7] = 13'(branch[7]);
    relative_next[12] = 13'(branch[12]) + 13'(alpha_3);
    relative_next[13] = 13'(branch[13]) + 13'(alpha_3) + 13'(beta_2);
    relative_next[14] = 13'(branch[14]) + 13'(alpha_3);
    relative_next[15] = 13'(branch[15]) + 13'(alpha_3) + 13'(beta_2);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      relative[i] <= relative_next[i];
    end
  end

  // best branch of each half for each bit value
  // order: b0 = 0, b0 = 1, b1 = 0, b1 = 1 for states 0 and 2, then 1 and 3
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      int low;
      int high;
      low = 4*h;
      high = 4*h + 8;
      best_next[4*h] = maximum(maximum(relative[low], relative[low+1]), maximum(relative[high], relative[high+1]));
      best_next[4*h+1] = maximum(maximum(relative[low+2], relative[low+3]), maximum(relative[high+2], relative[high+3]));
      best_next[4*h+2] = maximum(maximum(relative[low], relative[low+3]), maximum(relative[high], relative[high+3]));
      best_next[4*h+3] = maximum(maximum(relative[low+1], relative[low+2]), maximum(relative[high+1], relative[high+2]));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      best[i] <= best_next[i];
    end
  end

  // join the halves once the even half carries the offset between them
  always_comb begin
    logic signed [12:0] shift;
    shift = offset;
    for (int i = 0; i < 4; i++) begin
      logic signed [13:0] even_half;
      logic signed [13:0] odd_half;
      even_half = 14'(best[i]) + 14'(shift);
      odd_half = 14'(best[4+i]);
      merged_next[i] = (even_half >= odd_half) ? even_half : odd_half;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      merged[i] <= merged_next[i];
    end
  end

  // extrinsic value, limited, and the new posterior
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic signed [7:0]  prior;
      logic signed [15:0] extrinsic;
      logic signed [7:0]  limited;
      prior = apriori[8*b +: 8];
      extrinsic = 16'(merged[2*b]) - 16'(merged[2*b+1]) - 16'(prior);
      if (extrinsic > 16'(Clamp)) begin
        limited = 8'(Clamp);
      end else if (extrinsic < -16'(Clamp)) begin
        limited = -8'(Clamp);
      end else begin
        limited = extrinsic[7:0];
      end
      llr_next[8*b +: 8] = limited;
      posterior_next[8*b +: 8] = prior + limited;
    end
  end

  always_ff @(posedge clk) begin
    llr <= llr_next;
    posterior <= posterior_next;
  end

endmodule
