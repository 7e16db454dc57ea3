module async_fifo #(
  parameter int WIDTH = 21,
  parameter int DEPTH = 8
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_pop
);

  localparam int ADDR = $clog2(DEPTH);

  // full when the pointers differ only in their two top gray bits
  localparam logic [ADDR:0] FULL_MASK = (ADDR + 1)'(3) << (ADDR - 1);

  logic [WIDTH-1:0] storage [DEPTH];

  logic [ADDR:0] write_binary;
  logic [ADDR:0] write_gray;
  logic [ADDR:0] write_binary_next;
  logic [ADDR:0] write_gray_next;
  logic [ADDR:0] read_gray_synced;
  logic          full;
  logic          write_accept;

  logic [ADDR:0] read_binary;
  logic [ADDR:0] read_gray;
  logic [ADDR:0] read_binary_next;
  logic [ADDR:0] read_gray_next;
  logic [ADDR:0] write_gray_synced;
  logic          empty;
  logic          read_accept;

  // write side
  // both resets come from the same pads and are asserted together, so both pointers
  // restart at zero. A reset of one side alone is not supported.
  assign write_full = full;
  assign write_accept = write_valid & ~full;
  assign write_binary_next = write_binary + (ADDR + 1)'(write_accept);
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

  // full resets high so that the writer sees a full fifo while its side is in reset
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
      full <= 1'b1;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
      full <= (write_gray_next == (read_gray_synced ^ FULL_MASK));
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      storage[write_binary[ADDR-1:0]] <= write_data;
    end
  end

  sync_2ff #(
    .WIDTH (ADDR + 1)
  ) u_read_to_write (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // read side
  assign read_valid = ~empty;
  assign read_data = storage[read_binary[ADDR-1:0]];
  assign read_accept = read_pop & ~empty;
  assign read_binary_next = read_binary + (ADDR + 1)'(read_accept);
  assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      empty <= 1'b1;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
      empty <= (read_gray_next == write_gray_synced);
    end
  end

  sync_2ff #(
    .WIDTH (ADDR + 1)
  ) u_write_to_read (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

endmodule
