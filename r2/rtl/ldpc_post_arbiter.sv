module ldpc_post_arbiter (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         demod_post_request,
  input  logic         demod_post_write,
  input  logic [1:0]   demod_post_region,
  input  logic [4:0]   demod_post_column,
  input  logic [127:0] demod_post_write_data,
  output logic         demod_post_grant,
  output logic [127:0] demod_post_read_data,

  input  logic         frame_post_request,
  input  logic [1:0]   frame_post_region,
  input  logic [4:0]   frame_post_column,
  output logic         frame_post_grant,
  output logic [127:0] frame_post_read_data,

  output logic [1:0]   demod_bank,
  input  logic [1:0]   region,
  input  logic         read_request,
  input  logic [4:0]   read_column,
  input  logic         write_request,
  input  logic [4:0]   write_column,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // bank c[0], address {region, c[4:1]}
  logic [1:0] decoder_bank;
  logic [1:0] frame_bank;
  logic       frame_wins;

  assign demod_bank = {2{demod_post_request}} & (demod_post_column[0] ? 2'b10 : 2'b01);
  assign decoder_bank[0] = (read_request && !read_column[0]) || (write_request && !write_column[0]);
  assign decoder_bank[1] = (read_request && read_column[0]) || (write_request && write_column[0]);
  assign frame_bank = {2{frame_post_request}} & (frame_post_column[0] ? 2'b10 : 2'b01);
  assign frame_wins = |(frame_bank & ~demod_bank & ~decoder_bank);

  assign demod_post_grant = demod_post_request;
  assign frame_post_grant = frame_wins;

  logic [127:0] bank_read_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic         enable;
    logic         write;
    logic [5:0]   address;
    logic [127:0] data;

    always_comb begin
      enable = 1'b1;
      write = 1'b0;
      address = {frame_post_region, frame_post_column[4:1]};
      data = write_data;
      if (demod_bank[b]) begin
        write = demod_post_write;
        address = {demod_post_region, demod_post_column[4:1]};
        data = demod_post_write_data;
      end else if (write_request && write_column[0] == 1'(b)) begin
        write = 1'b1;
        address = {region, write_column[4:1]};
      end else if (read_request && read_column[0] == 1'(b)) begin
        address = {region, read_column[4:1]};
      end else if (!frame_bank[b]) begin
        enable = 1'b0;
      end
    end

    sram_64x64 u_low (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (data[63:0]),
      .read_data  (bank_read_data[b][63:0])
    );

    sram_64x64 u_high (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (data[127:64]),
      .read_data  (bank_read_data[b][127:64])
    );
  end

  // read data returns the cycle after the access, from the bank each reader used
  logic demod_read_bank;
  logic frame_read_bank;
  logic decoder_read_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      demod_read_bank <= 1'b0;
      frame_read_bank <= 1'b0;
      decoder_read_bank <= 1'b0;
    end else begin
      if (demod_post_request && !demod_post_write) begin
        demod_read_bank <= demod_post_column[0];
      end
      if (frame_wins) begin
        frame_read_bank <= frame_post_column[0];
      end
      if (read_request) begin
        decoder_read_bank <= read_column[0];
      end
    end
  end

  assign demod_post_read_data = bank_read_data[demod_read_bank];
  assign frame_post_read_data = bank_read_data[frame_read_bank];
  assign read_data = bank_read_data[decoder_read_bank];

  // the decoder schedules around the demodulator and uses each bank once a cycle
  assert property (@(posedge clk) disable iff (!rst_n) !(read_request && write_request && (read_column[0] == write_column[0])));
  assert property (@(posedge clk) disable iff (!rst_n) !(|(demod_bank & decoder_bank)));

endmodule
