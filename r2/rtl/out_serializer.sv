module out_serializer (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       fifo_valid,
  input  logic [8:0] fifo_data,
  output logic       fifo_pop,

  output logic [7:0] out_data,
  output logic       out_valid,
  output logic       out_sop,
  input  logic       out_ready
);

  logic aligned;
  logic load;
  logic discard;

  // after a reset, words up to the next record start belong to a broken record
  assign load = fifo_valid && (aligned || fifo_data[8]) && (!out_valid || out_ready);
  assign discard = fifo_valid && !aligned && !fifo_data[8];
  assign fifo_pop = load || discard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      out_valid <= 1'b0;
      out_data <= 8'd0;
      out_sop <= 1'b0;
    end else begin
      if (load) begin
        aligned <= 1'b1;
        out_valid <= 1'b1;
        out_data <= fifo_data[7:0];
        out_sop <= fifo_data[8];
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

endmodule
