module burst_sched (
  input  logic        clk,
  input  logic        clk_guard,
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
  input  logic        burst_open,
  input  logic [1:0]  sample_slot,

  input  logic        obs_done,
  input  logic [1:0]  obs_done_slot,
  input  logic [4:0]  obs_done_phase,
  output logic        obs_flush,
  output logic [1:0]  obs_flush_slot,

  output logic        demod_start,
  output logic        demod_start_check,
  output logic [1:0]  demod_pass,
  output logic [1:0]  demod_slot,
  output logic [1:0]  demod_region,
  output logic        demod_buffer,
  output logic [4:0]  demod_phase,
  input  logic        demod_busy,
  input  logic        demod_done,
  output logic        demod_abort,

  output logic        decode_start,
  output logic        decode_start_check,
  output logic [1:0]  decode_region,
  output logic [2:0]  decode_iterations,
  output logic        decode_first,
  output logic [1:0]  decode_scale,
  input  logic        decode_busy,
  input  logic        decode_done,
  output logic        decode_abort,

  output logic        frame_start,
  output logic        frame_start_check,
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

  localparam bit GUARDS = tofino_pkg::GUARDS;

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

  localparam int PASS_LIMIT = 1024;
  localparam int CHUNK_LIMIT = 2048;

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

  // guard results, all low without guards
  logic [1:0] entry_mismatch;
  logic [3:0] slot_mismatch;
  logic [3:0] slot_doubt;
  logic [3:0] region_mismatch;
  logic [3:0] region_doubt;
  logic       link_mismatch;
  logic [3:0] slot_expire;
  logic       guard_report;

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

  // An entry whose parity fails, whose region is not in flight, or whose region the other entry holds
  // as well starts no unit until the upset behind it is repaired.
  logic [1:0] entry_doubt;
  logic [1:0] entry_ready_demod;
  logic [1:0] entry_ready_decode;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      entry_doubt[e] = GUARDS && (entry_mismatch[e] || (entry_valid[e]
                                  && (region_state[entry_region[e]] != REGION_FLIGHT
                                      || (entry_valid[1 - e] && entry_region[1 - e] == entry_region[e]))));
      entry_ready_demod[e] = entry_wants_demod[e] && !entry_doubt[e];
      entry_ready_decode[e] = entry_wants_decode[e] && !entry_doubt[e];
    end
  end

  // entry 1 goes first when it started earlier
  logic entry1_older;

  assign entry1_older = region_before[entry_region[1]][entry_region[0]];

  // users of slots and regions
  logic [3:0] slot_needed;
  logic [3:0] region_needed;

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

  // A slot or region whose parity fails, or a free one that a unit still uses, is not chosen until
  // it is rebuilt from its users below.
  logic [3:0] slot_blocked;
  logic [3:0] region_blocked;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_blocked[s] = GUARDS && (slot_doubt[s] || slot_needed[s] || (burst_open && receive_slot == 2'(s)));
    end
    for (int r = 0; r < 4; r++) begin
      region_blocked[r] = GUARDS && (region_doubt[r] || region_needed[r]);
    end
  end

  // free slot for the parser
  always_comb begin
    slot_available = 1'b0;
    slot_next = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (slot_state[s] == SLOT_FREE && !slot_blocked[s]) begin
        slot_available = 1'b1;
        slot_next = 2'(s);
      end
    end
  end

  // oldest complete burst
  logic [3:0] slot_ready;
  logic ready_found;
  logic [1:0] ready_slot;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_ready[s] = slot_state[s] == SLOT_READY && !slot_doubt[s];
    end
  end

  always_comb begin
    ready_found = 1'b0;
    ready_slot = 2'd0;
    for (int s = 0; s < 4; s++) begin
      logic oldest;
      oldest = slot_ready[s];
      for (int t = 0; t < 4; t++) begin
        if (t != s && slot_ready[t] && slot_before[t][s]) begin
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
      if (region_state[r] == REGION_FREE && !region_blocked[r]) begin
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
        oldest_finished = (region_state[r] == REGION_FINISHED) && !region_doubt[r];
        oldest_region = 2'(r);
      end
    end
  end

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
      if (entry_ready_demod[0] && entry_ready_demod[1]) begin
        pass_go = 1'b1;
        pass_entry = entry1_older;
      end else if (entry_ready_demod[1]) begin
        pass_go = 1'b1;
        pass_entry = 1'b1;
      end else if (entry_ready_demod[0]) begin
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
      if (entry_ready_decode[0] && entry_ready_decode[1]) begin
        chunk_go = 1'b1;
        chunk_entry = entry1_older;
      end else if (entry_ready_decode[1]) begin
        chunk_go = 1'b1;
        chunk_entry = 1'b1;
      end else if (entry_ready_decode[0]) begin
        chunk_go = 1'b1;
        chunk_entry = 1'b0;
      end
    end
  end

  // framer choice
  logic frame_go;

  assign frame_go = !framer_running && !frame_busy && oldest_finished;

  // order word repair
  // An upset can leave a cycle among three held items of an order word, so that none of them is the
  // oldest. The word is then set to a total order in the next cycle that allocates no item of it.
  logic slot_held;
  logic region_held;
  logic slot_repair;
  logic region_repair;

  always_comb begin
    slot_held = 1'b0;
    region_held = 1'b0;
    for (int i = 0; i < 4; i++) begin
      slot_held |= slot_ready[i];
      region_held |= (region_state[i] != REGION_FREE);
    end
  end

  assign slot_repair = slot_held && !ready_found && !burst_take;
  assign region_repair = region_held && !region_found && !new_go;

  // A unit that runs for exactly one entry must hold that entry's start fields. A unit that two
  // entries claim is left to the entry parity, since one of the two is not real.
  logic [1:0] entry_pass [2];
  logic demod_fields_wrong;
  logic decode_fields_wrong;

  always_comb begin
    demod_fields_wrong = 1'b0;
    decode_fields_wrong = 1'b0;
    for (int e = 0; e < 2; e++) begin
      case (entry_state[e])
        PASS1_RUN: entry_pass[e] = 2'd1;
        PASS2_RUN: entry_pass[e] = 2'd2;
        default:   entry_pass[e] = 2'd3;
      endcase
      if (entry_on_demod[e] && (demod_region != entry_region[e] || demod_slot != entry_slot[e]
                                || demod_buffer != 1'(e) || demod_pass != entry_pass[e])) begin
        demod_fields_wrong = 1'b1;
      end
      if (entry_on_decode[e] && (decode_region != entry_region[e] || decode_first != (entry_state[e] == CHUNK1_RUN)
                                 || decode_iterations != ((entry_state[e] == CHUNK1_RUN) ? 3'd4 : 3'd3))) begin
        decode_fields_wrong = 1'b1;
      end
    end
    demod_fields_wrong &= ^entry_on_demod;
    decode_fields_wrong &= ^entry_on_decode;
  end

  // entry drops
  // An entry whose unit has gone idle without a done, or whose pass or chunk timed out, is freed, and
  // its slot and region follow once no unit uses them. The decoder takes a start only together with
  // its check.
  logic [1:0] entry_stalled;
  logic [1:0] entry_drop;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      entry_stalled[e] = GUARDS && ((entry_on_demod[e] && !demod_busy && !(demod_start && demod_start_check) && !demod_done)
                                    || (entry_on_decode[e] && !decode_busy && !(decode_start && decode_start_check)
                                        && !decode_done));
      entry_drop[e] = entry_mismatch[e] || entry_stalled[e] || (entry_on_demod[e] && demod_abort)
                      || (entry_on_decode[e] && decode_abort);
    end
  end

  // burst entries
  entry_state_t entry_state_next [2];
  logic [1:0] entry_slot_next [2];
  logic [1:0] entry_region_next [2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      entry_state_next[e] = entry_state[e];
      entry_slot_next[e] = entry_slot[e];
      entry_region_next[e] = entry_region[e];
      case (entry_state[e])
        ENTRY_IDLE: begin
          if (new_go && new_entry == 1'(e)) begin
            entry_state_next[e] = PASS1_RUN;
            entry_slot_next[e] = ready_slot;
            entry_region_next[e] = region_next;
          end
        end
        PASS1_RUN: begin
          if (demod_done) begin
            entry_state_next[e] = CHUNK1_WAIT;
          end
        end
        CHUNK1_WAIT: begin
          if (chunk_go && chunk_entry == 1'(e)) begin
            entry_state_next[e] = CHUNK1_RUN;
          end
        end
        CHUNK1_RUN: begin
          if (decode_done) begin
            entry_state_next[e] = PASS2_WAIT;
          end
        end
        PASS2_WAIT: begin
          if (pass_go && pass_entry == 1'(e)) begin
            entry_state_next[e] = PASS2_RUN;
          end
        end
        PASS2_RUN: begin
          if (demod_done) begin
            entry_state_next[e] = CHUNK2_WAIT;
          end
        end
        CHUNK2_WAIT: begin
          if (chunk_go && chunk_entry == 1'(e)) begin
            entry_state_next[e] = CHUNK2_RUN;
          end
        end
        CHUNK2_RUN: begin
          if (decode_done) begin
            entry_state_next[e] = PASS3_WAIT;
          end
        end
        PASS3_WAIT: begin
          if (pass_go && pass_entry == 1'(e)) begin
            entry_state_next[e] = PASS3_RUN;
          end
        end
        PASS3_RUN: begin
          if (demod_done) begin
            entry_state_next[e] = CHUNK3_WAIT;
          end
        end
        CHUNK3_WAIT: begin
          if (chunk_go && chunk_entry == 1'(e)) begin
            entry_state_next[e] = CHUNK3_RUN;
          end
        end
        CHUNK3_RUN: begin
          if (decode_done) begin
            entry_state_next[e] = ENTRY_IDLE;
          end
        end
        default: begin
          entry_state_next[e] = ENTRY_IDLE;
        end
      endcase
      if (entry_drop[e] && entry_state[e] != ENTRY_IDLE) begin
        entry_state_next[e] = ENTRY_IDLE;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 2; e++) begin
        entry_state[e] <= ENTRY_IDLE;
        entry_slot[e] <= 2'd0;
        entry_region[e] <= 2'd0;
      end
    end else begin
      entry_state <= entry_state_next;
      entry_slot <= entry_slot_next;
      entry_region <= entry_region_next;
    end
  end

  // observation slots
  // A slot is rebuilt as started while an entry holds it, as filling while receive_slot names it, and
  // as free otherwise, which loses a complete burst. The correlator may still complete a slot freed
  // this way, so it is flushed.
  logic [3:0] slot_rebuild;
  logic [3:0] slot_dropped;
  slot_state_t slot_rebuilt [4];
  slot_state_t slot_state_next [4];
  logic [1:0] receive_slot_next;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_rebuild[s] = slot_mismatch[s] || (slot_blocked[s] && slot_state[s] == SLOT_FREE);
      if (slot_needed[s] || (new_go && ready_slot == 2'(s))) begin
        slot_rebuilt[s] = SLOT_STARTED;
      end else if (receive_slot == 2'(s)) begin
        slot_rebuilt[s] = SLOT_FILLING;
      end else begin
        slot_rebuilt[s] = SLOT_FREE;
      end
      slot_dropped[s] = slot_rebuild[s] && slot_rebuilt[s] == SLOT_FREE;
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_state_t present;

      present = slot_rebuild[s] ? slot_rebuilt[s] : slot_state[s];
      slot_state_next[s] = present;
      case (present)
        SLOT_FREE: begin
          if (burst_take && slot_next == 2'(s)) begin
            slot_state_next[s] = SLOT_FILLING;
          end
        end
        SLOT_FILLING: begin
          if (burst_abort && receive_slot == 2'(s)) begin
            slot_state_next[s] = SLOT_FREE;
          end else if (obs_done && obs_done_slot == 2'(s)) begin
            slot_state_next[s] = SLOT_READY;
          end else if (slot_expire[s]) begin
            slot_state_next[s] = SLOT_FREE;
          end
        end
        SLOT_READY: begin
          if (new_go && ready_slot == 2'(s)) begin
            slot_state_next[s] = SLOT_STARTED;
          end
        end
        SLOT_STARTED: begin
          // freed once no burst in flight still reads it, which is after its pass 3
          if (!slot_needed[s]) begin
            slot_state_next[s] = SLOT_FREE;
          end
        end
      endcase
    end

    if (burst_take) begin
      receive_slot_next = slot_next;
    end else if (link_mismatch) begin
      receive_slot_next = sample_slot;
    end else begin
      receive_slot_next = receive_slot;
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
      slot_state <= slot_state_next;
      receive_slot <= receive_slot_next;

      if (burst_take) begin
        for (int s = 0; s < 4; s++) begin
          if (2'(s) != slot_next) begin
            slot_order[PAIR[s][slot_next]] <= (2'(s) < slot_next);
          end
        end
      end
      // slots 0 and 1 before slots 2 and 3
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

  // A region is rebuilt as in flight while an entry or a unit holds it, as framing while the framer
  // reads it, and as free otherwise. A framing region that the framer does not read is rebuilt too.
  // The framer counts as reading while it is busy or starting, so that an upset of framer_running
  // alone does not free its region.
  logic framer_active;
  logic [3:0] region_rebuild;
  region_state_t region_rebuilt [4];
  region_state_t region_state_next [4];

  assign framer_active = framer_running || frame_start || frame_busy;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic framed;
      region_state_t present;

      framed = (framer_active && frame_region == 2'(r)) || (frame_go && oldest_region == 2'(r));
      region_rebuild[r] = region_mismatch[r] || (region_blocked[r] && region_state[r] == REGION_FREE)
                          || (GUARDS && region_state[r] == REGION_FRAMING && !(framer_active && frame_region == 2'(r)));
      if (region_needed[r]) begin
        region_rebuilt[r] = REGION_FLIGHT;
      end else if (framed) begin
        region_rebuilt[r] = REGION_FRAMING;
      end else begin
        region_rebuilt[r] = REGION_FREE;
      end

      present = region_rebuild[r] ? region_rebuilt[r] : region_state[r];
      region_state_next[r] = present;
      case (present)
        REGION_FREE: begin
          if (new_go && region_next == 2'(r)) begin
            region_state_next[r] = REGION_FLIGHT;
          end
        end
        REGION_FLIGHT: begin
          if (chunk3_end && chunk3_region == 2'(r)) begin
            region_state_next[r] = REGION_FINISHED;
          end else if (!region_needed[r]) begin
            // only after an entry was recovered
            region_state_next[r] = REGION_FREE;
          end
        end
        REGION_FINISHED: begin
          if (frame_go && oldest_region == 2'(r)) begin
            region_state_next[r] = REGION_FRAMING;
          end
        end
        REGION_FRAMING: begin
          if (frame_release && frame_region == 2'(r)) begin
            region_state_next[r] = REGION_FREE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 4; r++) begin
        region_state[r] <= REGION_FREE;
      end
      region_order <= 6'd0;
    end else begin
      region_state <= region_state_next;

      if (new_go) begin
        for (int r = 0; r < 4; r++) begin
          if (2'(r) != region_next) begin
            region_order[PAIR[r][region_next]] <= (2'(r) < region_next);
          end
        end
      end
      // regions in turn, but for the pair (0, 1)
      if (region_repair) begin
        region_order[5:1] <= 5'b11111;
      end
    end
  end

  // Settings move with the burst from its slot to its region as pass 1 starts, a cycle after the
  // choice. A start whose fields disagree with its entry is aborted and must not overwrite them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 4; r++) begin
        region_channel[r] <= 10'd0;
        region_sequence[r] <= 8'd0;
        region_drops[r] <= 3'd0;
        region_scale[r] <= 2'd0;
        region_crc_init[r] <= 16'd0;
      end
    end else if (demod_start && (!GUARDS || demod_start_check) && demod_pass == 2'd1 && !(GUARDS && demod_fields_wrong)) begin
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
  // A framer that is idle with no done, and no start that it can take, is no longer running. After a
  // parity failure of this group, framer_running is rebuilt from the framer's own busy flag.
  logic framer_stray;
  logic framer_running_next;
  logic [1:0] frame_region_next;

  assign framer_stray = GUARDS && framer_running && !frame_busy && !(frame_start && frame_start_check) && !frame_done;

  always_comb begin
    if (frame_go) begin
      framer_running_next = 1'b1;
    end else if (link_mismatch) begin
      framer_running_next = frame_start || frame_busy;
    end else if (frame_done || framer_stray) begin
      framer_running_next = 1'b0;
    end else begin
      framer_running_next = framer_running;
    end
    frame_region_next = frame_go ? oldest_region : frame_region;
  end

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
      frame_region <= frame_region_next;
      if (frame_go) begin
        frame_channel <= region_channel[oldest_region];
        frame_sequence <= region_sequence[oldest_region];
        frame_drops <= region_drops[oldest_region];
        frame_crc_init <= region_crc_init[oldest_region];
      end
      framer_running <= framer_running_next;
    end
  end

  // error report
  logic guard_alarm;

  assign guard_alarm = GUARDS && (|entry_mismatch || |entry_stalled || |slot_rebuild || |region_rebuild
                                  || link_mismatch || framer_stray || |slot_expire);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fsm_error <= 1'b0;
    end else begin
      fsm_error <= |entry_illegal || slot_repair || region_repair || guard_report;
    end
  end

  // guards
  if (GUARDS) begin : guard
    logic [1:0] entry_parity;
    logic [3:0] slot_parity;
    logic [3:0] region_parity;
    logic       link_parity;
    logic       error_last;

    logic [9:0]  pass_timer;
    logic [10:0] chunk_timer;
    logic        pass_counting;
    logic        chunk_counting;

    logic [5:0] age_prescale;
    logic [1:0] slot_age [4];
    logic       age_tick;
    logic [3:0] aging;
    logic       flush_wanted;
    logic [1:0] flush_slot;

    // Each parity register takes the parity of its group's next value, and the mismatch register
    // compares the present value with it, so the check acts two edges after an upset.
    always_ff @(posedge clk_guard or negedge rst_n) begin
      if (!rst_n) begin
        entry_parity <= 2'd0;
        entry_mismatch <= 2'd0;
        slot_parity <= 4'd0;
        slot_mismatch <= 4'd0;
        region_parity <= 4'd0;
        region_mismatch <= 4'd0;
        link_parity <= 1'b0;
        link_mismatch <= 1'b0;
      end else begin
        for (int e = 0; e < 2; e++) begin
          entry_parity[e] <= ^{entry_state_next[e], entry_slot_next[e], entry_region_next[e]};
          entry_mismatch[e] <= ^{entry_state[e], entry_slot[e], entry_region[e], entry_parity[e]};
        end
        for (int i = 0; i < 4; i++) begin
          slot_parity[i] <= ^slot_state_next[i];
          slot_mismatch[i] <= ^{slot_state[i], slot_parity[i]};
          region_parity[i] <= ^region_state_next[i];
          region_mismatch[i] <= ^{region_state[i], region_parity[i]};
        end
        link_parity <= ^{framer_running_next, frame_region_next, receive_slot_next};
        link_mismatch <= ^{framer_running, frame_region, receive_slot, link_parity};
      end
    end

    // a slot or region code that fails its parity is not chosen in the cycle of the upset either
    always_comb begin
      for (int i = 0; i < 4; i++) begin
        slot_doubt[i] = slot_mismatch[i] || ^{slot_state[i], slot_parity[i]};
        region_doubt[i] = region_mismatch[i] || ^{region_state[i], region_parity[i]};
      end
    end

    // one report for the checks that one upset sets off in consecutive cycles
    always_ff @(posedge clk_guard or negedge rst_n) begin
      if (!rst_n) begin
        error_last <= 1'b0;
      end else begin
        error_last <= |entry_illegal || slot_repair || region_repair || guard_alarm;
      end
    end

    assign guard_report = guard_alarm && !error_last;

    // pass and chunk time-outs, and units started with wrong fields
    assign pass_counting = |entry_on_demod && !demod_start;
    assign chunk_counting = |entry_on_decode && !decode_start;

    always_ff @(posedge clk_guard or negedge rst_n) begin
      if (!rst_n) begin
        pass_timer <= 10'd0;
        chunk_timer <= 11'd0;
        demod_abort <= 1'b0;
        decode_abort <= 1'b0;
      end else begin
        pass_timer <= pass_counting ? pass_timer + 10'd1 : 10'd0;
        chunk_timer <= chunk_counting ? chunk_timer + 11'd1 : 11'd0;
        demod_abort <= !demod_abort && (demod_fields_wrong || (pass_counting && pass_timer == 10'(PASS_LIMIT - 2)));
        decode_abort <= !decode_abort && (decode_fields_wrong
                                          || (chunk_counting && chunk_timer == 11'(CHUNK_LIMIT - 2)));
      end
    end

    // start checks
    // A unit takes a start only while its check is high as well, so that a one-bit upset of either
    // register neither starts it on stale fields nor goes unseen.
    always_ff @(posedge clk_guard or negedge rst_n) begin
      if (!rst_n) begin
        demod_start_check <= 1'b0;
        decode_start_check <= 1'b0;
        frame_start_check <= 1'b0;
      end else begin
        demod_start_check <= pass_go || new_go;
        decode_start_check <= chunk_go;
        frame_start_check <= frame_go;
      end
    end

    // end-of-burst age of each filling slot, in steps of 64 cycles, from the cycle in which the parser
    // stops receiving into it
    assign age_tick = &age_prescale;

    always_comb begin
      for (int s = 0; s < 4; s++) begin
        aging[s] = slot_state[s] == SLOT_FILLING && !(burst_open && receive_slot == 2'(s));
      end
    end

    always_ff @(posedge clk_guard or negedge rst_n) begin
      if (!rst_n) begin
        age_prescale <= 6'd0;
        for (int s = 0; s < 4; s++) begin
          slot_age[s] <= 2'd0;
        end
      end else begin
        age_prescale <= age_prescale + 6'd1;
        for (int s = 0; s < 4; s++) begin
          if (!aging[s]) begin
            slot_age[s] <= 2'd0;
          end else if (age_tick && slot_age[s] != 2'd3) begin
            slot_age[s] <= slot_age[s] + 2'd1;
          end
        end
      end
    end

    // One slot is flushed a cycle. A slot dropped by its rebuild goes first, and an expired slot keeps
    // its age and waits.
    always_comb begin
      flush_wanted = 1'b0;
      flush_slot = 2'd0;
      slot_expire = 4'd0;
      for (int s = 3; s >= 0; s--) begin
        if (aging[s] && slot_age[s] == 2'd3) begin
          flush_wanted = 1'b1;
          flush_slot = 2'(s);
        end
      end
      if (flush_wanted && !(|slot_dropped)) begin
        slot_expire[flush_slot] = 1'b1;
      end
      for (int s = 3; s >= 0; s--) begin
        if (slot_dropped[s]) begin
          flush_wanted = 1'b1;
          flush_slot = 2'(s);
        end
      end
    end

    always_ff @(posedge clk_guard or negedge rst_n) begin
      if (!rst_n) begin
        obs_flush <= 1'b0;
        obs_flush_slot <= 2'd0;
      end else begin
        obs_flush <= flush_wanted;
        obs_flush_slot <= flush_slot;
      end
    end
  end else begin : no_guard
    logic unused;

    assign entry_mismatch = 2'd0;
    assign slot_mismatch = 4'd0;
    assign slot_doubt = 4'd0;
    assign region_mismatch = 4'd0;
    assign region_doubt = 4'd0;
    assign link_mismatch = 1'b0;
    assign slot_expire = 4'd0;
    assign guard_report = 1'b0;
    assign demod_abort = 1'b0;
    assign decode_abort = 1'b0;
    assign obs_flush = 1'b0;
    assign obs_flush_slot = 2'd0;
    assign demod_start_check = 1'b0;
    assign decode_start_check = 1'b0;
    assign frame_start_check = 1'b0;
    assign unused = ^{clk_guard, burst_open, slot_dropped, guard_alarm, demod_fields_wrong, decode_fields_wrong};
  end

endmodule
