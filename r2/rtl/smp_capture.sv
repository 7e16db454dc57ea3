module smp_capture (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,
  input  logic        smp_valid,
  input  logic        smp_sop,

  output logic        fifo_valid,
  output logic [20:0] fifo_data,
  input  logic        fifo_full
);

  logic       pad_valid;
  logic       pad_sop;
  logic [9:0] pad_i;
  logic [9:0] pad_q;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_valid <= 1'b0;
      pad_sop <= 1'b0;
    end else begin
      pad_valid <= smp_valid;
      pad_sop <= smp_sop;
    end
  end

  always_ff @(posedge clk) begin
    pad_i <= smp_i;
    pad_q <= smp_q;
  end

  // a word that meets a full fifo is lost, since the port has no flow control; with the guards the fifo
  // drops it itself, so that it can report a word that only a flipped copy of full stopped
  assign fifo_valid = pad_valid & (tofino_pkg::GUARDS | ~fifo_full);
  assign fifo_data = {pad_sop, pad_i, pad_q};

endmodule
