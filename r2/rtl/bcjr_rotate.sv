module bcjr_rotate (
  input  logic        clk,
  input  logic        clk_data,
  input  logic        rst_n,
  input  logic        load,
  input  logic [4:0]  phase,
  input  logic [63:0] word,
  output logic [63:0] rotated
);

  // 64 - round(64 cos(q pi/64)) and round(64 sin(q pi/64)), entry q + 16
  localparam logic signed [5:0] ROTATE_COS_GAP [32] = '{
    6'sd19, 6'sd17, 6'sd15, 6'sd13, 6'sd11, 6'sd9, 6'sd8, 6'sd6,
    6'sd5, 6'sd4, 6'sd3, 6'sd2, 6'sd1, 6'sd1, 6'sd0, 6'sd0,
    6'sd0, 6'sd0, 6'sd0, 6'sd1, 6'sd1, 6'sd2, 6'sd3, 6'sd4,
    6'sd5, 6'sd6, 6'sd8, 6'sd9, 6'sd11, 6'sd13, 6'sd15, 6'sd17
  };
  localparam logic signed [6:0] ROTATE_SIN [32] = '{
    -7'sd45, -7'sd43, -7'sd41, -7'sd38, -7'sd36, -7'sd33, -7'sd30, -7'sd27,
    -7'sd24, -7'sd22, -7'sd19, -7'sd16, -7'sd12, -7'sd9, -7'sd6, -7'sd3,
    7'sd0, 7'sd3, 7'sd6, 7'sd9, 7'sd12, 7'sd16, 7'sd19, 7'sd22,
    7'sd24, 7'sd27, 7'sd30, 7'sd33, 7'sd36, 7'sd38, 7'sd41, 7'sd43
  };

  function automatic logic [7:0] clamp(input logic signed [14:0] sum);
    logic signed [14:0] shifted;
    shifted = sum >>> 6;
    if (shifted > 15'sd127) begin
      return 8'sd127;
    end else if (shifted < -15'sd127) begin
      return -8'sd127;
    end else begin
      return shifted[7:0];
    end
  endfunction

  // factors of the pass
  logic signed [5:0] rotate_gap;
  logic signed [6:0] rotate_sin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_gap <= 6'sd0;
      rotate_sin <= 7'sd0;
    end else if (load) begin
      rotate_gap <= ROTATE_COS_GAP[phase ^ 5'b10000];
      rotate_sin <= ROTATE_SIN[phase ^ 5'b10000];
    end
  end

  // rotation by -q pi/64, with x c taken as 64 x - (64 - c) x for a narrower product
  logic signed [7:0]  in_phase [4];
  logic signed [7:0]  quadrature [4];
  logic signed [14:0] sum_i [4];
  logic signed [14:0] sum_q [4];
  logic [63:0]        rotated_next;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      in_phase[t] = word[16*t +: 8];
      quadrature[t] = word[16*t+8 +: 8];
      sum_i[t] = (15'(in_phase[t]) <<< 6) - in_phase[t] * rotate_gap + quadrature[t] * rotate_sin;
      sum_q[t] = (15'(quadrature[t]) <<< 6) - quadrature[t] * rotate_gap - in_phase[t] * rotate_sin;
      rotated_next[16*t +: 8] = clamp(sum_i[t]);
      rotated_next[16*t+8 +: 8] = clamp(sum_q[t]);
    end
  end

  always_ff @(posedge clk_data) begin
    rotated <= rotated_next;
  end

endmodule
