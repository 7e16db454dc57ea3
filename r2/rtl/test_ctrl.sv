module test_ctrl (
  input  logic clk_core,
  input  logic clk_smp,
  input  logic clk_out,
  input  logic rst_core_n,
  input  logic rst_smp_n,
  input  logic rst_out_n,
  input  logic test_mode,
  input  logic scan_en,

  output logic clk_group0,
  output logic clk_group1,
  output logic clk_group2,
  output logic clk_group3,
  output logic clk_sample,
  output logic clk_output,

  output logic rst_core_sync_n,
  output logic rst_sample_side_n,
  output logic sample_clear_n,
  output logic rst_output_side_n,
  output logic output_clear_n
);

  logic [1:0] shift_phase;
  logic [3:0] group_enable;

  // shift phase, clocked by the pad clock so that it steps on every edge while the groups take turns
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      shift_phase <= 2'd0;
    end else if (!scan_en) begin
      shift_phase <= 2'd0;
    end else begin
      shift_phase <= shift_phase + 2'd1;
    end
  end

  // group gates
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_enable[g] = !scan_en || (shift_phase == 2'(g));
    end
  end

  // test enables stay low, since scan_en alone would open every group at once
  clock_gate u_gate_group0 (
    .clk         (clk_core),
    .enable      (group_enable[0]),
    .test_enable (1'b0),
    .gated_clk   (clk_group0)
  );

  clock_gate u_gate_group1 (
    .clk         (clk_core),
    .enable      (group_enable[1]),
    .test_enable (1'b0),
    .gated_clk   (clk_group1)
  );

  clock_gate u_gate_group2 (
    .clk         (clk_core),
    .enable      (group_enable[2]),
    .test_enable (1'b0),
    .gated_clk   (clk_group2)
  );

  clock_gate u_gate_group3 (
    .clk         (clk_core),
    .enable      (group_enable[3]),
    .test_enable (1'b0),
    .gated_clk   (clk_group3)
  );

  // test clocks for the port domains
  clock_mux u_mux_sample (
    .clk_functional (clk_smp),
    .clk_test       (clk_group0),
    .select_test    (test_mode),
    .clk            (clk_sample)
  );

  clock_mux u_mux_output (
    .clk_functional (clk_out),
    .clk_test       (clk_group3),
    .select_test    (test_mode),
    .clk            (clk_output)
  );

  // reset synchronizers
  logic sample_reset_n;
  logic output_reset_n;

  assign sample_reset_n = rst_smp_n & rst_core_n;
  assign output_reset_n = rst_out_n & rst_core_n;

  reset_sync u_sync_core (
    .clk         (clk_group0),
    .rst_n_async (rst_core_n),
    .test_mode   (test_mode),
    .rst_n       (rst_core_sync_n)
  );

  reset_sync u_sync_sample_side (
    .clk         (clk_sample),
    .rst_n_async (sample_reset_n),
    .test_mode   (test_mode),
    .rst_n       (rst_sample_side_n)
  );

  // core side of the sample fifo
  clear_sync u_clear_sample (
    .clk           (clk_group0),
    .rst_n         (rst_core_sync_n),
    .clear_n_async (sample_reset_n),
    .test_mode     (test_mode),
    .clear_n       (sample_clear_n)
  );

  reset_sync u_sync_output_side (
    .clk         (clk_output),
    .rst_n_async (output_reset_n),
    .test_mode   (test_mode),
    .rst_n       (rst_output_side_n)
  );

  // core side of the output fifo
  clear_sync u_clear_output (
    .clk           (clk_group0),
    .rst_n         (rst_core_sync_n),
    .clear_n_async (output_reset_n),
    .test_mode     (test_mode),
    .clear_n       (output_clear_n)
  );

endmodule
