module ctrl_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [3:0]  write_address,
  input  logic [15:0] write_data,

  output logic [2:0]  corr_shift,
  output logic [1:0]  ms_scale,
  output logic [15:0] crc_init
);

  localparam logic [3:0] ADDRESS_CORR_SHIFT = 4'd0;
  localparam logic [3:0] ADDRESS_MS_SCALE = 4'd1;
  localparam logic [3:0] ADDRESS_CRC_INIT = 4'd2;

  logic gated_clk;

  // only configuration packets write the bank, so its clock is nearly always off
  clock_gate u_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_shift <= 3'd4;
      ms_scale <= 2'd2;
      crc_init <= 16'hFFFF;
    end else if (write_valid) begin
      if (write_address == ADDRESS_CORR_SHIFT) begin
        corr_shift <= write_data[2:0];
      end
      if (write_address == ADDRESS_MS_SCALE) begin
        ms_scale <= write_data[1:0];
      end
      if (write_address == ADDRESS_CRC_INIT) begin
        crc_init <= write_data;
      end
    end
  end

endmodule
