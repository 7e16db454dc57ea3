module async_fifo #(
  parameter int WIDTH = 21,
  parameter int DEPTH = 8,
  parameter bit WRITE_WAITS = 1'b1,
  parameter bit READ_OLDER = 1'b1
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_clear_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  output logic             write_error,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_clear_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_pop,
  output logic             read_error
);

  localparam bit GUARDS = tofino_pkg::GUARDS;
  localparam int ADDR = $clog2(DEPTH);

  // full when the pointers differ only in their two top gray bits
  localparam logic [ADDR:0] FULL_MASK = (ADDR + 1)'(3) << (ADDR - 1);

  function automatic logic [ADDR:0] gray_to_binary(input logic [ADDR:0] gray);
    logic [ADDR:0] binary;
    binary[ADDR] = gray[ADDR];
    for (int b = ADDR - 1; b >= 0; b--) begin
      binary[b] = binary[b + 1] ^ gray[b];
    end
    return binary;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  logic [ADDR:0] write_binary;
  logic [ADDR:0] write_gray;
  logic [ADDR:0] write_base;
  logic [ADDR:0] write_binary_next;
  logic [ADDR:0] write_gray_next;
  logic [ADDR:0] read_gray_synced;
  logic [ADDR:0] read_gray_used;
  logic          full;
  logic          write_accept;

  logic [ADDR:0] read_binary;
  logic [ADDR:0] read_gray;
  logic [ADDR:0] read_base;
  logic [ADDR:0] read_binary_next;
  logic [ADDR:0] read_gray_next;
  logic [ADDR:0] write_gray_synced;
  logic [ADDR:0] write_gray_used;
  logic          empty;
  logic          read_accept;

  // guard results, all low without guards
  logic write_fault;
  logic write_hold;
  logic full_copy;
  logic read_fault;
  logic read_beyond;
  logic empty_copy;

  // write side
  // The side in the core clock is cleared at clock edges and holds its outputs idle while the
  // clear is asserted. The port side's reset reaches it only through the synchronizers, whose
  // outputs pass a register before they reach an output, so the clear covers them.
  assign write_full = full | full_copy | !write_clear_n;
  assign write_accept = write_valid & ~write_full;
  assign write_base = write_fault ? gray_to_binary(write_gray) : write_binary;
  assign write_binary_next = write_base + (ADDR + 1)'(write_accept);
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

  // full resets high so that the writer sees a full fifo while its side is in reset
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
      full <= 1'b1;
    end else if (!write_clear_n) begin
      write_binary <= '0;
      write_gray <= '0;
      full <= 1'b1;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
      full <= (write_gray_next == (read_gray_used ^ FULL_MASK)) | write_hold;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      storage[write_base[ADDR-1:0]] <= write_data;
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
  assign read_valid = ~(empty | empty_copy) & read_clear_n;
  assign read_base = read_fault ? gray_to_binary(read_gray) : read_binary;
  assign read_data = storage[read_base[ADDR-1:0]];
  assign read_accept = read_pop & read_valid;
  assign read_binary_next = read_base + (ADDR + 1)'(read_accept);
  assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      empty <= 1'b1;
    end else if (!read_clear_n) begin
      read_binary <= '0;
      read_gray <= '0;
      empty <= 1'b1;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
      empty <= (read_gray_next == write_gray_used) | read_beyond;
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

  // guards
  if (GUARDS) begin : guard
    logic          write_parity;
    logic          write_repair;
    logic          write_repair_toggle;
    logic          write_repair_synced;
    logic          write_repair_seen;

    logic          read_parity;
    logic          read_repair;
    logic          read_stray;
    logic          read_stray_seen;
    logic          read_repair_toggle;
    logic          read_repair_synced;
    logic          read_repair_seen;
    logic [ADDR:0] write_gray_previous;
    logic [ADDR:0] read_count_synced;
    logic [ADDR:0] read_count_previous;
    logic          write_report;
    logic          read_report;

    // A binary pointer that fails its parity is rebuilt from its Gray pointer before either is loaded
    // again. A Gray pointer that differs from its binary one needs no action, because it is reloaded
    // from the binary pointer at every edge, but it is reported.
    assign write_fault = ^{write_binary, write_parity};
    // a writer that cannot wait loses the word that a flipped copy of full stops, so that is reported
    assign write_repair = write_fault || write_gray != (write_binary ^ (write_binary >> 1))
                          || (!WRITE_WAITS && write_valid && (full != full_copy));
    assign read_fault = ^{read_binary, read_parity};
    assign read_repair = read_fault || read_gray != (read_binary ^ (read_binary >> 1)) || (read_stray && !read_stray_seen);

    // The reader uses the older of its last two synchronized write pointers, the one nearer its own
    // pointer. An upset of a synchronizer stage lasts one cycle, so it can then only hold a word back.
    // A reader that must not lose that cycle uses the newer pointer instead. An upset that mimics one
    // more word then lets it take one stale word, after which its pointer stands beyond the writer's,
    // and it reads as empty and reports until the writer has passed it.
    assign read_count_synced = gray_to_binary(write_gray_synced) - read_base;
    assign read_count_previous = gray_to_binary(write_gray_previous) - read_base;

    if (READ_OLDER) begin : older_write
      assign write_gray_used = (read_count_previous < read_count_synced) ? write_gray_previous : write_gray_synced;
      assign read_beyond = 1'b0;
      assign read_stray = 1'b0;
    end else begin : newer_write
      logic unused;

      assign unused = ^read_count_previous;
      assign write_gray_used = write_gray_synced;
      assign read_beyond = (gray_to_binary(write_gray_used) - read_binary_next) > (ADDR + 1)'(DEPTH);
      assign read_stray = read_count_synced > (ADDR + 1)'(DEPTH);
    end

    // A writer that waits on full uses the older read pointer in the same way, which is the one
    // farther from its own pointer unless that one is out of range, and waits until the read side is
    // out of reset. A writer that drops words on full gains nothing from either and cannot afford the
    // cycles they add, so it uses the newer pointer, and its reader must leave reset before the first
    // write.
    if (WRITE_WAITS) begin : older_read
      logic [ADDR:0] read_gray_previous;
      logic [ADDR:0] write_room_synced;
      logic [ADDR:0] write_room_previous;
      logic          read_live;
      logic          read_live_synced;

      assign write_room_synced = write_base - gray_to_binary(read_gray_synced);
      assign write_room_previous = write_base - gray_to_binary(read_gray_previous);
      assign read_gray_used = (write_room_synced > (ADDR + 1)'(DEPTH)
                               || (write_room_previous <= (ADDR + 1)'(DEPTH) && write_room_previous > write_room_synced))
                              ? read_gray_previous : read_gray_synced;

      always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
          read_gray_previous <= '0;
        end else if (!write_clear_n) begin
          read_gray_previous <= '0;
        end else begin
          read_gray_previous <= read_gray_synced;
        end
      end

      always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
          read_live <= 1'b0;
        end else if (!read_clear_n) begin
          read_live <= 1'b0;
        end else begin
          read_live <= 1'b1;
        end
      end

      sync_2ff #(
        .WIDTH (1)
      ) u_read_live_sync (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (read_live),
        .q     (read_live_synced)
      );

      assign write_hold = !read_live_synced;
    end else begin : newer_read
      assign read_gray_used = read_gray_synced;
      assign write_hold = 1'b0;
    end

    // write side copies
    always_ff @(posedge write_clk or negedge write_rst_n) begin
      if (!write_rst_n) begin
        write_parity <= 1'b0;
        full_copy <= 1'b1;
        write_repair_toggle <= 1'b0;
        write_repair_seen <= 1'b0;
        write_report <= 1'b0;
      end else if (!write_clear_n) begin
        write_parity <= 1'b0;
        full_copy <= 1'b1;
        write_repair_toggle <= 1'b0;
        write_repair_seen <= 1'b0;
        write_report <= 1'b0;
      end else begin
        write_parity <= ^write_binary_next;
        full_copy <= (write_gray_next == (read_gray_used ^ FULL_MASK)) | write_hold;
        write_repair_toggle <= write_repair_toggle ^ write_repair;
        write_repair_seen <= read_repair_synced;
        write_report <= write_repair || (read_repair_synced != write_repair_seen);
      end
    end

    assign write_error = write_report & write_clear_n;

    // read side copies
    always_ff @(posedge read_clk or negedge read_rst_n) begin
      if (!read_rst_n) begin
        read_parity <= 1'b0;
        empty_copy <= 1'b1;
        read_stray_seen <= 1'b0;
        write_gray_previous <= '0;
        read_repair_toggle <= 1'b0;
        read_repair_seen <= 1'b0;
        read_report <= 1'b0;
      end else if (!read_clear_n) begin
        read_parity <= 1'b0;
        empty_copy <= 1'b1;
        read_stray_seen <= 1'b0;
        write_gray_previous <= '0;
        read_repair_toggle <= 1'b0;
        read_repair_seen <= 1'b0;
        read_report <= 1'b0;
      end else begin
        read_parity <= ^read_binary_next;
        empty_copy <= (read_gray_next == write_gray_used) | read_beyond;
        read_stray_seen <= read_stray;
        write_gray_previous <= write_gray_synced;
        read_repair_toggle <= read_repair_toggle ^ read_repair;
        read_repair_seen <= write_repair_synced;
        read_report <= read_repair || (write_repair_synced != read_repair_seen);
      end
    end

    assign read_error = read_report & read_clear_n;

    // a repair on one side is reported on both, as one pulse each
    sync_2ff #(
      .WIDTH (1)
    ) u_write_repair_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_repair_toggle),
      .q     (write_repair_synced)
    );

    sync_2ff #(
      .WIDTH (1)
    ) u_read_repair_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_repair_toggle),
      .q     (read_repair_synced)
    );
  end else begin : no_guard
    assign write_fault = 1'b0;
    assign write_hold = 1'b0;
    assign full_copy = 1'b0;
    assign read_fault = 1'b0;
    assign read_beyond = 1'b0;
    assign empty_copy = 1'b0;
    assign read_gray_used = read_gray_synced;
    assign write_gray_used = write_gray_synced;
    assign write_error = 1'b0;
    assign read_error = 1'b0;
  end

endmodule
