module burst_sched (
  input  logic        clk,
  input  logic        rst_n,

  output logic        slot_available,
  output logic [1:0]  slot_next,
  input  logic        burst_take,
  input  logic [9:0]  burst_channel,
  input  logic [7:0]  burst_sequence,
  input  logic [2:0]  burst_drops,
  input  logic [1:0]  burst_ms_scale,
  input  logic [15:0] burst_crc_init,
  input  logic        burst_abort,

  input  logic        obs_done,
  input  logic [1:0]  obs_done_slot,
  input  logic [4:0]  obs_done_phase,

  output logic        demod_start,
  output logic [1:0]  demod_pass,
  output logic [1:0]  demod_slot,
  output logic [1:0]  demod_region,
  output logic        demod_buffer,
  output logic [4:0]  demod_phase,
  input  logic        demod_busy,
  input  logic        demod_done,

  output logic        decode_start,
  output logic [1:0]  decode_region,
  output logic [2:0]  decode_iterations,
  output logic        decode_first,
  output logic [1:0]  decode_scale,
  input  logic        decode_busy,
  input  logic        decode_done,

  output logic        frame_start,
  output logic [1:0]  frame_region,
  output logic [9:0]  frame_channel,
  output logic [7:0]  frame_sequence,
  output logic [2:0]  frame_drops,
  output logic [15:0] frame_crc_init,
  input  logic        frame_busy,
  input  logic        frame_release,
  input  logic        frame_done,

  output logic        fsm_error
);

  typedef enum logic [1:0] {
    SLOT_FREE    = 2'd0,
    SLOT_FILLING = 2'd1,
    SLOT_READY   = 2'd2,
    SLOT_STARTED = 2'd3
  } slot_state_t;

  typedef enum logic [1:0] {
    REGION_FREE     = 2'd0,
    REGION_FLIGHT   = 2'd1,
    REGION_FINISHED = 2'd2,
    REGION_FRAMING  = 2'd3
  } region_state_t;

  typedef enum logic [3:0] {
    ENTRY_IDLE   = 4'd0,
    PASS1_RUN    = 4'd1,
    CHUNK1_WAIT  = 4'd2,
    CHUNK1_RUN   = 4'd3,
    PASS2_WAIT   = 4'd4,
    PASS2_RUN    = 4'd5,
    CHUNK2_WAIT  = 4'd6,
    CHUNK2_RUN   = 4'd7,
    PASS3_WAIT   = 4'd8,
    PASS3_RUN    = 4'd9,
    CHUNK3_WAIT  = 4'd10,
    CHUNK3_RUN   = 4'd11
  } entry_state_t;

  // bit of each pair of slots or regions in the order words, set when the lower number came first
  localparam int PAIR [4][4] = '{'{0, 0, 1, 2}, '{0, 0, 3, 4}, '{1, 3, 0, 5}, '{2, 4, 5, 0}};

  slot_state_t slot_state [4];
  logic [5:0] slot_order;
  logic [1:0] receive_slot;
  logic [9:0] slot_channel [4];
  logic [7:0] slot_sequence [4];
  logic [2:0] slot_drops [4];
  logic [1:0] slot_scale [4];
  logic [15:0] slot_crc_init [4];
  logic [4:0] slot_phase [4];

  region_state_t region_state [4];
  logic [5:0] region_order;
  logic [9:0] region_channel [4];
  logic [7:0] region_sequence [4];
  logic [2:0] region_drops [4];
  logic [1:0] region_scale [4];
  logic [15:0] region_crc_init [4];

  entry_state_t entry_state [2];
  logic [1:0] entry_slot [2];
  logic [1:0] entry_region [2];

  logic framer_running;

  // arrival order
  logic slot_before [4][4];
  logic region_before [4][4];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        if (a == b) begin
          slot_before[a][b] = 1'b0;
          region_before[a][b] = 1'b0;
        end else if (a < b) begin
          slot_before[a][b] = slot_order[PAIR[a][b]];
          region_before[a][b] = region_order[PAIR[a][b]];
        end else begin
          slot_before[a][b] = !slot_order[PAIR[a][b]];
          region_before[a][b] = !region_order[PAIR[a][b]];
        end
      end
    end
  end

  // entry decode
  logic [1:0] entry_valid;
  logic [1:0] entry_illegal;
  logic [1:0] entry_on_demod;
  logic [1:0] entry_on_decode;
  logic [1:0] entry_wants_demod;
  logic [1:0] entry_wants_decode;
  logic [1:0] entry_reads_slot;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      entry_valid[e] = 1'b0;
      entry_illegal[e] = 1'b0;
      entry_on_demod[e] = 1'b0;
      entry_on_decode[e] = 1'b0;
      entry_wants_demod[e] = 1'b0;
      entry_wants_decode[e] = 1'b0;
      entry_reads_slot[e] = 1'b0;
      case (entry_state[e])
        ENTRY_IDLE: begin
        end
        PASS1_RUN,
        PASS2_RUN,
        PASS3_RUN: begin
          entry_valid[e] = 1'b1;
          entry_on_demod[e] = 1'b1;
          entry_reads_slot[e] = 1'b1;
        end
        PASS2_WAIT,
        PASS3_WAIT: begin
          entry_valid[e] = 1'b1;
          entry_wants_demod[e] = 1'b1;
          entry_reads_slot[e] = 1'b1;
        end
        CHUNK1_WAIT,
        CHUNK2_WAIT: begin
          entry_valid[e] = 1'b1;
          entry_wants_decode[e] = 1'b1;
          entry_reads_slot[e] = 1'b1;
        end
        CHUNK1_RUN,
        CHUNK2_RUN: begin
          entry_valid[e] = 1'b1;
          entry_on_decode[e] = 1'b1;
          entry_reads_slot[e] = 1'b1;
        end
        CHUNK3_WAIT: begin
          entry_valid[e] = 1'b1;
          entry_wants_decode[e] = 1'b1;
        end
        CHUNK3_RUN: begin
          entry_valid[e] = 1'b1;
          entry_on_decode[e] = 1'b1;
        end
        default: begin
          entry_illegal[e] = 1'b1;
        end
      endcase
    end
  end

  // entry 1 goes first when it started earlier
  logic entry1_older;

  assign entry1_older = region_before[entry_region[1]][entry_region[0]];

  // free slot for the parser
  always_comb begin
    slot_available = 1'b0;
    slot_next = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (slot_state[s] == SLOT_FREE) begin
        slot_available = 1'b1;
        slot_next = 2'(s);
      end
    end
  end

  // oldest complete burst
  logic ready_found;
  logic [1:0] ready_slot;

  always_comb begin
    ready_found = 1'b0;
    ready_slot = 2'd0;
    for (int s = 0; s < 4; s++) begin
      logic oldest;
      oldest = (slot_state[s] == SLOT_READY);
      for (int t = 0; t < 4; t++) begin
        if (t != s && slot_state[t] == SLOT_READY && slot_before[t][s]) begin
          oldest = 1'b0;
        end
      end
      if (oldest) begin
        ready_found = 1'b1;
        ready_slot = 2'(s);
      end
    end
  end

  // free region
  logic region_available;
  logic [1:0] region_next;

  always_comb begin
    region_available = 1'b0;
    region_next = 2'd0;
    for (int r = 3; r >= 0; r--) begin
      if (region_state[r] == REGION_FREE) begin
        region_available = 1'b1;
        region_next = 2'(r);
      end
    end
  end

  // oldest region still held, which the framer must take next
  logic oldest_finished;
  logic [1:0] oldest_region;

  logic region_found;

  always_comb begin
    oldest_finished = 1'b0;
    oldest_region = 2'd0;
    region_found = 1'b0;
    for (int r = 0; r < 4; r++) begin
      logic oldest;
      oldest = (region_state[r] != REGION_FREE);
      for (int t = 0; t < 4; t++) begin
        if (t != r && region_state[t] != REGION_FREE && region_before[t][r]) begin
          oldest = 1'b0;
        end
      end
      if (oldest) begin
        region_found = 1'b1;
        oldest_finished = (region_state[r] == REGION_FINISHED);
        oldest_region = 2'(r);
      end
    end
  end

  // Order word repair. An upset can leave a cycle among the held items of an order word, and then none of
  // them is the oldest. A cycle needs three held items, and any three of the four include one of slots 0
  // and 1 and one of regions 0 and 3. In a cycle with no allocation the word is then set to a total order
  // whatever its other bits hold: slots 0 and 1 before slots 2 and 3 (the pairs (0,1) and (2,3) keep their
  // bits), regions 0 to 3 in turn but for the pair (0,1); and the scheduler reports the error.
  logic slot_repair;
  logic region_repair;

  assign slot_repair = (slot_state[0] == SLOT_READY || slot_state[1] == SLOT_READY) && !ready_found && !burst_take;
  assign region_repair = (region_state[0] != REGION_FREE || region_state[3] != REGION_FREE) && !region_found && !new_go;

  // demodulator choice
  logic demod_free;
  logic pass_go;
  logic pass_entry;
  logic new_go;
  logic new_entry;

  // a pass may follow in the cycle of the previous done, since the demodulator drops busy with it
  assign demod_free = !demod_busy && (!(|entry_on_demod) || demod_done);

  always_comb begin
    pass_go = 1'b0;
    pass_entry = 1'b0;
    if (demod_free) begin
      if (entry_wants_demod[0] && entry_wants_demod[1]) begin
        pass_go = 1'b1;
        pass_entry = entry1_older;
      end else if (entry_wants_demod[1]) begin
        pass_go = 1'b1;
        pass_entry = 1'b1;
      end else if (entry_wants_demod[0]) begin
        pass_go = 1'b1;
        pass_entry = 1'b0;
      end
    end
  end

  assign new_entry = (entry_state[0] == ENTRY_IDLE) ? 1'b0 : 1'b1;
  assign new_go = demod_free && !pass_go && ready_found && region_available && (entry_state[0] == ENTRY_IDLE || entry_state[1] == ENTRY_IDLE);

  // decoder choice
  logic decode_free;
  logic chunk_go;
  logic chunk_entry;

  assign decode_free = !decode_busy && (!(|entry_on_decode) || decode_done);

  always_comb begin
    chunk_go = 1'b0;
    chunk_entry = 1'b0;
    if (decode_free) begin
      if (entry_wants_decode[0] && entry_wants_decode[1]) begin
        chunk_go = 1'b1;
        chunk_entry = entry1_older;
      end else if (entry_wants_decode[1]) begin
        chunk_go = 1'b1;
        chunk_entry = 1'b1;
      end else if (entry_wants_decode[0]) begin
        chunk_go = 1'b1;
        chunk_entry = 1'b0;
      end
    end
  end

  // framer choice
  logic frame_go;

  assign frame_go = !framer_running && !frame_busy && oldest_finished;

  // burst entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 2; e++) begin
        entry_state[e] <= ENTRY_IDLE;
        entry_slot[e] <= 2'd0;
        entry_region[e] <= 2'd0;
      end
    end else begin
      for (int e = 0; e < 2; e++) begin
        case (entry_state[e])
          ENTRY_IDLE: begin
            if (new_go && new_entry == 1'(e)) begin
              entry_state[e] <= PASS1_RUN;
              entry_slot[e] <= ready_slot;
              entry_region[e] <= region_next;
            end
          end
          PASS1_RUN: begin
            if (demod_done) begin
              entry_state[e] <= CHUNK1_WAIT;
            end
          end
          CHUNK1_WAIT: begin
            if (chunk_go && chunk_entry == 1'(e)) begin
              entry_state[e] <= CHUNK1_RUN;
            end
          end
          CHUNK1_RUN: begin
            if (decode_done) begin
              entry_state[e] <= PASS2_WAIT;
            end
          end
          PASS2_WAIT: begin
            if (pass_go && pass_entry == 1'(e)) begin
              entry_state[e] <= PASS2_RUN;
            end
          end
          PASS2_RUN: begin
            if (demod_done) begin
              entry_state[e] <= CHUNK2_WAIT;
            end
          end
          CHUNK2_WAIT: begin
            if (chunk_go && chunk_entry == 1'(e)) begin
              entry_state[e] <= CHUNK2_RUN;
            end
          end
          CHUNK2_RUN: begin
            if (decode_done) begin
              entry_state[e] <= PASS3_WAIT;
            end
          end
          PASS3_WAIT: begin
            if (pass_go && pass_entry == 1'(e)) begin
              entry_state[e] <= PASS3_RUN;
            end
          end
          PASS3_RUN: begin
            if (demod_done) begin
              entry_state[e] <= CHUNK3_WAIT;
            end
          end
          CHUNK3_WAIT: begin
            if (chunk_go && chunk_entry == 1'(e)) begin
              entry_state[e] <= CHUNK3_RUN;
            end
          end
          CHUNK3_RUN: begin
            if (decode_done) begin
              entry_state[e] <= ENTRY_IDLE;
            end
          end
          default: begin
            entry_state[e] <= ENTRY_IDLE;
          end
        endcase
      end
    end
  end

  // observation slots
  logic [3:0] slot_needed;

  // a unit still busy on a recovered burst keeps its slot and region until it stops
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_needed[s] = demod_busy && (demod_slot == 2'(s));
      for (int e = 0; e < 2; e++) begin
        if (entry_reads_slot[e] && entry_slot[e] == 2'(s)) begin
          slot_needed[s] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        slot_state[s] <= SLOT_FREE;
      end
      slot_order <= 6'd0;
      receive_slot <= 2'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        case (slot_state[s])
          SLOT_FREE: begin
            if (burst_take && slot_next == 2'(s)) begin
              slot_state[s] <= SLOT_FILLING;
            end
          end
          SLOT_FILLING: begin
            if (burst_abort && receive_slot == 2'(s)) begin
              slot_state[s] <= SLOT_FREE;
            end else if (obs_done && obs_done_slot == 2'(s)) begin
              slot_state[s] <= SLOT_READY;
            end
          end
          SLOT_READY: begin
            if (new_go && ready_slot == 2'(s)) begin
              slot_state[s] <= SLOT_STARTED;
            end
          end
          SLOT_STARTED: begin
            // freed once no burst in flight still reads it, which is after its pass 3
            if (!slot_needed[s]) begin
              slot_state[s] <= SLOT_FREE;
            end
          end
        endcase
      end

      if (burst_take) begin
        receive_slot <= slot_next;
        for (int s = 0; s < 4; s++) begin
          if (2'(s) != slot_next) begin
            slot_order[PAIR[s][slot_next]] <= (2'(s) < slot_next);
          end
        end
      end
      if (slot_repair) begin
        slot_order[4:1] <= 4'b1111;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        slot_channel[s] <= 10'd0;
        slot_sequence[s] <= 8'd0;
        slot_drops[s] <= 3'd0;
        slot_scale[s] <= 2'd0;
        slot_crc_init[s] <= 16'd0;
      end
    end else if (burst_take) begin
      slot_channel[slot_next] <= burst_channel;
      slot_sequence[slot_next] <= burst_sequence;
      slot_drops[slot_next] <= burst_drops;
      slot_scale[slot_next] <= burst_ms_scale;
      slot_crc_init[slot_next] <= burst_crc_init;
    end
  end

  // q arrives with the end of the burst's observations, a cycle before the slot can be chosen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        slot_phase[s] <= 5'd0;
      end
    end else if (obs_done) begin
      slot_phase[obs_done_slot] <= obs_done_phase;
    end
  end

  // posterior regions
  logic [3:0] region_needed;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      region_needed[r] = (demod_busy && (demod_region == 2'(r))) || (decode_busy && (decode_region == 2'(r)));
      for (int e = 0; e < 2; e++) begin
        if (entry_valid[e] && entry_region[e] == 2'(r)) begin
          region_needed[r] = 1'b1;
        end
      end
    end
  end

  logic chunk3_end;
  logic [1:0] chunk3_region;

  always_comb begin
    chunk3_end = 1'b0;
    chunk3_region = 2'd0;
    for (int e = 0; e < 2; e++) begin
      if (decode_done && entry_state[e] == CHUNK3_RUN) begin
        chunk3_end = 1'b1;
        chunk3_region = entry_region[e];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 4; r++) begin
        region_state[r] <= REGION_FREE;
      end
      region_order <= 6'd0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        case (region_state[r])
          REGION_FREE: begin
            if (new_go && region_next == 2'(r)) begin
              region_state[r] <= REGION_FLIGHT;
            end
          end
          REGION_FLIGHT: begin
            if (chunk3_end && chunk3_region == 2'(r)) begin
              region_state[r] <= REGION_FINISHED;
            end else if (!region_needed[r]) begin
              // only after an entry was recovered from an illegal state
              region_state[r] <= REGION_FREE;
            end
          end
          REGION_FINISHED: begin
            if (frame_go && oldest_region == 2'(r)) begin
              region_state[r] <= REGION_FRAMING;
            end
          end
          REGION_FRAMING: begin
            if (frame_release && frame_region == 2'(r)) begin
              region_state[r] <= REGION_FREE;
            end
          end
        endcase
      end

      if (new_go) begin
        for (int r = 0; r < 4; r++) begin
          if (2'(r) != region_next) begin
            region_order[PAIR[r][region_next]] <= (2'(r) < region_next);
          end
        end
      end
      if (region_repair) begin
        region_order[5:1] <= 5'b11111;
      end
    end
  end

  // settings move with the burst from its slot to its region as pass 1 starts, a cycle after the choice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 4; r++) begin
        region_channel[r] <= 10'd0;
        region_sequence[r] <= 8'd0;
        region_drops[r] <= 3'd0;
        region_scale[r] <= 2'd0;
        region_crc_init[r] <= 16'd0;
      end
    end else if (demod_start && demod_pass == 2'd1) begin
      region_channel[demod_region] <= slot_channel[demod_slot];
      region_sequence[demod_region] <= slot_sequence[demod_slot];
      region_drops[demod_region] <= slot_drops[demod_slot];
      region_scale[demod_region] <= slot_scale[demod_slot];
      region_crc_init[demod_region] <= slot_crc_init[demod_slot];
    end
  end

  // demodulator start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      demod_start <= 1'b0;
      demod_pass <= 2'd1;
      demod_slot <= 2'd0;
      demod_region <= 2'd0;
      demod_buffer <= 1'b0;
      demod_phase <= 5'd0;
    end else begin
      demod_start <= pass_go || new_go;
      if (new_go) begin
        demod_pass <= 2'd1;
        demod_slot <= ready_slot;
        demod_region <= region_next;
        demod_buffer <= new_entry;
        demod_phase <= slot_phase[ready_slot];
      end else if (pass_go) begin
        demod_pass <= (entry_state[pass_entry] == PASS2_WAIT) ? 2'd2 : 2'd3;
        demod_slot <= entry_slot[pass_entry];
        demod_region <= entry_region[pass_entry];
        demod_buffer <= pass_entry;
        demod_phase <= slot_phase[entry_slot[pass_entry]];
      end
    end
  end

  // decoder start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_start <= 1'b0;
      decode_region <= 2'd0;
      decode_iterations <= 3'd4;
      decode_first <= 1'b0;
      decode_scale <= 2'd0;
    end else begin
      decode_start <= chunk_go;
      if (chunk_go) begin
        decode_region <= entry_region[chunk_entry];
        decode_first <= (entry_state[chunk_entry] == CHUNK1_WAIT);
        decode_iterations <= (entry_state[chunk_entry] == CHUNK1_WAIT) ? 3'd4 : 3'd3;
        decode_scale <= region_scale[entry_region[chunk_entry]];
      end
    end
  end

  // framer start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      frame_region <= 2'd0;
      frame_channel <= 10'd0;
      frame_sequence <= 8'd0;
      frame_drops <= 3'd0;
      frame_crc_init <= 16'd0;
      framer_running <= 1'b0;
    end else begin
      frame_start <= frame_go;
      if (frame_go) begin
        frame_region <= oldest_region;
        frame_channel <= region_channel[oldest_region];
        frame_sequence <= region_sequence[oldest_region];
        frame_drops <= region_drops[oldest_region];
        frame_crc_init <= region_crc_init[oldest_region];
      end
      if (frame_go) begin
        framer_running <= 1'b1;
      end else if (frame_done) begin
        framer_running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fsm_error <= 1'b0;
    end else begin
      fsm_error <= |entry_illegal || slot_repair || region_repair;
    end
  end

endmodule
