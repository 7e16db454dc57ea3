module clear_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic clear_n_async,
  input  logic test_mode,
  output logic clear_n
);

  logic stage1;
  logic stage2;

  // A port reset reaches core flip-flops only as this clear, which is asserted and released at
  // clock edges, because the core units that read a port FIFO are not reset with the port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= clear_n_async;
      stage2 <= stage1;
    end
  end

  // test mode hands the reset pad straight to the clear, as reset_sync does
  sg13g2_mux2_2 u_bypass (
    .A0 (stage2),
    .A1 (clear_n_async),
    .S  (test_mode),
    .X  (clear_n)
  );

endmodule
