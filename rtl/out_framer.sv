module out_framer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_out,
  input  logic         rst_output_core_n,
  input  logic         rst_output_side_n,

  input  logic         frame_start,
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

  frame_state_t state;
  logic [3:0] column;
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

  logic write_full;
  logic write_accept;
  logic [7:0] write_byte;
  logic [15:0] read_signs;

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
  assign frame_post_column = {1'b0, column};

  // record bytes
  always_comb begin
    case (byte_index)
      6'd0: write_byte = {(crc == 16'd0), drops, error_sticky, 1'b0, channel[9:8]};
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
          if (frame_start) begin
            state <= FRAME_READ;
            frame_post_request <= 1'b1;
            frame_post_region <= frame_region;
            column <= 4'd0;
          end
        end
        FRAME_READ: begin
          if (frame_post_grant && frame_post_request) begin
            if (column == 4'd15) begin
              frame_post_request <= 1'b0;
              frame_release <= 1'b1;
            end else begin
              column <= column + 4'd1;
            end
          end
          if (column_valid && column_last) begin
            state <= FRAME_WRITE;
            byte_index <= 6'd0;
          end
        end
        FRAME_WRITE: begin
          if (write_accept) begin
            byte_index <= byte_index + 6'd1;
            if (byte_index == LAST_BYTE) begin
              state <= FRAME_IDLE;
              frame_done <= 1'b1;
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
    end
  end

  // column pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      column_bits <= 16'd0;
      column_valid <= 1'b0;
      column_last <= 1'b0;
    end else begin
      read_valid <= frame_post_request && frame_post_grant;
      column_valid <= read_valid;
      column_last <= frame_release;
      if (read_valid) begin
        column_bits <= read_signs;
      end
    end
  end

  // payload and crc
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload <= 256'd0;
      crc <= 16'd0;
    end else begin
      if (state == FRAME_IDLE && frame_start) begin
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

  // record header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel <= 10'd0;
      sequence_number <= 8'd0;
      drops <= 3'd0;
      record_number <= 8'd0;
      error_sticky <= 1'b0;
    end else begin
      if (state == FRAME_IDLE && frame_start) begin
        channel <= frame_channel;
        sequence_number <= frame_sequence;
        drops <= frame_drops;
      end
      if (write_accept && byte_index == LAST_BYTE) begin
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

  // output fifo and port
  logic fifo_valid;
  logic [8:0] fifo_data;
  logic fifo_pop;

  async_fifo #(
    .WIDTH (9),
    .DEPTH (16)
  ) u_fifo (
    .write_clk   (clk),
    .write_rst_n (rst_output_core_n),
    .write_valid (write_accept),
    .write_data  ({(byte_index == 6'd0), write_byte}),
    .write_full  (write_full),
    .read_clk    (clk_out),
    .read_rst_n  (rst_output_side_n),
    .read_valid  (fifo_valid),
    .read_data   (fifo_data),
    .read_pop    (fifo_pop)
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
