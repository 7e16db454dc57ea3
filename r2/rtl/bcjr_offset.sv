module bcjr_offset (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [47:0] metric,
  input  logic [47:0] metric_prev,
  input  logic [47:0] alpha,
  input  logic        alpha_step,
  input  logic        backward,
  input  logic        update,
  output logic [12:0] offset
);

  localparam int Limit = 4095;

  logic [47:0]        alpha_prev;
  logic signed [12:0] metric_link;
  logic signed [12:0] alpha_link;
  logic signed [12:0] metric_link_q;
  logic signed [12:0] alpha_link_q;
  logic signed [19:0] walk;
  logic signed [19:0] walk_next;
  logic signed [19:0] step_value;

  // sum of the cross-half differences of two consecutive symbols:
  // link(a, b) = (a0 - b1) - (a1 - b0) = (a0 - a1) + (b0 - b1), exact from
  // modulo metrics because each bracket stays well inside +/-2048
  function automatic logic signed [12:0] link(input logic [47:0] later, input logic [47:0] earlier);
    logic signed [11:0] even_step;
    logic signed [11:0] odd_step;
    even_step = later[11:0] - earlier[23:12];
    odd_step = later[23:12] - earlier[11:0];
    return 13'(even_step) - 13'(odd_step);
  endfunction

  always_comb begin
    metric_link = link(metric, metric_prev);
    alpha_link = link(alpha_prev, alpha);
  end

  always_ff @(posedge clk) begin
    metric_link_q <= metric_link;
    alpha_link_q <= alpha_link;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_prev <= '0;
    end else if (alpha_step) begin
      alpha_prev <= alpha;
    end
  end

  // offset walk, forward D(k) = link - D(k-1), backward C(k) = links - C(k+1)
  always_comb begin
    if (backward) begin
      step_value = 20'(alpha_link_q) - 20'(metric_link_q);
    end else begin
      step_value = 20'(metric_link_q);
    end

    if (update) begin
      walk_next = step_value - walk;
    end else begin
      walk_next = walk;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk <= '0;
      offset <= '0;
    end else if (clear) begin
      walk <= '0;
    end else begin
      walk <= walk_next;
      if (walk_next > 20'(Limit)) begin
        offset <= 13'(Limit);
      end else if (walk_next < -20'(Limit)) begin
        offset <= -13'(Limit);
      end else begin
        offset <= walk_next[12:0];
      end
    end
  end

endmodule
