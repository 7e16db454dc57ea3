module ldpc_check_store (
  input  logic         clk,

  input  logic [1:0]   region,
  input  logic         read_request,
  input  logic [3:0]   read_row,
  input  logic         write_request,
  input  logic [3:0]   write_row,
  input  logic [383:0] write_data,
  output logic [383:0] read_data
);

  // a read takes the port, a pending write waits for the next free cycle
  logic       enable;
  logic       write;
  logic [5:0] address;

  assign enable = read_request || write_request;
  assign write = !read_request;
  assign address = {region, read_request ? read_row : write_row};

  for (genvar n = 0; n < 6; n++) begin : g_macro
    sram_64x64 u_check (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data[64*n +: 64]),
      .read_data  (read_data[64*n +: 64])
    );
  end

endmodule
