module pkt_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_clear_n,

  input  logic        fifo_valid,
  input  logic [20:0] fifo_data,
  output logic        fifo_pop,

  output logic        register_write_valid,
  output logic [3:0]  register_write_address,
  output logic [15:0] register_write_data,
  input  logic [2:0]  corr_shift,
  input  logic [1:0]  ms_scale,
  input  logic [15:0] crc_init,

  input  logic        slot_available,
  input  logic [1:0]  slot_next,
  output logic        burst_take,
  output logic [9:0]  burst_channel,
  output logic [7:0]  burst_sequence,
  output logic [2:0]  burst_drops,
  output logic [1:0]  burst_ms_scale,
  output logic [15:0] burst_crc_init,
  output logic        burst_abort,
  output logic        burst_open,

  output logic        sample_valid,
  output logic [9:0]  sample_i,
  output logic [9:0]  sample_q,
  output logic        sample_first,
  output logic [1:0]  sample_slot,
  output logic [2:0]  sample_shift,

  output logic        fsm_error
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] BURST = 2'd1;
  localparam logic [1:0] CONFIG = 2'd2;

  localparam logic [1:0] TYPE_BURST = 2'd0;
  localparam logic [1:0] TYPE_CONFIG = 2'd1;

  localparam logic [9:0] LAST_SAMPLE = 10'd1023;

  logic [1:0]  state;
  logic [1:0]  state_next;
  logic [1:0]  decode_state;
  logic [9:0]  sample_count;
  logic [7:0]  words_left;
  logic [1:0]  burst_slot;
  logic [2:0]  burst_shift;
  logic [2:0]  drop_count;
  logic [2:0]  stored_drops;
  logic        sample_side_up;

  logic        word_sop;
  logic [1:0]  header_type;
  logic [7:0]  header_length;
  logic        truncate;
  logic        take;
  logic        drop_header;
  logic        pass_sample;
  logic        write_register;
  logic [4:0]  drop_sum;
  logic [2:0]  drop_saturated;
  logic        burst_open_next;
  logic [9:0]  sample_count_next;
  logic [7:0]  words_left_next;
  logic [1:0]  burst_slot_next;
  logic [2:0]  drop_count_next;
  logic [2:0]  stored_drops_next;
  logic        control_mismatch;
  logic        count_mismatch;

  // the sample-side reset arrives as a clear at clock edges and is handled as a truncation,
  // because the drop count and the burst settings must survive it
  assign sample_side_up = sample_clear_n;

  assign word_sop = fifo_data[20];
  assign header_type = fifo_data[19:18];
  assign header_length = fifo_data[7:0];

  // packet decode
  // a header that cuts a packet short stays in the fifo for one more cycle, so that the
  // abort has freed its slot before the new header asks for one
  // a parity mismatch returns the parser to idle, and the word in the fifo is taken as in idle,
  // because a stalled cycle on top of the fifo's synchronizer delay can cost a sample at the port
  assign decode_state = control_mismatch ? IDLE : state;

  always_comb begin
    state_next = decode_state;
    fifo_pop = 1'b0;
    truncate = 1'b0;
    take = 1'b0;
    drop_header = 1'b0;
    pass_sample = 1'b0;
    write_register = 1'b0;

    // illegal code
    if (state == 2'd3) begin
      state_next = IDLE;
      truncate = burst_open;
    end else if (control_mismatch && burst_open && state == BURST) begin
      // a burst that only one of burst_open and state shows is left to the scheduler's time-out,
      // because it may be a complete burst whose phase search is still running
      state_next = IDLE;
      truncate = 1'b1;
    end else if (!sample_side_up) begin
      state_next = IDLE;
      truncate = burst_open;
    end else if (fifo_valid) begin
      if (word_sop && decode_state != IDLE) begin
        state_next = IDLE;
        truncate = burst_open;
      end else begin
        fifo_pop = 1'b1;
        case (decode_state)
          IDLE: begin
            if (word_sop) begin
              if (header_type == TYPE_BURST) begin
                if (slot_available) begin
                  take = 1'b1;
                  state_next = BURST;
                end else begin
                  drop_header = 1'b1;
                end
              end else if (header_type == TYPE_CONFIG) begin
                if (header_length != 8'd0) begin
                  state_next = CONFIG;
                end
              end else begin
                drop_header = 1'b1;
              end
            end
          end
          BURST: begin
            pass_sample = 1'b1;
            if (sample_count == LAST_SAMPLE) begin
              state_next = IDLE;
            end
          end
          default: begin
            write_register = 1'b1;
            if (words_left == 8'd1) begin
              state_next = IDLE;
            end
          end
        endcase
      end
    end
  end

  // drop count
  assign drop_sum = 5'(drop_count) + (truncate ? 5'(stored_drops) + 5'd1 : 5'd0) + 5'(drop_header);
  assign drop_saturated = (drop_sum > 5'd7) ? 3'd7 : drop_sum[2:0];

  always_comb begin
    if (take) begin
      drop_count_next = 3'd0;
      stored_drops_next = drop_count;
    end else begin
      drop_count_next = drop_saturated;
      stored_drops_next = stored_drops;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 3'd0;
      stored_drops <= 3'd0;
    end else begin
      drop_count <= drop_count_next;
      stored_drops <= stored_drops_next;
    end
  end

  // packet state
  always_comb begin
    burst_open_next = burst_open;
    sample_count_next = sample_count;
    burst_slot_next = burst_slot;
    words_left_next = words_left;

    if (take) begin
      burst_open_next = 1'b1;
      sample_count_next = 10'd0;
      burst_slot_next = slot_next;
    end else if (truncate) begin
      burst_open_next = 1'b0;
    end else if (pass_sample) begin
      sample_count_next = sample_count + 10'd1;
      if (sample_count == LAST_SAMPLE) begin
        burst_open_next = 1'b0;
      end
    end
    if (control_mismatch && !take) begin
      burst_open_next = 1'b0;
    end

    if (fifo_pop && word_sop && header_type == TYPE_CONFIG) begin
      words_left_next = header_length;
    end else if (write_register) begin
      words_left_next = words_left - 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      burst_open <= 1'b0;
      sample_count <= 10'd0;
      words_left <= 8'd0;
      burst_slot <= 2'd0;
      burst_shift <= 3'd0;
    end else begin
      state <= state_next;
      burst_open <= burst_open_next;
      sample_count <= sample_count_next;
      words_left <= words_left_next;
      burst_slot <= burst_slot_next;
      if (take) begin
        burst_shift <= corr_shift;
      end
    end
  end

  // parity guards
  if (tofino_pkg::GUARDS) begin : guard
    logic control_parity;
    logic count_parity;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        control_parity <= 1'b0;
        control_mismatch <= 1'b0;
        count_parity <= 1'b0;
        count_mismatch <= 1'b0;
      end else begin
        control_parity <= ^{state_next, burst_open_next, burst_slot_next, sample_count_next, words_left_next};
        control_mismatch <= control_parity ^ (^{state, burst_open, burst_slot, sample_count, words_left});
        count_parity <= ^{drop_count_next, stored_drops_next};
        count_mismatch <= count_parity ^ (^{drop_count, stored_drops});
      end
    end
  end else begin : no_guard
    assign control_mismatch = 1'b0;
    assign count_mismatch = 1'b0;
  end

  // samples to the correlator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
    end else begin
      sample_valid <= pass_sample;
      sample_first <= pass_sample && sample_count == 10'd0;
    end
  end

  always_ff @(posedge clk) begin
    sample_i <= fifo_data[19:10];
    sample_q <= fifo_data[9:0];
  end

  assign sample_slot = burst_slot;
  assign sample_shift = burst_shift;

  // burst header to the scheduler
  assign burst_take = take;
  assign burst_channel = fifo_data[17:8];
  assign burst_sequence = fifo_data[7:0];
  assign burst_drops = drop_count;
  assign burst_ms_scale = ms_scale;
  assign burst_crc_init = crc_init;
  assign burst_abort = truncate;

  // writes land at the end of the cycle, in time for a header popped in the next one
  assign register_write_valid = write_register;
  assign register_write_address = fifo_data[19:16];
  assign register_write_data = fifo_data[15:0];

  // a drop count upset is only reported, and the count goes on from it
  assign fsm_error = (state == 2'd3) || control_mismatch || count_mismatch;

endmodule
