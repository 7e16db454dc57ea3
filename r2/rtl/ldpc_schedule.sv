module ldpc_schedule
  import tofino_pkg::*;
#(
  parameter int WEIGHT = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    decode_start,
  input  logic                    decode_start_check,
  input  logic [1:0]              decode_region,
  input  logic [2:0]              decode_iterations,
  input  logic                    decode_first,
  input  logic [1:0]              decode_scale,
  input  logic                    decode_abort,
  output logic                    decode_busy,
  output logic                    decode_done,
  output logic                    fsm_error,

  input  logic [1:0]              demod_bank,
  output logic [1:0]              region,
  output logic                    read_request,
  output logic [4:0]              read_column,
  output logic                    write_request,
  output logic [4:0]              write_column,
  output logic [3:0]              write_shift,
  output logic                    write_bank,

  output logic                    check_read,
  output logic [3:0]              check_read_row,
  output logic                    check_write,
  output logic [3:0]              check_write_row,
  output logic                    check_entry,

  output logic                    lane_enable,
  output logic                    read_load,
  output logic                    check_load,
  output logic                    add_valid,
  output logic                    add_zero,
  output logic                    add_entry,
  output logic [2:0]              add_k,
  output logic [3:0]              add_shift,
  output logic                    track_valid,
  output logic                    track_first,
  output logic                    track_last,
  output logic                    track_entry,
  output logic [2:0]              track_k,
  output logic [1:0]              scale,
  output logic                    prep_valid,
  output logic                    prep_entry,
  output logic [2:0]              prep_k,
  output logic                    prep_bank
);

  localparam int LAYERS = BASE_ROWS;

  // tables hold ROW_WEIGHT_MAX positions so that every 3-bit k selects inside them
  typedef logic [ROW_WEIGHT_MAX-1:0][4:0] column_list_t;
  typedef logic [ROW_WEIGHT_MAX-1:0][3:0] shift_list_t;

  // layer tables in LAYER_ORDER, positions k in ascending column order
  function automatic column_list_t [LAYERS-1:0] layer_columns();
    column_list_t [LAYERS-1:0] columns;
    columns = '0;
    for (int p = 0; p < LAYERS; p++) begin
      int k;
      k = 0;
      for (int c = 0; c < BASE_COLUMNS; c++) begin
        if (BASE_SHIFT[LAYER_ORDER[p]][c] >= 0) begin
          columns[p][k] = 5'(c);
          k++;
        end
      end
    end
    return columns;
  endfunction

  function automatic shift_list_t [LAYERS-1:0] layer_shifts();
    shift_list_t [LAYERS-1:0] shifts;
    shifts = '0;
    for (int p = 0; p < LAYERS; p++) begin
      int k;
      k = 0;
      for (int c = 0; c < BASE_COLUMNS; c++) begin
        if (BASE_SHIFT[LAYER_ORDER[p]][c] >= 0) begin
          shifts[p][k] = 4'(BASE_SHIFT[LAYER_ORDER[p]][c]);
          k++;
        end
      end
    end
    return shifts;
  endfunction

  function automatic logic [LAYERS-1:0][WEIGHT-1:0] layer_masks(input bit even_only);
    logic [LAYERS-1:0][WEIGHT-1:0] masks;
    masks = '0;
    for (int p = 0; p < LAYERS; p++) begin
      int k;
      k = 0;
      for (int c = 0; c < BASE_COLUMNS; c++) begin
        if (BASE_SHIFT[LAYER_ORDER[p]][c] >= 0) begin
          masks[p][k] = !even_only || (c % 2 == 0);
          k++;
        end
      end
    end
    return masks;
  endfunction

  function automatic logic [LAYERS-1:0][BASE_COLUMNS-1:0] layer_column_sets();
    logic [LAYERS-1:0][BASE_COLUMNS-1:0] sets;
    sets = '0;
    for (int p = 0; p < LAYERS; p++) begin
      for (int c = 0; c < BASE_COLUMNS; c++) begin
        sets[p][c] = BASE_SHIFT[LAYER_ORDER[p]][c] >= 0;
      end
    end
    return sets;
  endfunction

  function automatic logic [LAYERS-1:0][3:0] layer_rows();
    logic [LAYERS-1:0][3:0] rows;
    for (int p = 0; p < LAYERS; p++) begin
      rows[p] = 4'(LAYER_ORDER[p]);
    end
    return rows;
  endfunction

  localparam column_list_t [LAYERS-1:0]           LAYER_COLUMN = layer_columns();
  localparam shift_list_t [LAYERS-1:0]            LAYER_SHIFT = layer_shifts();
  localparam logic [LAYERS-1:0][WEIGHT-1:0]       LAYER_MASK = layer_masks(1'b0);
  localparam logic [LAYERS-1:0][WEIGHT-1:0]       LAYER_EVEN = layer_masks(1'b1);
  localparam logic [LAYERS-1:0][3:0]              LAYER_ROW = layer_rows();
  localparam logic [LAYERS-1:0][BASE_COLUMNS-1:0] LAYER_COLUMN_SET = layer_column_sets();

  function automatic logic [2:0] lowest(input logic [WEIGHT-1:0] mask);
    lowest = 3'd0;
    for (int k = WEIGHT - 1; k >= 0; k--) begin
      if (mask[k]) begin
        lowest = 3'(k);
      end
    end
  endfunction

  function automatic logic [2:0] count(input logic [WEIGHT-1:0] mask);
    count = 3'd0;
    for (int k = 0; k < WEIGHT; k++) begin
      count = count + 3'(mask[k]);
    end
  endfunction

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] READ = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;

  logic [1:0]        state;
  logic [2:0]        iterations;
  logic              first_chunk;

  // read side
  logic [3:0]        position;
  logic [2:0]        iteration;
  logic [WEIGHT-1:0] remaining;
  logic              layer_entry;
  logic              last_bank;
  logic              check_read_done;
  column_list_t      current_columns;
  logic [WEIGHT-1:0] even_positions;
  logic [WEIGHT-1:0] next_mask;
  logic [WEIGHT-1:0] next_even;

  // result entries of the layers waiting for write-back
  logic [WEIGHT-1:0] pending [2];
  logic [3:0]        entry_position [2];
  logic [WEIGHT-1:0] entry_even [2];
  logic [1:0]        entry_ready;
  logic              newest;

  // write-back registers, one a bank
  logic [1:0]        write_full;
  logic [4:0]        write_held_column [2];
  logic [3:0]        write_held_shift [2];
  logic              older;

  // read pipeline
  logic              r1_valid;
  logic              r1_first;
  logic              r1_last;
  logic              r1_entry;
  logic              r1_zero;
  logic [2:0]        r1_k;
  logic [3:0]        r1_shift;
  logic              r2_valid;
  logic              r2_first;
  logic              r2_last;
  logic              r2_entry;
  logic              zero_hold;
  logic              check_write_pending;

  logic              reading;
  logic              zero_layer;

  assign reading = state == READ;
  assign zero_layer = first_chunk && (iteration == 3'd0);

  // columns read by a finished layer and not yet written back
  logic [BASE_COLUMNS-1:0] outstanding;
  column_list_t            entry_columns [2];
  logic [WEIGHT-1:0]       hazard;

  assign entry_columns[0] = LAYER_COLUMN[entry_position[0]];
  assign entry_columns[1] = LAYER_COLUMN[entry_position[1]];

  always_comb begin
    for (int k = 0; k < WEIGHT; k++) begin
      hazard[k] = outstanding[current_columns[k]];
    end
  end

  // read candidates
  logic [WEIGHT-1:0] layer_pending;
  logic              one_left;
  logic [WEIGHT-1:0] candidate;
  logic [WEIGHT-1:0] candidate_in_bank [2];
  logic [1:0]        read_possible;
  logic [1:0]        remaining_in_bank;
  logic              preferred;
  logic [1:0]        write_possible;

  // a position's q slot is free once the layer two back has prepared it, and the last read
  // waits for all of them because it overwrites that layer's result entry
  assign layer_pending = pending[layer_entry];
  assign one_left = (remaining & (remaining - 1'b1)) == '0;

  always_comb begin
    candidate = '0;
    if (reading && !(one_left && |layer_pending)) begin
      candidate = remaining & ~hazard & ~layer_pending;
    end
  end

  assign candidate_in_bank[0] = candidate & even_positions;
  assign candidate_in_bank[1] = candidate & ~even_positions;
  assign read_possible[0] = |candidate_in_bank[0] && !demod_bank[0];
  assign read_possible[1] = |candidate_in_bank[1] && !demod_bank[1];
  assign remaining_in_bank[0] = |(remaining & even_positions);
  assign remaining_in_bank[1] = |(remaining & ~even_positions);
  assign preferred = (&remaining_in_bank) ? !last_bank : remaining_in_bank[1];
  assign write_possible = write_full & ~demod_bank;

  // issue, one read and one write to different banks
  logic read_issue;
  logic read_bank;
  logic write_issue;

  always_comb begin
    read_issue = 1'b0;
    read_bank = preferred;
    write_issue = 1'b0;
    write_bank = 1'b0;
    if (write_possible[0] && read_possible[1] && write_possible[1] && read_possible[0]) begin
      read_issue = 1'b1;
      write_issue = 1'b1;
      read_bank = preferred;
      write_bank = !preferred;
    end else if (write_possible[0] && read_possible[1]) begin
      read_issue = 1'b1;
      write_issue = 1'b1;
      read_bank = 1'b1;
      write_bank = 1'b0;
    end else if (write_possible[1] && read_possible[0]) begin
      read_issue = 1'b1;
      write_issue = 1'b1;
      read_bank = 1'b0;
      write_bank = 1'b1;
    end else if (|write_possible) begin
      write_issue = 1'b1;
      write_bank = (&write_possible) ? older : write_possible[1];
    end else if (|read_possible) begin
      read_issue = 1'b1;
      read_bank = read_possible[preferred] ? preferred : !preferred;
    end
  end

  logic [2:0]        read_k;
  logic [WEIGHT-1:0] remaining_after;
  logic              layer_complete;
  logic              iteration_over;
  logic              last_layer;
  logic [3:0]        next_position;

  assign read_k = lowest(candidate_in_bank[read_bank]);
  assign remaining_after = read_issue ? remaining & ~(WEIGHT'(1) << read_k) : remaining;
  assign layer_complete = read_issue && (remaining_after == '0);

  // a count past the chunk's last iteration comes only from an upset, and it ends the chunk after the
  // layer 15 that is running (chunks have 4 iterations or 3)
  assign iteration_over = (iteration >= 3'd4) || ((iteration == 3'd3) && (iterations < 3'd4));
  assign last_layer = (position == 4'(LAYERS - 1)) && ((iteration == iterations - 3'd1) || iteration_over);
  assign next_position = position + 4'd1;

  assign read_request = read_issue;
  assign read_column = current_columns[read_k];
  assign write_request = write_issue;
  assign write_column = write_held_column[write_bank];
  assign write_shift = write_held_shift[write_bank];

  // bank of the fourth read from now by the read rule, registered for the next cycle's choice,
  // so that the write-back prepared then meets a read in the other bank when it issues
  logic [2:0] guess_even [5];
  logic [2:0] guess_odd [5];
  logic       guess_bank [5];
  logic [2:0] next_even_count;
  logic [2:0] next_odd_count;
  logic       want_bank;

  assign next_even_count = count(next_mask & next_even);
  assign next_odd_count = count(next_mask & ~next_even);

  always_comb begin
    guess_even[0] = count(remaining & even_positions);
    guess_odd[0] = count(remaining & ~even_positions);
    guess_bank[0] = last_bank;
    for (int step = 0; step < 4; step++) begin
      guess_even[step+1] = guess_even[step];
      guess_odd[step+1] = guess_odd[step];
      if ((guess_even[step] != 3'd0) && (guess_odd[step] != 3'd0)) begin
        guess_bank[step+1] = !guess_bank[step];
      end else begin
        guess_bank[step+1] = guess_odd[step] != 3'd0;
      end
      if (guess_bank[step+1]) begin
        guess_odd[step+1] = guess_odd[step] - 3'd1;
      end else begin
        guess_even[step+1] = guess_even[step] - 3'd1;
      end
      if ((guess_even[step+1] == 3'd0) && (guess_odd[step+1] == 3'd0)) begin
        guess_even[step+1] = next_even_count;
        guess_odd[step+1] = next_odd_count;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      want_bank <= 1'b0;
    end else begin
      want_bank <= !guess_bank[4];
    end
  end

  // choose the next write-back to prepare, oldest layer first
  // the choice is {valid, entry, bank, k}, and later assignments win, so the older entry and the wanted
  // bank are tried last
  function automatic logic [5:0] choose_write(input logic [1:0] occupied, input logic [1:0] eligible,
                                              input logic newest_entry, input logic want,
                                              input logic [1:0][WEIGHT-1:0] pending_bits,
                                              input logic [1:0][WEIGHT-1:0] even_bits);
    logic                   entry;
    logic [1:0][WEIGHT-1:0] in_bank;

    choose_write = '0;
    for (int attempt = 1; attempt >= 0; attempt--) begin
      entry = (&eligible) ? (newest_entry ^ (attempt == 0)) : eligible[1];
      in_bank[0] = pending_bits[entry] & even_bits[entry];
      in_bank[1] = pending_bits[entry] & ~even_bits[entry];
      if (eligible[entry]) begin
        if (|in_bank[!want] && !occupied[!want]) begin
          choose_write = {1'b1, entry, !want, lowest(in_bank[!want])};
        end
        if (|in_bank[want] && !occupied[want]) begin
          choose_write = {1'b1, entry, want, lowest(in_bank[want])};
        end
      end
    end
  endfunction

  logic [1:0]        occupied;
  logic [1:0]        eligible;
  logic              choose_valid;
  logic              choose_entry;
  logic              choose_bank;
  logic [2:0]        choose_k;

  assign occupied[0] = (write_full[0] && !(write_issue && !write_bank)) || (prep_valid && !prep_bank);
  assign occupied[1] = (write_full[1] && !(write_issue && write_bank)) || (prep_valid && prep_bank);
  assign eligible[0] = entry_ready[0] && |pending[0];
  assign eligible[1] = entry_ready[1] && |pending[1];
  assign {choose_valid, choose_entry, choose_bank, choose_k} = choose_write(occupied, eligible, newest, want_bank,
                                                                            {pending[1], pending[0]},
                                                                            {entry_even[1], entry_even[0]});

  // state machine
  logic       chunk_start;
  logic       drained;
  logic       illegal;
  logic       guard_fault;
  logic       guard_error;
  logic [1:0] state_if_held;
  logic [1:0] state_if_complete;

  assign drained = !(|pending[0]) && !(|pending[1]) && !prep_valid && !(|write_full) && !r1_valid && !r2_valid && !track_valid && !check_write_pending;
  assign illegal = (state != IDLE) && (state != READ) && (state != DRAIN);

  // next state for either outcome of layer_complete, which comes late
  always_comb begin
    case (state)
      IDLE: state_if_held = chunk_start ? READ : IDLE;
      READ: state_if_held = READ;
      DRAIN: state_if_held = drained ? IDLE : DRAIN;
      default: state_if_held = IDLE;
    endcase
    state_if_complete = ((state == READ) && last_layer) ? DRAIN : state_if_held;
    if (guard_fault) begin
      state_if_held = IDLE;
      state_if_complete = IDLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      decode_done <= 1'b0;
      fsm_error <= 1'b0;
    end else begin
      state <= layer_complete ? state_if_complete : state_if_held;
      decode_done <= ((state == DRAIN) && drained) || illegal || guard_fault;
      fsm_error <= ((state == READ) && layer_complete && last_layer && iteration_over) || illegal || guard_error;
    end
  end

  assign decode_busy = state != IDLE;
  assign lane_enable = state != IDLE;

  logic active;

  assign active = (state == READ) || (state == DRAIN);

  // chunk settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region <= 2'd0;
      scale <= 2'd0;
      iterations <= 3'd0;
      first_chunk <= 1'b0;
    end else if (state == IDLE && chunk_start) begin
      region <= decode_region;
      scale <= decode_scale;
      iterations <= decode_iterations;
      first_chunk <= decode_first;
    end
  end

  // read position and the tables of the layer being read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 4'd0;
      iteration <= 3'd0;
      remaining <= '0;
      layer_entry <= 1'b0;
      last_bank <= 1'b0;
      check_read_done <= 1'b0;
      current_columns <= '0;
      even_positions <= '0;
      next_mask <= '0;
      next_even <= '0;
    end else if (!active) begin
      position <= 4'd0;
      iteration <= 3'd0;
      remaining <= LAYER_MASK[0];
      layer_entry <= 1'b0;
      last_bank <= 1'b0;
      check_read_done <= 1'b0;
      current_columns <= LAYER_COLUMN[0];
      even_positions <= LAYER_EVEN[0];
      next_mask <= LAYER_MASK[1];
      next_even <= LAYER_EVEN[1];
    end else begin
      if (check_read) begin
        check_read_done <= 1'b1;
      end
      if (read_issue) begin
        last_bank <= read_bank;
        remaining <= remaining_after;
      end
      if (layer_complete) begin
        position <= next_position;
        remaining <= next_mask;
        layer_entry <= !layer_entry;
        check_read_done <= 1'b0;
        current_columns <= LAYER_COLUMN[next_position];
        even_positions <= next_even;
        next_mask <= LAYER_MASK[next_position + 4'd1];
        next_even <= LAYER_EVEN[next_position + 4'd1];
        if (position == 4'(LAYERS - 1)) begin
          iteration <= iteration + 3'd1;
        end
      end
    end
  end

  // result entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending[0] <= '0;
      pending[1] <= '0;
      entry_position[0] <= 4'd0;
      entry_position[1] <= 4'd0;
      entry_even[0] <= '0;
      entry_even[1] <= '0;
      entry_ready <= 2'b00;
      newest <= 1'b0;
    end else if (!active) begin
      pending[0] <= '0;
      pending[1] <= '0;
      entry_ready <= 2'b00;
    end else begin
      if (choose_valid) begin
        pending[choose_entry][choose_k] <= 1'b0;
      end
      if (r2_valid && r2_last) begin
        entry_ready[r2_entry] <= 1'b1;
      end
      if (layer_complete) begin
        pending[layer_entry] <= LAYER_MASK[position];
        entry_position[layer_entry] <= position;
        entry_even[layer_entry] <= even_positions;
        entry_ready[layer_entry] <= 1'b0;
        newest <= layer_entry;
      end
    end
  end

  // write-back preparation, registers and outstanding columns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_valid <= 1'b0;
      prep_entry <= 1'b0;
      prep_k <= 3'd0;
      prep_bank <= 1'b0;
      outstanding <= '0;
      write_full <= 2'b00;
      write_held_column[0] <= 5'd0;
      write_held_column[1] <= 5'd0;
      write_held_shift[0] <= 4'd0;
      write_held_shift[1] <= 4'd0;
      older <= 1'b0;
    end else if (!active) begin
      outstanding <= '0;
      prep_valid <= 1'b0;
      write_full <= 2'b00;
    end else begin
      outstanding <= (outstanding & ~(write_issue ? BASE_COLUMNS'(1) << write_column : '0)) | (layer_complete ? LAYER_COLUMN_SET[position] : '0);
      prep_valid <= choose_valid;
      if (choose_valid) begin
        prep_entry <= choose_entry;
        prep_k <= choose_k;
        prep_bank <= choose_bank;
      end
      if (write_issue) begin
        write_full[write_bank] <= 1'b0;
      end
      if (prep_valid) begin
        write_full[prep_bank] <= 1'b1;
        write_held_column[prep_bank] <= entry_columns[prep_entry][prep_k];
        write_held_shift[prep_bank] <= LAYER_SHIFT[entry_position[prep_entry]][prep_k];
        older <= occupied[!prep_bank] ? !prep_bank : prep_bank;
      end
    end
  end

  // read pipeline control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r1_first <= 1'b0;
      r1_last <= 1'b0;
      r1_entry <= 1'b0;
      r1_zero <= 1'b0;
      r1_k <= 3'd0;
      r1_shift <= 4'd0;
      r2_valid <= 1'b0;
      r2_first <= 1'b0;
      r2_last <= 1'b0;
      r2_entry <= 1'b0;
      add_k <= 3'd0;
      add_shift <= 4'd0;
      zero_hold <= 1'b0;
      track_valid <= 1'b0;
      track_first <= 1'b0;
      track_last <= 1'b0;
      track_entry <= 1'b0;
      track_k <= 3'd0;
    end else begin
      r1_valid <= read_issue && active;
      r2_valid <= r1_valid && active;
      track_valid <= r2_valid && active;
      if (read_issue) begin
        r1_first <= remaining == LAYER_MASK[position];
        r1_last <= layer_complete;
        r1_entry <= layer_entry;
        r1_zero <= zero_layer;
        r1_k <= read_k;
        r1_shift <= LAYER_SHIFT[position][read_k];
      end
      if (r1_valid) begin
        r2_first <= r1_first;
        r2_last <= r1_last;
        r2_entry <= r1_entry;
        add_k <= r1_k;
        add_shift <= r1_shift;
      end
      if (r1_valid && r1_first) begin
        zero_hold <= r1_zero;
      end
      if (r2_valid) begin
        track_first <= r2_first;
        track_last <= r2_last;
        track_entry <= r2_entry;
        track_k <= add_k;
      end
    end
  end

  assign read_load = r1_valid;
  assign check_load = r1_valid && r1_first;
  assign add_valid = r2_valid;
  assign add_entry = r2_entry;
  assign add_zero = zero_hold;

  // check-state port, reads first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_write_pending <= 1'b0;
      check_entry <= 1'b0;
      check_write_row <= 4'd0;
    end else if (!active) begin
      check_write_pending <= 1'b0;
    end else begin
      if (check_write) begin
        check_write_pending <= 1'b0;
      end
      if (track_valid && track_last) begin
        check_write_pending <= 1'b1;
        check_entry <= track_entry;
        check_write_row <= LAYER_ROW[entry_position[track_entry]];
      end
    end
  end

  assign check_read = reading && !check_read_done && !zero_layer;
  assign check_read_row = LAYER_ROW[position];
  assign check_write = check_write_pending && !check_read;

  // guards
  if (GUARDS) begin : g_guard
    logic [1:0] write_outcome;
    logic       started;

    // write-back of this cycle: none, to bank 0 or to bank 1
    assign write_outcome = write_issue ? (write_bank ? 2'd2 : 2'd1) : 2'd0;

    // state, chunk settings and read position
    logic control_settings;
    logic control_if_held;
    logic control_if_complete;
    logic control_parity;
    logic control_mismatch;

    assign control_settings = ((state == IDLE) && chunk_start) ? ^{decode_iterations, decode_region, decode_first}
                                                               : ^{iterations, region, first_chunk};
    assign control_if_held = ^state_if_held ^ control_settings ^ (active && ^{position, iteration});
    assign control_if_complete = ^state_if_complete ^ control_settings
                               ^ (active && ^{next_position, iteration + 3'(position == 4'(LAYERS - 1))});

    // result entries and write-back registers
    logic       writeback_idle;
    logic       writeback_common_held;
    logic       writeback_common_complete;
    logic [1:0] ready_next;
    logic       held_column_next;
    logic [2:0] writeback_if_held;
    logic [2:0] writeback_if_complete;
    logic       writeback_parity;
    logic       writeback_mismatch;

    assign writeback_idle = ^{entry_position[0], entry_position[1], prep_entry, prep_k, prep_bank,
                              write_held_column[0], write_held_column[1]};
    assign ready_next[0] = entry_ready[0] || (r2_valid && r2_last && !r2_entry);
    assign ready_next[1] = entry_ready[1] || (r2_valid && r2_last && r2_entry);
    assign held_column_next = prep_valid ? ^{write_held_column[!prep_bank], entry_columns[prep_entry][prep_k]}
                                         : ^{write_held_column[0], write_held_column[1]};
    assign writeback_common_held = ^{ready_next, entry_position[0], entry_position[1]} ^ held_column_next
                                 ^ ^{pending[0], pending[1]};
    assign writeback_common_complete = ^{ready_next[!layer_entry], entry_position[!layer_entry], position}
                                     ^ held_column_next ^ ^pending[!layer_entry] ^ ^LAYER_MASK[position];

    // a choice always clears a set pending bit, and write_full takes the occupied mask of the outcome
    for (genvar w = 0; w < 3; w++) begin : g_write
      logic [1:0] freed;
      logic [1:0] full_next;
      logic       valid;
      logic       entry;
      logic       bank;
      logic [2:0] k;
      logic       prep_next;

      assign freed = (w == 0) ? 2'b00 : 2'(1 << (w - 1));
      assign full_next = (write_full & ~freed) | ({2{prep_valid}} & (prep_bank ? 2'b10 : 2'b01));
      assign {valid, entry, bank, k} = choose_write(full_next, eligible, newest, want_bank, {pending[1], pending[0]},
                                                    {entry_even[1], entry_even[0]});
      assign prep_next = valid ^ (valid ? ^{entry, k, bank} : ^{prep_entry, prep_k, prep_bank});
      assign writeback_if_held[w] = writeback_common_held ^ ^full_next ^ prep_next ^ valid;
      assign writeback_if_complete[w] = writeback_common_complete ^ ^full_next ^ prep_next
                                      ^ (valid && (entry != layer_entry));
    end

    // columns read and not yet written back
    logic [BASE_COLUMNS-1:0] layer_set;
    logic                    outside_layer;
    logic [1:0]              cleared;
    logic [1:0]              cleared_outside;
    logic [2:0]              outstanding_if_held;
    logic [2:0]              outstanding_if_complete;
    logic                    outstanding_parity;
    logic                    outstanding_mismatch;

    assign layer_set = LAYER_COLUMN_SET[position];
    assign outside_layer = ^(outstanding & ~layer_set);
    for (genvar b = 0; b < 2; b++) begin : g_cleared
      assign cleared[b] = outstanding[write_held_column[b]];
      assign cleared_outside[b] = outstanding[write_held_column[b]] && !layer_set[write_held_column[b]];
    end
    assign outstanding_if_held = {3{^outstanding}} ^ {cleared, 1'b0};
    assign outstanding_if_complete = {3{outside_layer ^ ^layer_set}} ^ {cleared_outside, 1'b0};

    // parity of the next values, chosen last by the late signals
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        control_parity <= 1'b0;
        writeback_parity <= 1'b0;
        outstanding_parity <= 1'b0;
        control_mismatch <= 1'b0;
        writeback_mismatch <= 1'b0;
        outstanding_mismatch <= 1'b0;
        started <= 1'b0;
      end else begin
        control_parity <= layer_complete ? control_if_complete : control_if_held;
        if (!active) begin
          writeback_parity <= writeback_idle;
          outstanding_parity <= 1'b0;
        end else if (layer_complete) begin
          writeback_parity <= writeback_if_complete[write_outcome];
          outstanding_parity <= outstanding_if_complete[write_outcome];
        end else begin
          writeback_parity <= writeback_if_held[write_outcome];
          outstanding_parity <= outstanding_if_held[write_outcome];
        end
        control_mismatch <= control_parity ^ ^{state, iterations, iteration, position, region, first_chunk};
        writeback_mismatch <= writeback_parity ^ ^{pending[0], pending[1], entry_ready, entry_position[0],
                                                   entry_position[1], write_full, prep_valid, prep_entry, prep_k,
                                                   prep_bank, write_held_column[0], write_held_column[1]};
        outstanding_mismatch <= outstanding_parity ^ ^outstanding;
        started <= (state == IDLE) && chunk_start;
      end
    end

    // a chunk starts only with both the start and its check, and either one alone is only reported,
    // because the scheduler frees an entry whose chunk never started
    assign chunk_start = decode_start && decode_start_check;

    // a mismatch right after a start concerns values that the idle state or the start reloaded, and one
    // while idle has no chunk to end, so both are only reported
    // nothing fires in the cycle after an error, to avoid a second done and error for one upset
    logic mismatch;

    assign mismatch = control_mismatch || writeback_mismatch || outstanding_mismatch;
    assign guard_fault = !fsm_error && (decode_abort || (mismatch && (state != IDLE) && !started));
    assign guard_error = !fsm_error && (decode_abort || mismatch || (decode_start != decode_start_check));
  end else begin : g_no_guard
    logic unused;

    assign chunk_start = decode_start;
    assign guard_fault = 1'b0;
    assign guard_error = 1'b0;
    assign unused = ^{decode_abort, decode_start_check};
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(track_valid && track_last && check_write_pending && !check_write));
  assert property (@(posedge clk) disable iff (!rst_n) !(layer_complete && |layer_pending));

endmodule
