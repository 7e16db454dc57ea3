module out_framer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_out,
  input  logic         output_clear_n,
  input  logic         rst_output_side_n,

  input  logic         frame_start,
  input  logic         frame_start_check,
  input  logic [1:0]   frame_region,
  input  logic [9:0]   frame_channel,
  input  logic [7:0]   frame_sequence,
  input  logic [2:0]   frame_drops,
  input  logic [15:0]  frame_crc_init,
  output logic         frame_busy,
  output logic         frame_release,
  output logic         frame_done,

  output logic         frame_post_request,
  output logic [1:0]   frame_post_region,
  output logic [4:0]   frame_post_column,
  input  logic         frame_post_grant,
  input  logic [127:0] frame_post_read_data,

  input  logic         unit_error,
  output logic         fsm_error,

  output logic [7:0]   out_data,
  output logic         out_valid,
  output logic         out_sop,
  input  logic         out_ready
);

  localparam logic [15:0] CRC_POLY = 16'h1021;
  localparam logic [5:0] LAST_BYTE = 6'd35;
  localparam int INFORMATION_COLUMNS = 16;

  // the expiry is registered, so a read ends after 2,048 cycles
  localparam logic [10:0] READ_TIMEOUT = 11'd2046;

  typedef enum logic [1:0] {
    FRAME_IDLE  = 2'd0,
    FRAME_READ  = 2'd1,
    FRAME_WRITE = 2'd2
  } frame_state_t;

  function automatic logic [15:0] crc_update(input logic [15:0] crc, input logic [15:0] bits);
    logic [15:0] value;
    logic feedback;
    value = crc;
    for (int i = 0; i < 16; i++) begin
      feedback = value[15] ^ bits[i];
      value = {value[14:0], 1'b0};
      if (feedback) begin
        value = value ^ CRC_POLY;
      end
    end
    crc_update = value;
  endfunction

  // reads of a record, the information columns and then the base matrix blocks row by row
  typedef struct packed {
    logic       row_end;
    logic [3:0] shift;
    logic [4:0] column;
  } read_entry_t;

  function automatic read_entry_t [127:0] read_table();
    read_entry_t [127:0] entries;
    int index;
    entries = '0;
    for (int c = 0; c < INFORMATION_COLUMNS; c++) begin
      entries[c].column = 5'(c);
    end
    index = INFORMATION_COLUMNS;
    for (int r = 0; r < tofino_pkg::BASE_ROWS; r++) begin
      for (int c = 0; c < tofino_pkg::BASE_COLUMNS; c++) begin
        if (tofino_pkg::BASE_SHIFT[r][c] >= 0) begin
          entries[index].column = 5'(c);
          entries[index].shift = 4'(tofino_pkg::BASE_SHIFT[r][c]);
          index++;
        end
      end
      entries[index - 1].row_end = 1'b1;
    end
    return entries;
  endfunction

  function automatic int read_count();
    int count;
    count = INFORMATION_COLUMNS;
    for (int r = 0; r < tofino_pkg::BASE_ROWS; r++) begin
      for (int c = 0; c < tofino_pkg::BASE_COLUMNS; c++) begin
        if (tofino_pkg::BASE_SHIFT[r][c] >= 0) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  localparam read_entry_t [127:0] READ_TABLE = read_table();
  localparam logic [6:0] LAST_READ = 7'(read_count() - 1);

  frame_state_t state;
  logic [3:0] column;
  logic column_high;
  logic [6:0] read_index;
  logic read_valid;
  logic [15:0] column_bits;
  logic column_valid;
  logic column_last;
  logic [255:0] payload;
  logic [15:0] crc;
  logic [5:0] byte_index;
  logic [9:0] channel;
  logic [7:0] sequence_number;
  logic [2:0] drops;
  logic [7:0] record_number;
  logic error_sticky;
  logic check_valid;
  logic [3:0] read_shift;
  logic read_row_end;
  logic [3:0] check_shift;
  logic check_row_end;
  logic [15:0] check_sum;
  logic parity_fail;

  logic write_full;
  logic write_accept;
  logic [7:0] write_byte;
  logic [15:0] read_signs;
  logic fifo_write_error;

  logic record_start;
  logic guard_abort;
  logic guard_idle;
  logic guard_report;

  // hard decisions, bit j of a column is lane j
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      read_signs[j] = frame_post_read_data[8 * j + 7];
    end
  end

  // magnitudes are not needed
  logic [111:0] unused_magnitudes;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      unused_magnitudes[7 * j +: 7] = frame_post_read_data[8 * j +: 7];
    end
  end

  assign frame_busy = (state != FRAME_IDLE);
  assign frame_post_column = {column_high, column};

  // record bytes
  always_comb begin
    case (byte_index)
      6'd0: write_byte = {(crc == 16'd0), drops, error_sticky, !parity_fail, channel[9:8]};
      6'd1: write_byte = channel[7:0];
      6'd2: write_byte = sequence_number;
      6'd3: write_byte = record_number;
      default: write_byte = payload[7:0];
    endcase
  end

  assign write_accept = (state == FRAME_WRITE) && !write_full;

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FRAME_IDLE;
      frame_post_request <= 1'b0;
      frame_post_region <= 2'd0;
      column <= 4'd0;
      column_high <= 1'b0;
      read_index <= 7'd0;
      byte_index <= 6'd0;
      frame_release <= 1'b0;
      frame_done <= 1'b0;
      fsm_error <= 1'b0;
    end else begin
      frame_release <= 1'b0;
      frame_done <= 1'b0;
      fsm_error <= 1'b0;
      case (state)
        FRAME_IDLE: begin
          if (record_start) begin
            state <= FRAME_READ;
            frame_post_request <= 1'b1;
            frame_post_region <= frame_region;
            column <= 4'd0;
            column_high <= 1'b0;
            read_index <= 7'd0;
          end
        end
        FRAME_READ: begin
          // an index past the last read, from an upset, ends the read as the last read does and is
          // reported while the request stands
          if (frame_post_grant && frame_post_request) begin
            read_index <= read_index + 7'd1;
            if (read_index >= LAST_READ) begin
              frame_post_request <= 1'b0;
              frame_release <= 1'b1;
            end
            if (read_index != LAST_READ) begin
              {column_high, column} <= READ_TABLE[read_index + 7'd1].column;
            end
          end
          if (frame_post_request && read_index > LAST_READ) begin
            fsm_error <= 1'b1;
          end
          // the read is over when its release comes back, whatever the index that ended it
          if (column_last && !frame_post_request) begin
            state <= FRAME_WRITE;
            byte_index <= 6'd0;
          end
        end
        FRAME_WRITE: begin
          // an index above the last byte, from an upset, ends the record as the last byte does
          if (write_accept) begin
            byte_index <= byte_index + 6'd1;
            if (byte_index >= LAST_BYTE) begin
              state <= FRAME_IDLE;
              frame_done <= 1'b1;
              fsm_error <= (byte_index != LAST_BYTE);
            end
          end
        end
        // release and done let the scheduler go on to the next record
        default: begin
          state <= FRAME_IDLE;
          frame_post_request <= 1'b0;
          frame_release <= 1'b1;
          frame_done <= 1'b1;
          fsm_error <= 1'b1;
        end
      endcase

      // A guard ends a read or a record as an illegal state does. While idle it only reports, because a
      // release or done there would free the region that the scheduler has just chosen.
      if (guard_abort) begin
        state <= FRAME_IDLE;
        frame_post_request <= 1'b0;
        frame_release <= 1'b1;
        frame_done <= 1'b1;
        fsm_error <= 1'b1;
      end else if (guard_idle) begin
        if (!record_start) begin
          frame_post_request <= 1'b0;
        end
        fsm_error <= 1'b1;
      end
      if (guard_report) begin
        fsm_error <= 1'b1;
      end
    end
  end

  // column pipeline, with the shift and row end of each read beside its data
  // read_index already counts the read whose data returns, so the information reads are those up to 16
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_shift <= 4'd0;
      read_row_end <= 1'b0;
      column_bits <= 16'd0;
      column_valid <= 1'b0;
      check_valid <= 1'b0;
      check_shift <= 4'd0;
      check_row_end <= 1'b0;
      column_last <= 1'b0;
    end else begin
      read_valid <= frame_post_request && frame_post_grant;
      if (frame_post_request && frame_post_grant) begin
        read_shift <= READ_TABLE[read_index].shift;
        read_row_end <= READ_TABLE[read_index].row_end;
      end
      column_valid <= read_valid && (read_index <= 7'(INFORMATION_COLUMNS));
      check_valid <= read_valid && (read_index > 7'(INFORMATION_COLUMNS));
      column_last <= frame_release;
      if (read_valid) begin
        column_bits <= read_signs;
        check_shift <= read_shift;
        check_row_end <= read_row_end;
      end
    end
  end

  // payload and crc
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload <= 256'd0;
      crc <= 16'd0;
    end else begin
      if (state == FRAME_IDLE && record_start) begin
        crc <= frame_crc_init;
      end else if (column_valid) begin
        crc <= crc_update(crc, column_bits);
      end
      if (column_valid) begin
        payload <= {column_bits, payload[255:16]};
      end else if (write_accept && byte_index >= 6'd4) begin
        payload <= {8'd0, payload[255:8]};
      end
    end
  end

  // syndrome
  logic [15:0] check_bits;
  logic [15:0] row_sum;

  assign check_bits = 16'({column_bits, column_bits} >> check_shift);
  assign row_sum = check_sum ^ check_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_sum <= 16'd0;
      parity_fail <= 1'b0;
    end else begin
      // a record cut short by an upset leaves a row sum behind
      if (state == FRAME_IDLE && record_start) begin
        check_sum <= 16'd0;
        parity_fail <= 1'b0;
      end else if (check_valid) begin
        if (check_row_end) begin
          check_sum <= 16'd0;
          if (row_sum != 16'd0) begin
            parity_fail <= 1'b1;
          end
        end else begin
          check_sum <= row_sum;
        end
      end
    end
  end

  // record header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel <= 10'd0;
      sequence_number <= 8'd0;
      drops <= 3'd0;
      record_number <= 8'd0;
      error_sticky <= 1'b0;
    end else begin
      if (state == FRAME_IDLE && record_start) begin
        channel <= frame_channel;
        sequence_number <= frame_sequence;
        drops <= frame_drops;
      end
      if (write_accept && byte_index >= LAST_BYTE) begin
        record_number <= record_number + 8'd1;
      end
      // an error in the cycle that byte 0 is written goes to the next record
      if (unit_error) begin
        error_sticky <= 1'b1;
      end else if (write_accept && byte_index == 6'd0) begin
        error_sticky <= 1'b0;
      end
    end
  end

  // guards
  if (tofino_pkg::GUARDS) begin : guard
    logic control_parity;
    logic control_mismatch;
    logic record_parity;
    logic record_mismatch;
    logic [10:0] read_timer;
    logic read_expired;
    logic read_stuck;

    // next value of the control group for a refused and for a granted read, so that the late grant
    // only selects between two parities formed from registers
    frame_state_t state_after;
    logic [1:0] region_after;
    logic [5:0] byte_after;
    logic request_held;
    logic request_granted;
    logic [4:0] column_held;
    logic [4:0] column_granted;
    logic [6:0] index_held;
    logic [6:0] index_granted;
    logic parity_held;
    logic parity_granted;

    always_comb begin
      state_after = state;
      region_after = frame_post_region;
      byte_after = byte_index;
      request_held = frame_post_request;
      request_granted = frame_post_request;
      column_held = {column_high, column};
      column_granted = {column_high, column};
      index_held = read_index;
      index_granted = read_index;
      case (state)
        FRAME_IDLE: begin
          if (record_start) begin
            state_after = FRAME_READ;
            request_held = 1'b1;
            request_granted = 1'b1;
            region_after = frame_region;
            column_held = 5'd0;
            column_granted = 5'd0;
            index_held = 7'd0;
            index_granted = 7'd0;
          end else if (guard_idle) begin
            request_held = 1'b0;
            request_granted = 1'b0;
          end
        end
        FRAME_READ: begin
          if (frame_post_request) begin
            index_granted = read_index + 7'd1;
            if (read_index >= LAST_READ) begin
              request_granted = 1'b0;
            end
            if (read_index != LAST_READ) begin
              column_granted = READ_TABLE[read_index + 7'd1].column;
            end
          end
          if (column_last && !frame_post_request) begin
            state_after = FRAME_WRITE;
            byte_after = 6'd0;
          end
        end
        FRAME_WRITE: begin
          if (write_accept) begin
            byte_after = byte_index + 6'd1;
            if (byte_index >= LAST_BYTE) begin
              state_after = FRAME_IDLE;
            end
          end
        end
        default: begin
          state_after = FRAME_IDLE;
          request_held = 1'b0;
          request_granted = 1'b0;
        end
      endcase
      if (guard_abort) begin
        state_after = FRAME_IDLE;
        request_held = 1'b0;
        request_granted = 1'b0;
      end
      parity_held = ^{state_after, request_held, region_after, column_held, index_held, byte_after};
      parity_granted = ^{state_after, request_granted, region_after, column_granted, index_granted, byte_after};
    end

    // record number and error bit, which only report
    logic [7:0] record_after;
    logic sticky_after;

    assign record_after = (write_accept && byte_index >= LAST_BYTE) ? record_number + 8'd1 : record_number;
    assign sticky_after = unit_error || (error_sticky && !(write_accept && byte_index == 6'd0));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        control_parity <= 1'b0;
        control_mismatch <= 1'b0;
        record_parity <= 1'b0;
        record_mismatch <= 1'b0;
        read_timer <= 11'd0;
        read_expired <= 1'b0;
      end else begin
        control_parity <= frame_post_grant ? parity_granted : parity_held;
        control_mismatch <= control_parity ^ (^{state, frame_post_request, frame_post_region, column, column_high,
                                                read_index, byte_index});
        record_parity <= ^{record_after, sticky_after};
        record_mismatch <= record_parity ^ (^{record_number, error_sticky});
        read_timer <= (state == FRAME_READ) ? read_timer + 11'd1 : 11'd0;
        read_expired <= (state == FRAME_READ) && (read_timer == READ_TIMEOUT);
      end
    end

    // release and then column_last follow the last read, so a read state with neither and no request is stuck
    assign read_stuck = (state == FRAME_READ) && !frame_post_request && !frame_release && !column_last;
    assign guard_abort = (control_mismatch && state != FRAME_IDLE) || read_stuck
                         || (read_expired && state == FRAME_READ);
    assign guard_idle = control_mismatch && state == FRAME_IDLE;

    // a record starts only with both the start and its check, and either one alone is only reported,
    // because the scheduler frees the region of a record that never started
    assign record_start = frame_start && frame_start_check;
    assign guard_report = record_mismatch || fifo_write_error || (frame_start != frame_start_check);
  end else begin : no_guard
    logic unused;

    assign record_start = frame_start;
    assign guard_abort = 1'b0;
    assign guard_idle = 1'b0;
    assign guard_report = 1'b0;
    assign unused = ^{frame_start_check, fifo_write_error};
  end

  // output fifo and port
  logic fifo_valid;
  logic [8:0] fifo_data;
  logic fifo_pop;

  // a repair on either side of the fifo is reported at the write side
  logic unused_read_error;

  async_fifo #(
    .WIDTH (9),
    .DEPTH (16)
  ) u_fifo (
    .write_clk     (clk),
    .write_rst_n   (rst_n),
    .write_clear_n (output_clear_n),
    .write_valid   (write_accept),
    .write_data    ({(byte_index == 6'd0), write_byte}),
    .write_full    (write_full),
    .write_error   (fifo_write_error),
    .read_clk      (clk_out),
    .read_rst_n    (rst_output_side_n),
    .read_clear_n  (1'b1),
    .read_valid    (fifo_valid),
    .read_data     (fifo_data),
    .read_pop      (fifo_pop),
    .read_error    (unused_read_error)
  );

  out_serializer u_serializer (
    .clk        (clk_out),
    .rst_n      (rst_output_side_n),
    .fifo_valid (fifo_valid),
    .fifo_data  (fifo_data),
    .fifo_pop   (fifo_pop),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_sop    (out_sop),
    .out_ready  (out_ready)
  );

endmodule
