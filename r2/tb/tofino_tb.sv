`timescale 1ns/1ps

module tofino_tb;

  localparam int RECORD_BYTES = 36;
  localparam int BURST_WORDS = 1025;
  localparam int MAX_WORDS = 32768;
  localparam int MAX_RECORDS = 64;
  localparam int MAX_PACKETS = 256;
  localparam int SLOTS = 4;
  localparam int DROP_LIMIT = 7;
  localparam int ERROR_LIMIT = 10;

  localparam real SAMPLE_PERIOD = 10.0;
  localparam real OUTPUT_PERIOD = 20.0;
  localparam real SMP_RESET_NS = 40.0;
  localparam real CORE_RESET_NS = 80.0;
  localparam real OUT_RESET_NS = 80.0;
  localparam real LONG_OUT_RESET_NS = 45000.0;
  localparam real TEST_PERIOD = 20.0;
  localparam int STAGGER_EDGES = 400;
  localparam int STAGGER_MOVES = 8;
  localparam int PARITY_SINGLE_BURSTS = 4;
  localparam int RESET_LEAD_CYCLES = 40;
  localparam real PARITY_OUT_RESET_NS = 1000.0;
  localparam int RECORD_WAIT_CYCLES = 8000;
  localparam int PORT_RESETS = 8;
  localparam int PORT_SPREAD_PS = 6000000;
  localparam int PORT_FIRST_WORD = 16;
  localparam int PORT_WORD_MARGIN = 64;
  localparam int PORT_NEAR_PS = 40;
  localparam int CLEAR_RESET_EDGES = 8;
  localparam int CLEAR_PULSE_EDGES = 5;

  localparam int KIND_JUNK = 0;
  localparam int KIND_BURST = 1;
  localparam int KIND_CUT_BURST = 2;
  localparam int KIND_CONFIG = 3;
  localparam int KIND_MALFORMED = 4;

  localparam int SKIP_NEVER = 0;
  localparam int SKIP_DROPPED = 1;
  localparam int SKIP_LOST = 2;
`ifdef UPSET
  localparam int SKIP_SPOILED = 3;
`endif

  localparam int READY_ALWAYS = 0;
  localparam int READY_BACKPRESSURE = 1;
  localparam int READY_HELD = 2;

  localparam int PLAN_NONE = 0;
  localparam int PLAN_SMP = 1;
  localparam int PLAN_CORE = 2;
  localparam int PLAN_OUT = 3;
  localparam int PLAN_ALL = 4;
  localparam int PLAN_PARITY = 5;
  localparam int PLAN_PORTS = 6;

  // pins
  logic       clk_core;
  logic       clk_smp;
  logic       clk_out;
  logic       rst_core_n;
  logic       rst_smp_n;
  logic       rst_out_n;
  logic [9:0] smp_i;
  logic [9:0] smp_q;
  logic       smp_valid;
  logic       smp_sop;
  logic [7:0] out_data;
  logic       out_valid;
  logic       out_sop;
  logic       out_ready;
  logic       test_mode;
  logic       scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  tofino dut (
    .clk_core   (clk_core),
    .clk_smp    (clk_smp),
    .clk_out    (clk_out),
    .rst_core_n (rst_core_n),
    .rst_smp_n  (rst_smp_n),
    .rst_out_n  (rst_out_n),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_valid  (smp_valid),
    .smp_sop    (smp_sop),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_sop    (out_sop),
    .out_ready  (out_ready),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  string       test_name;
  string       next_test;
  int          run_number;
  string       case_name;
  string       cases_dir;
  int unsigned seed;
  real         core_period;
  real         watchdog_ns;
  int          burst_limit;
  int          bursts_after_reset;
  int          packet_gap_max;
  int          word_gap_percent;
  bit          flow_control;
  bit          hold_back_last;
  int          ready_policy;
  int          reset_plan;
  int          trigger_burst;
  int          trigger_word;
  int          trigger_record;
  int          trigger_fill;
  int          trigger_fill_long;

  // case data
  logic [31:0] stimulus [MAX_WORDS + 1];
  logic [31:0] record_file [MAX_RECORDS * RECORD_BYTES + 1];
  logic [7:0]  expected [MAX_RECORDS][RECORD_BYTES];
  int          word_count;
  int          record_count;
  int          packet_count;
  int          packet_first [MAX_PACKETS];
  int          packet_length [MAX_PACKETS];
  int          packet_kind [MAX_PACKETS];
  int          packet_record [MAX_PACKETS];

  // clock phases
  real core_phase;
  real smp_phase;
  real out_phase;

  // sample side bookkeeping
  int  sent_bursts;
  int  current_packet;
  int  current_words;
  bit  cut_in_progress;
  bit  sample_reset_pending;
  real sample_release_time;
  bit  resume_at_edge;
  int  sent_since_reset;
  int  resets_planned;
  int  resets_done;
  bit  reset_fired;
  real port_release_time;

  // output side bookkeeping
  bit         monitor_on = 1'b0;
  bit         record_open;
  int         record_fill;
  logic [7:0] record_bytes [RECORD_BYTES];
  bit         held;
  logic [7:0] held_data;
  bit         held_sop;
  bit         awaiting_start;
  int         record_starts;
  real        record_start_time [MAX_RECORDS];
  int         records_checked;
  int         cut_records;

  // record expectations
  int epoch_first;
  int last_received;
  int received_in_epoch;
  int lost_in_epoch;
  int skip_kind [MAX_RECORDS];
  bit must_skip [MAX_RECORDS];
  int dropped_total;
  int drop_field_total;
  int flag_count [4];

  int error_count;

  // reporting

  task automatic finish_run();
`ifdef UPSET
    upset_finish();
`endif
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  endtask

  task automatic error(string text);
    error_count++;
    $display("mismatch at %0.3f ns: %s", $realtime, text);
    if (error_count == ERROR_LIMIT)
      finish_run();
  endtask

  task automatic data_error(string text);
    $display("test data %s: %s", case_name, text);
    error_count++;
  endtask

  // case loading

  task automatic load_case();
    string path;
    int    index;
    int    bursts_seen;
    int    first;
    int    length;
    int    kind;

    path = {cases_dir, "/", case_name, ".stim.hex"};
    $readmemh(path, stimulus);
    word_count = int'(stimulus[0]);
    if (word_count < 1 || word_count > MAX_WORDS) begin
      data_error($sformatf("%s holds %0d words", path, word_count));
      return;
    end

    path = {cases_dir, "/", case_name, ".rec.hex"};
    $readmemh(path, record_file);
    record_count = int'(record_file[0]);
    if (record_count < 1 || record_count > MAX_RECORDS) begin
      data_error($sformatf("%s holds %0d records", path, record_count));
      return;
    end
    for (int r = 0; r < record_count; r++)
      for (int b = 0; b < RECORD_BYTES; b++)
        expected[r][b] = record_file[1 + r * RECORD_BYTES + b][7:0];

    // split the word list into packets at each sop
    packet_count = 0;
    bursts_seen = 0;
    index = 1;
    while (index <= word_count) begin
      first = index;
      length = 1;
      while (first + length <= word_count && !stimulus[first + length][20])
        length++;
      if (!stimulus[first][20])
        kind = KIND_JUNK;
      else if (stimulus[first][19:18] == 2'd0)
        kind = length >= BURST_WORDS ? KIND_BURST : KIND_CUT_BURST;
      else if (stimulus[first][19:18] == 2'd1)
        kind = KIND_CONFIG;
      else
        kind = KIND_MALFORMED;
      if (packet_count == MAX_PACKETS) begin
        data_error("too many packets");
        return;
      end
      packet_first[packet_count] = first;
      packet_length[packet_count] = length;
      packet_kind[packet_count] = kind;
      packet_record[packet_count] = -1;

      // each complete burst owns the next record, and both carry the same channel and sequence number
      if (kind == KIND_BURST) begin
        if (length != BURST_WORDS || bursts_seen >= record_count) begin
          data_error($sformatf("burst at word %0d has %0d words, or has no record", first, length));
          return;
        end
        if (expected[bursts_seen][2] != stimulus[first][7:0] || expected[bursts_seen][1] != stimulus[first][15:8]
            || expected[bursts_seen][0][1:0] != stimulus[first][17:16]) begin
          data_error($sformatf("record %0d does not match the header of its burst", bursts_seen));
          return;
        end
        packet_record[packet_count] = bursts_seen;
        bursts_seen++;
      end
      packet_count++;
      index = first + length;
    end

    if (bursts_seen != record_count) begin
      data_error($sformatf("%0d complete bursts against %0d records", bursts_seen, record_count));
      return;
    end
    for (int r = 0; r < record_count; r++)
      for (int other = 0; other < r; other++)
        if (expected[r][2] == expected[other][2]) begin
          data_error($sformatf("sequence number %0d repeats", expected[r][2]));
          return;
        end
  endtask

  function automatic int record_of_sequence(logic [7:0] sequence_number);
    for (int r = 0; r < record_count; r++)
      if (expected[r][2] == sequence_number)
        return r;
    return -1;
  endfunction

  // clocks

  function automatic real edge_distance(real t, real phase, real half);
    real offset;
    offset = t - phase;
    offset = offset - half * $floor(offset / half);
    return offset < half - offset ? offset : half - offset;
  endfunction

  // distance from t to the nearest clock edge or port sample, so that no reset pin moves on one
  function automatic real edge_clearance(real t);
    real nearest;
    nearest = edge_distance(t, core_phase, core_period / 2.0);
    if (edge_distance(t, smp_phase, SAMPLE_PERIOD / 2.0) < nearest)
      nearest = edge_distance(t, smp_phase, SAMPLE_PERIOD / 2.0);
    if (edge_distance(t, out_phase, OUTPUT_PERIOD / 2.0) < nearest)
      nearest = edge_distance(t, out_phase, OUTPUT_PERIOD / 2.0);
    if (edge_distance(t, out_phase - 1.0, OUTPUT_PERIOD / 2.0) < nearest)
      nearest = edge_distance(t, out_phase - 1.0, OUTPUT_PERIOD / 2.0);
    return nearest;
  endfunction

  bit  clocks_on = 1'b0;
  real core_rise_time = 0.0;

  initial begin
    wait (clocks_on);
    #(core_phase);
    forever begin
      core_rise_time = $realtime;
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    wait (clocks_on);
    #(smp_phase);
    forever begin
      clk_smp = 1'b1;
      #(SAMPLE_PERIOD / 2.0);
      clk_smp = 1'b0;
      #(SAMPLE_PERIOD / 2.0);
    end
  end

  initial begin
    wait (clocks_on);
    #(out_phase);
    forever begin
      clk_out = 1'b1;
      #(OUTPUT_PERIOD / 2.0);
      clk_out = 1'b0;
      #(OUTPUT_PERIOD / 2.0);
    end
  end

  // resets

  // a lead of zero or more gives the time of the reset from now, already clear of every edge
  task automatic pulse_resets(bit smp, bit core, bit out, real out_length, real lead = -1.0);
    real offset;
    real start;
    int  record;
    int  marked;

    if (lead >= 0.0) begin
      offset = lead;
    end else begin
      offset = 0.3 + $urandom_range(4000) / 1000.0;
      while (edge_clearance($realtime + offset) < 0.1
             || edge_clearance($realtime + offset + SMP_RESET_NS) < 0.1
             || edge_clearance($realtime + offset + CORE_RESET_NS) < 0.1
             || edge_clearance($realtime + offset + out_length) < 0.1)
        offset += 0.137;
    end
    #(offset);
    start = $realtime;

    if (smp)
      rst_smp_n = 1'b0;
    if (core)
      rst_core_n = 1'b0;
    if (out)
      rst_out_n = 1'b0;
    $display("reset at %0.3f ns: rst_smp_n %0d, rst_core_n %0d, rst_out_n %0d for %0.0f ns", start, !smp, !core, !out,
             out ? out_length : core ? CORE_RESET_NS : SMP_RESET_NS);

    // An output reset alone loses the record on the port and at most the one behind it. Bursts that a sample
    // reset dropped have no record, so they are passed over.
    if (out && !core) begin
      record = last_received + 1;
      while (record < MAX_RECORDS && skip_kind[record] == SKIP_DROPPED)
        record++;
      if (record_open && record_fill >= 3 && record_of_sequence(record_bytes[2]) > last_received)
        record = record_of_sequence(record_bytes[2]);
      if (record_open && record < MAX_RECORDS)
        must_skip[record] = 1'b1;
      marked = 0;
      for (int r = record; marked < 2 && r < MAX_RECORDS; r++)
        if (skip_kind[r] != SKIP_DROPPED) begin
          skip_kind[r] = SKIP_LOST;
          marked++;
        end
    end
    if (out || core) begin
      held = 1'b0;
      awaiting_start = 1'b1;
      port_release_time = start + (out && out_length > CORE_RESET_NS ? out_length : CORE_RESET_NS);
      if (record_open) begin
        record_open = 1'b0;
        cut_records++;
      end
    end

    // a core reset loses every burst inside the chip
    if (core) begin
      epoch_first = sent_bursts;
      last_received = sent_bursts - 1;
      received_in_epoch = 0;
      lost_in_epoch = 0;
    end

    // the packet on the sample port is cut
    if (smp || core) begin
      if (!core && current_packet >= 0 && packet_kind[current_packet] == KIND_BURST && current_words < BURST_WORDS) begin
        skip_kind[packet_record[current_packet]] = SKIP_DROPPED;
        must_skip[packet_record[current_packet]] = 1'b1;
      end
      current_packet = -1;
      cut_in_progress = 1'b0;
      sample_release_time = start + (core ? CORE_RESET_NS : SMP_RESET_NS);
      sample_reset_pending = 1'b1;
    end
    resets_done++;
    sent_since_reset = 0;

    fork
      begin
        #(SMP_RESET_NS);
        if (smp)
          rst_smp_n = 1'b1;
      end
      begin
        #(CORE_RESET_NS);
        if (core)
          rst_core_n = 1'b1;
      end
      begin
        #(out_length);
        if (out)
          rst_out_n = 1'b1;
      end
    join
  endtask

  // sample port driver

  task automatic drive_idle();
    smp_valid = 1'b0;
    smp_sop = 1'($urandom);
    smp_i = 10'($urandom);
    smp_q = 10'($urandom);
  endtask

  task automatic drive_filler();
    smp_valid = 1'b1;
    smp_sop = 1'b0;
    smp_i = 10'($urandom);
    smp_q = 10'($urandom);
  endtask

  task automatic drive_word(logic [31:0] word);
    smp_valid = 1'b1;
    smp_sop = word[20];
    smp_i = word[19:10];
    smp_q = word[9:0];
  endtask

  // number of the clk_smp rising edge after this falling edge, counted from the reset release
  function automatic int coming_edge();
    real edge_time;
    edge_time = $realtime + SAMPLE_PERIOD / 2.0;
    if (edge_time <= sample_release_time)
      return 0;
    return int'($floor((edge_time - sample_release_time) / SAMPLE_PERIOD)) + 1;
  endfunction

  // valid words go on through the reset, and the next header is placed on the first taken edge
  task automatic ride_out_reset();
    while (coming_edge() < 4) begin
      drive_filler();
      @(negedge clk_smp);
    end
    sample_reset_pending = 1'b0;
    resume_at_edge = 1'b1;
  endtask

  task automatic slot();
    @(negedge clk_smp);
    if (sample_reset_pending)
      ride_out_reset();
  endtask

  // bursts that may still hold an observation slot
  function automatic int chip_holds();
    int holds;
    holds = sent_bursts - (last_received + 1) - (record_open ? 1 : 0) + (cut_in_progress ? 1 : 0);
    return holds < 0 ? 0 : holds;
  endfunction

  task automatic wait_for_slot();
    while (chip_holds() >= SLOTS && !resume_at_edge) begin
      slot();
      if (!resume_at_edge)
        drive_idle();
    end
  endtask

  task automatic idle_cycles(int count);
    for (int n = 0; n < count && !resume_at_edge; n++) begin
      slot();
      if (!resume_at_edge)
        drive_idle();
    end
  endtask

  // the held-back burst of the overflow run waits until the chip has emptied
  task automatic wait_for_quiet();
    real last_start;
    forever begin
      last_start = record_starts > 0 ? record_start_time[(record_starts - 1) % MAX_RECORDS] : 0.0;
      if ($realtime - last_start > 4000.0 * core_period && !record_open)
        break;
      slot();
      drive_idle();
    end
  endtask

  // returns with resume_at_edge set when a reset cut the packet
  task automatic send_packet(int p);
    for (int w = 0; w < packet_length[p]; w++) begin
      if (!resume_at_edge) begin
        slot();
        while (w > 0 && !resume_at_edge && $urandom_range(99) < word_gap_percent) begin
          drive_idle();
          slot();
        end
        if (resume_at_edge && w > 0)
          return;
      end
      resume_at_edge = 1'b0;
      drive_word(stimulus[packet_first[p] + w]);
      if (w == 0) begin
        current_packet = p;
        cut_in_progress = packet_kind[p] == KIND_CUT_BURST;
        if (packet_kind[p] == KIND_BURST) begin
          sent_bursts = packet_record[p] + 1;
          sent_since_reset++;
        end
      end
      current_words = w + 1;
      if (sample_trigger(p, w)) begin
        reset_fired = 1'b1;
        fork
          pulse_resets(1'b1, 1'b0, 1'b0, OUT_RESET_NS);
        join_none
      end
    end
  endtask

  function automatic bit sample_trigger(int p, int w);
    return reset_plan == PLAN_SMP && !reset_fired && packet_record[p] == trigger_burst && w == trigger_word;
  endfunction

  // drops and register writes that the core reset must clear, then discarded words until a record
  // is on the port, so that the reset cuts both ports
  task automatic send_stale_state();
    logic [31:0] words [6];
    words[0] = {11'd0, 1'b1, 2'd2, 10'h155, 8'h5A};
    words[1] = {11'd0, 1'b1, 2'd1, 10'd0, 8'd3};
    words[2] = {11'd0, 1'b0, 4'd0, 16'd2};
    words[3] = {11'd0, 1'b0, 4'd1, 16'd0};
    words[4] = {11'd0, 1'b0, 4'd2, 16'h0000};
    words[5] = {11'd0, 1'b1, 2'd3, 10'h2AA, 8'hA5};
    current_packet = -1;
    for (int w = 0; !resume_at_edge; w++) begin
      slot();
      if (resume_at_edge)
        break;
      if (w < 6)
        drive_word(words[w]);
      else
        drive_filler();
      if (!reset_fired && w >= 6 && ((record_open && record_fill >= trigger_fill) || w == 3000)) begin
        reset_fired = 1'b1;
        fork
          pulse_resets(1'b0, 1'b1, 1'b0, OUT_RESET_NS);
        join_none
      end
    end
  endtask

  function automatic bit enough_sent(int p);
    if (packet_kind[p] != KIND_BURST || packet_record[p] < burst_limit)
      return 1'b0;
    return resets_done == resets_planned && sent_since_reset >= bursts_after_reset;
  endfunction

  task automatic send_case();
    int gap;
    for (int p = 0; p < packet_count && !enough_sent(p); p++) begin
      if (!resume_at_edge) begin
        if (hold_back_last && packet_record[p] == burst_limit - 1)
          wait_for_quiet();
        if (flow_control)
          wait_for_slot();
`ifdef UPSET
        upset_pace(p);
`endif
        if (test_name == "config" && packet_kind[p] == KIND_CONFIG && p + 1 < packet_count
            && packet_kind[p + 1] == KIND_BURST && chip_holds() == 0)
          error("a configuration packet ahead of a burst went out with no earlier burst in the chip");
        if (reset_plan == PLAN_CORE && packet_record[p] == trigger_burst)
          send_stale_state();
      end

      send_packet(p);

      // configuration packets run straight into the burst header behind them
      if (!resume_at_edge && p + 1 < packet_count) begin
        gap = packet_gap_max == 0 ? 0 : $urandom_range(packet_gap_max);
        if (packet_kind[p] == KIND_CONFIG && packet_kind[p + 1] == KIND_BURST)
          gap = 0;
        idle_cycles(gap);
      end
    end
    if (!resume_at_edge)
      slot();
    drive_idle();
  endtask

  // parity run

  task automatic idle_until(real end_time);
    while ($realtime < end_time) begin
      slot();
      drive_idle();
    end
    resume_at_edge = 1'b0;
  endtask

  task automatic wait_for_record(int record);
    real end_time;
    end_time = $realtime + RECORD_WAIT_CYCLES * core_period;
    while ((last_received < record || record_open) && $realtime < end_time) begin
      slot();
      drive_idle();
    end
    if (last_received < record)
      error($sformatf("record of sequence %0d did not come out", expected[record][2]));
  endtask

  // The resets are timed from the last word of a burst sent into an empty chip, where the timing burst had its
  // out_sop a fixed number of core cycles later. The 81 syndrome reads end some 15 cycles before out_sop, as
  // byte 0 still has to pass the output FIFO, so a reset 40 cycles ahead of out_sop lands inside them.
  task automatic reset_ahead_of_record(int latency, bit core);
    int starts;
    starts = record_starts;
    #((latency - RESET_LEAD_CYCLES) * core_period);
    if (record_starts != starts || record_open)
      error("the record started before the reset meant for its syndrome reads");
    pulse_resets(1'b0, core, !core, core ? CORE_RESET_NS : PARITY_OUT_RESET_NS);
  endtask

  // back-to-back traffic, then single bursts into an empty chip: one to time its record, one with an output
  // reset, one with a core reset and one after it
  task automatic send_parity_case();
    int  p;
    int  starts;
    int  latency;
    int  waiting;
    real word_time;

    p = 0;
    while (packet_record[p] < record_count - PARITY_SINGLE_BURSTS) begin
      wait_for_slot();
      send_packet(p);
      idle_cycles($urandom_range(packet_gap_max));
      p++;
    end
    wait_for_record(packet_record[p] - 1);

    // timing burst
    starts = record_starts;
    send_packet(p);
    word_time = $realtime;
    while (record_starts == starts && $realtime < word_time + RECORD_WAIT_CYCLES * core_period) begin
      slot();
      drive_idle();
    end
    latency = int'($floor((record_start_time[starts % MAX_RECORDS] - word_time) / core_period));
    $display("parity: out_sop of sequence %0d came %0d core cycles after the last word of its burst",
             expected[packet_record[p]][2], latency);
    wait_for_record(packet_record[p]);

    // output reset, after which the record must come out whole
    p++;
    waiting = packet_record[p];
    send_packet(p);
    fork
      begin
        reset_ahead_of_record(latency, 1'b0);
        skip_kind[waiting] = SKIP_NEVER;
        skip_kind[waiting + 1] = SKIP_NEVER;
      end
    join_none
    wait_for_record(waiting);
    if (record_start_time[(record_starts - 1) % MAX_RECORDS] < port_release_time)
      error($sformatf("record of sequence %0d started before the output side left reset", expected[waiting][2]));

    // core reset, after which the port stays quiet until the next burst is decoded
    p++;
    starts = record_starts;
    send_packet(p);
    fork
      reset_ahead_of_record(latency, 1'b1);
    join_none
    idle_until($realtime + (latency + 1000) * core_period);
    if (record_starts != starts)
      error("a record came out after the core reset with no burst in the chip");

    p++;
    send_packet(p);
    slot();
    drive_idle();
  endtask

  // output port

  function automatic string record_text(logic [7:0] bytes [RECORD_BYTES]);
    string text;
    text = "";
    for (int b = 0; b < RECORD_BYTES; b++) begin
      if (b == 4)
        text = {text, " "};
      text = {text, $sformatf("%02h", bytes[b])};
    end
    return text;
  endfunction

  task automatic check_record();
    int         record;
    int         drops;
    int         number;
    logic [7:0] want [RECORD_BYTES];

    records_checked++;
`ifdef UPSET
    if (upset_flip) begin
      flip_judge();
      return;
    end
`endif
    record = record_of_sequence(record_bytes[2]);
    if (record < 0) begin
      error($sformatf("record %0d at the port has sequence number %0d, which no burst carries",
                      records_checked - 1, record_bytes[2]));
      record = last_received + 1;
      if (record >= record_count)
        return;
    end else if (record < epoch_first) begin
      error($sformatf("record of sequence %0d came out after the core reset that lost its burst", record_bytes[2]));
      return;
`ifdef UPSET
    end else if (upset_reordered(record)) begin
`endif
    end else if (record <= last_received) begin
      error($sformatf("record of sequence %0d came out again or out of order", record_bytes[2]));
      return;
    end else if (record >= sent_bursts) begin
      error($sformatf("record of sequence %0d came out before its burst was sent", record_bytes[2]));
    end

    // bursts passed over since the last record
    drops = 0;
    for (int r = last_received + 1; r < record; r++) begin
      case (skip_kind[r])
        SKIP_DROPPED: begin
          drops += int'(expected[r][0][6:4]) + 1;
          dropped_total++;
        end
        // the drops counted before a lost record went out with it
        SKIP_LOST: begin
          lost_in_epoch++;
          drops = 0;
        end
`ifdef UPSET
        SKIP_SPOILED: ;
`endif
        default:
          error($sformatf("record of sequence %0d is missing before sequence %0d", expected[r][2], expected[record][2]));
      endcase
    end
    if (must_skip[record])
      error($sformatf("record of sequence %0d came out, but its burst or record was cut by a reset", expected[record][2]));
    drops += int'(expected[record][0][6:4]);
    if (drops > DROP_LIMIT)
      drops = DROP_LIMIT;
    number = (received_in_epoch + lost_in_epoch) % 256;
    drop_field_total += int'(record_bytes[0][6:4]);

    for (int b = 0; b < RECORD_BYTES; b++)
      want[b] = expected[record][b];
    want[0][6:4] = 3'(drops);
    want[3] = 8'(number);
`ifdef UPSET
    if (upset_judged(record, want)) begin
      if (upset_mismatch)
        error($sformatf("record %0d (sequence %0d), held at the upset, differs\n  expected %s\n  got      %s", record,
                        want[2], record_text(want), record_text(record_bytes)));
      if (record > last_received)
        last_received = record;
      received_in_epoch++;
      return;
    end
`endif
    for (int b = 0; b < RECORD_BYTES; b++)
      if (record_bytes[b] !== want[b]) begin
        error($sformatf("record %0d (sequence %0d) byte %0d expected %02h got %02h\n  expected %s\n  got      %s",
                        record, want[2], b, want[b], record_bytes[b], record_text(want), record_text(record_bytes)));
        break;
      end

    if (test_name == "phases" && !record_bytes[0][7])
      error($sformatf("clean burst of sequence %0d decoded without crc_ok", want[2]));
    flag_count[{record_bytes[0][2], record_bytes[0][7]}]++;

    last_received = record;
    received_in_epoch++;
  endtask

  // bytes of a record broken by the reset may still come out of the framer, and the chip must drop them
  task automatic take_byte(logic [7:0] data, logic sop);
    if (awaiting_start) begin
      awaiting_start = 1'b0;
      if (!sop) begin
        error($sformatf("first byte after the output side left reset is %02h without out_sop", data));
        return;
      end
    end
    if (sop) begin
`ifdef UPSET
      if (record_open && upset_cut_allowed())
        record_open = 1'b0;
`endif
      if (record_open)
        error($sformatf("record cut short after %0d bytes by out_sop", record_fill));
      record_open = 1'b1;
      record_fill = 0;
      record_start_time[record_starts % MAX_RECORDS] = $realtime;
      record_starts++;
    end else if (!record_open) begin
`ifdef UPSET
      if (flip_stray_allowed())
        return;
`endif
      error($sformatf("byte %02h without out_sop outside a record", data));
      return;
    end
    record_bytes[record_fill] = data;
    record_fill++;
    if (record_fill == RECORD_BYTES) begin
      record_open = 1'b0;
      check_record();
    end
  endtask

  // sampled 1 ns ahead of each rising edge of clk_out, which is the state the edge acts on
  task automatic sample_port();
    if (!rst_out_n || !rst_core_n) begin
      if (out_valid !== 1'b0)
        error("out_valid is high while the output side is in reset");
      held = 1'b0;
      return;
    end
    if ($isunknown(out_valid))
      error("out_valid is unknown");
    if (held && out_valid !== 1'b1)
      error("out_valid fell before its byte moved");
    if (held && out_valid === 1'b1 && (out_data !== held_data || out_sop !== held_sop))
      error($sformatf("byte changed from %02h to %02h before it moved", held_data, out_data));
    held = 1'b0;
    if (out_valid === 1'b1) begin
      if ($isunknown({out_data, out_sop}))
        error("out_data or out_sop is unknown while out_valid is high");
      if (out_ready) begin
        take_byte(out_data, out_sop);
      end else begin
        held = 1'b1;
        held_data = out_data;
        held_sop = out_sop;
      end
    end
  endtask

  initial begin
    wait (monitor_on);
    forever begin
      @(posedge clk_out);
      #(OUTPUT_PERIOD - 1.0);
      if (monitor_on)
        sample_port();
    end
  end

`ifdef GUARD_WATCH
  // No guard may fire in a run without an upset. The sign-off bench must not reach into the design, and the
  // netlist runs have no such name, so only the builds that compare logs define GUARD_WATCH.
  assert property (@(posedge clk_core) disable iff (!rst_core_n || test_mode) dut.u_core.unit_error !== 1'b1)
    else error("unit_error is high in a run without an upset");
`endif

`ifdef FIFO_WATCH
  // The core side of each port FIFO may change only in the time step of a rising edge of clk_core. Changes
  // before the first release of the power-on reset, under the core reset or in test mode are left out, because
  // those act on every core flop at once. The core reset is read at rst_core_sync_n and not at the FIFO's own
  // reset input, which follows the port reset in release 1.4. The sign-off and netlist builds leave this out,
  // since their bench may not reach inside the design.
  bit          fifo_watch_on = 1'b0;
  logic        sample_valid_before;
  logic [20:0] sample_data_before;

  initial begin
    wait (clocks_on);
    wait (rst_core_n === 1'b0);
    wait (rst_core_n === 1'b1);
    fifo_watch_on = 1'b1;
  end

  function automatic bit off_core_edge();
    return fifo_watch_on && !test_mode && rst_core_n && dut.u_core.rst_core_sync_n && $realtime != core_rise_time;
  endfunction

  task automatic fifo_edge_error(string name, logic [20:0] previous, logic [20:0] present);
    error($sformatf("%s changed from %0h to %0h between rising edges of clk_core", name, previous, present));
  endtask

  always @(dut.u_core.u_sample_fifo.read_valid) begin
    if (off_core_edge())
      fifo_edge_error("u_sample_fifo.read_valid", sample_valid_before, dut.u_core.u_sample_fifo.read_valid);
    sample_valid_before = dut.u_core.u_sample_fifo.read_valid;
  end

  // the writer fills the head slot of an empty FIFO at its own edges
  always @(dut.u_core.u_sample_fifo.read_data) begin
    if (off_core_edge() && sample_valid_before && dut.u_core.u_sample_fifo.read_valid)
      fifo_edge_error("u_sample_fifo.read_data", sample_data_before, dut.u_core.u_sample_fifo.read_data);
    sample_data_before = dut.u_core.u_sample_fifo.read_data;
  end

  always @(dut.u_core.u_out_framer.u_fifo.write_full)
    if (off_core_edge())
      fifo_edge_error("u_out_framer.u_fifo.write_full", !dut.u_core.u_out_framer.u_fifo.write_full,
                      dut.u_core.u_out_framer.u_fifo.write_full);

  // release 1.4's FIFOs have no error outputs, so a build of this bench on its RTL defines RELEASE_1_4
`ifndef RELEASE_1_4
  always @(dut.u_core.u_sample_fifo.read_error)
    if (off_core_edge())
      fifo_edge_error("u_sample_fifo.read_error", !dut.u_core.u_sample_fifo.read_error,
                      dut.u_core.u_sample_fifo.read_error);

  always @(dut.u_core.u_out_framer.u_fifo.write_error)
    if (off_core_edge())
      fifo_edge_error("u_out_framer.u_fifo.write_error", !dut.u_core.u_out_framer.u_fifo.write_error,
                      dut.u_core.u_out_framer.u_fifo.write_error);
`endif
`endif

  // out_ready

  // random while the output side is held in reset, where it is ignored, and high from the first edge after
  function automatic logic ready_in_reset();
    if ((!rst_out_n || !rst_core_n) && $realtime + OUTPUT_PERIOD / 2.0 < port_release_time)
      return 1'($urandom);
    return 1'b1;
  endfunction

  task automatic drive_ready();
    int length;
    forever begin
      if (ready_policy == READY_BACKPRESSURE) begin
        // long stalls fill the output FIFO and back up into the observation slots
        length = 1500 + $urandom_range(1500);
        repeat (length) begin
          @(negedge clk_out);
          out_ready = 1'b0;
        end
        length = 400 + $urandom_range(800);
        repeat (length) begin
          @(negedge clk_out);
          out_ready = 1'($urandom);
        end
        length = 100 + $urandom_range(400);
        repeat (length) begin
          @(negedge clk_out);
          out_ready = 1'b1;
        end
      end else if (ready_policy == READY_HELD) begin
        out_ready = 1'b0;
        break;
      end else begin
        @(negedge clk_out);
        out_ready = ready_in_reset();
      end
    end
  endtask

  // reset triggers

  task automatic trigger_resets();
    case (reset_plan)
      // both resets land by byte 12 of the record on the port, while the framer still writes it, and the
      // records framed during the long one must wait and come out whole
      PLAN_OUT: begin
        wait (record_starts > trigger_record && record_open && record_fill >= trigger_fill);
        reset_fired = 1'b1;
        pulse_resets(1'b0, 1'b0, 1'b1, OUT_RESET_NS);
        wait (record_starts > trigger_record + 3 && record_open && record_fill >= trigger_fill_long);
        pulse_resets(1'b0, 1'b0, 1'b1, LONG_OUT_RESET_NS);
      end
      PLAN_ALL:
        repeat (resets_planned) begin
          wait (received_in_epoch >= 1);
          #($urandom_range(15000) * 1.0);
          reset_fired = 1'b1;
          pulse_resets(1'b1, 1'b1, 1'b1, OUT_RESET_NS);
        end
      PLAN_PORTS:
        port_resets();
      default: ;
    endcase
  endtask

  // sample and output resets alone, half of each kind, in a random order
  task automatic port_resets();
    bit  sample [PORT_RESETS];
    bit  swap;
    int  other;
    int  outputs;
    real lead;
    real hold;
    int  distance;

    for (int n = 0; n < PORT_RESETS; n++)
      sample[n] = n < PORT_RESETS / 2;
    for (int n = PORT_RESETS - 1; n > 0; n--) begin
      other = $urandom_range(n);
      swap = sample[n];
      sample[n] = sample[other];
      sample[other] = swap;
    end

    outputs = 0;
    wait (received_in_epoch >= 1);
    for (int n = 0; n < PORT_RESETS; n++) begin
      #($urandom_range(PORT_SPREAD_PS) / 1000.0);

      // A sample reset is kept well inside a burst, so that the burst is cut at the pins and every earlier
      // word has left the sample FIFO. Every other output reset cuts a record on the port at a random byte.
      if (sample[n]) begin
        wait (current_packet >= 0 && packet_kind[current_packet] == KIND_BURST && current_words >= PORT_FIRST_WORD
              && current_words < BURST_WORDS - PORT_WORD_MARGIN);
      end else begin
        if (outputs % 2 == 0) begin
          trigger_fill = 1 + $urandom_range(RECORD_BYTES - 2);
          wait (record_open && record_fill >= trigger_fill);
        end
        outputs++;
      end

      hold = sample[n] ? SMP_RESET_NS : OUT_RESET_NS;
      lead = port_reset_lead(n % 2 == 0, hold);
      distance = int'(1000.0 * edge_distance($realtime + lead, core_rise_time, core_period));
      $display("port reset %0d: %s, %0d ps from a rising edge of clk_core", n, sample[n] ? "rst_smp_n" : "rst_out_n",
               distance);
      reset_fired = 1'b1;
      pulse_resets(sample[n], 1'b0, !sample[n], OUT_RESET_NS, lead);
    end
  endtask

  // Every other reset is placed 2 to 40 ps before or after a rising edge of clk_core, and the rest anywhere in
  // a core cycle. Both ends of a reset stay at least 1 ps from every clock edge and port sample.
  function automatic real port_reset_lead(bit near, real hold);
    real lead;
    do begin
      if (near)
        lead = core_rise_time + core_period * (2 + $urandom_range(1)) - $realtime
               + ($urandom_range(1) ? 1.0 : -1.0) * (2 + $urandom_range(PORT_NEAR_PS - 2)) / 1000.0;
      else
        lead = (1 + $urandom_range(int'(core_period * 1000.0))) / 1000.0;
    end while (edge_clearance($realtime + lead) < 0.001 || edge_clearance($realtime + lead + hold) < 0.001);
    return lead;
  endfunction

  // the end of a run

  task automatic drain();
    int final_record;
    final_record = sent_bursts - 1;
    while (final_record > last_received && skip_kind[final_record] != SKIP_NEVER)
      final_record--;
    wait (last_received >= final_record);
    #(3000.0);
    if (record_open)
      error($sformatf("a record stopped after %0d bytes at the end of the run", record_fill));
    for (int r = last_received + 1; r < sent_bursts; r++)
      if (skip_kind[r] == SKIP_NEVER)
        error($sformatf("record of sequence %0d never came out", expected[r][2]));
  endtask

  task automatic run_shift();
    int cycles;
    cycles = 4000;
    test_mode = 1'b1;
    #(5.0 * core_period);
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_out_n = 1'b1;
    scan_en = 1'b1;
    repeat (cycles) begin
      @(negedge clk_core);
      scan_in = 8'($urandom);
      if ($isunknown(scan_out))
        error($sformatf("scan_out is unknown: %b", scan_out));
    end
    scan_en = 1'b0;
    $display("shift: %0d cycles of random scan_in", cycles);
  endtask

  // In test mode the output domain runs on group 3, and in shift the port may change only after every fourth
  // pad edge. The rtl moves the record that out_ready held back, and a netlist moves the data of its chains.
  task automatic run_stagger();
    logic [9:0] previous;
    logic [9:0] present;
    int         moves;

    wait (out_valid === 1'b1);
    repeat (200)
      @(posedge clk_core);
    if (out_sop !== 1'b1)
      error("the byte held at the port is not the start of a record");
    monitor_on = 1'b0;

    // capture edges at the tester's 50 MHz, then edge 0 with scan_en low
    @(negedge clk_core);
    test_mode = 1'b1;
    core_period = TEST_PERIOD;
    repeat (3)
      @(posedge clk_core);
    #(2.0);
    scan_en = 1'b1;
    out_ready = 1'b1;
    previous = {out_valid, out_sop, out_data};

    moves = 0;
    for (int edge_number = 1; edge_number <= STAGGER_EDGES; edge_number++) begin
      @(posedge clk_core);
      #(2.0);
      scan_in = 8'($urandom);
      present = {out_valid, out_sop, out_data};
      if ($isunknown(present)) begin
        error($sformatf("out_valid, out_sop or out_data is unknown after shift edge %0d", edge_number));
      end else if (present != previous) begin
        if (edge_number % 4 != 0)
          error($sformatf("the output port changed at shift edge %0d, which belongs to group %0d", edge_number,
                          (edge_number - 1) % 4));
        else
          moves++;
      end
      previous = present;
    end
    scan_en = 1'b0;

    $display("stagger: the output port changed at %0d of the %0d shift edges of group 3", moves, STAGGER_EDGES / 4);
    if (moves < STAGGER_MOVES)
      error($sformatf("the output port changed at only %0d shift edges of group 3", moves));
  endtask

  // In test mode rst_smp_n must clear the core side of the sample FIFO at once, so a write at the FIFO's head
  // is discarded. A clear that waited for its synchronizer would let the parser take the write at the next edge.
  task automatic run_test_clear();
    logic [31:0] words [5];
    real         functional_period;
    real         start;

    // four writes, the reset values and then a new CRC_INIT
    words[0] = {11'd0, 1'b1, 2'd1, 10'd0, 8'd4};
    words[1] = {11'd0, 1'b0, 4'd0, 16'd4};
    words[2] = {11'd0, 1'b0, 4'd1, 16'd2};
    words[3] = {11'd0, 1'b0, 4'd2, 16'hFFFF};
    words[4] = {11'd0, 1'b0, 4'd2, 16'h1D0F};

    // reset into test mode at the tester's 50 MHz
    functional_period = core_period;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_out_n = 1'b0;
    test_mode = 1'b1;
    core_period = TEST_PERIOD;
    repeat (CLEAR_RESET_EDGES)
      @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_out_n = 1'b1;
    repeat (4) begin
      @(negedge clk_core);
      drive_idle();
    end

    // configuration packet, one word at each falling edge of clk_core
    for (int w = 0; w < 5; w++) begin
      @(negedge clk_core);
      drive_word(words[w]);
    end

    // The write stands at the FIFO's head with read_valid high from the fifth rising edge after it is driven
    // (port register, FIFO write, two synchronizer stages and the empty flag). The reset therefore falls at the
    // fifth falling edge, half a cycle before the parser would take the write.
    repeat (CLEAR_PULSE_EDGES) begin
      @(negedge clk_core);
      drive_idle();
    end

    // sample reset alone, four core periods
    start = $realtime;
    rst_smp_n = 1'b0;
    repeat (4) begin
      @(negedge clk_core);
      drive_idle();
    end
    rst_smp_n = 1'b1;
    $display("test_clear: rst_smp_n low at %0.3f ns for %0.0f ns, %0d core cycles after the write of CRC_INIT", start,
             $realtime - start, CLEAR_PULSE_EDGES);

    // back to functional mode with the ports idle
    repeat (8) begin
      @(negedge clk_core);
      drive_idle();
    end
    test_mode = 1'b0;
    core_period = functional_period;
    repeat (8)
      @(posedge clk_smp);
  endtask

`ifdef UPSET
  // upset run, one deposit into one register of a unit busy with a burst

  localparam int UPSET_ARM_BURST = 5;
  localparam int UPSET_BURSTS = 10;
  localparam int UPSET_TRIGGER_CYCLES = 40000;
  localparam int UPSET_ERROR_CYCLES = 2000;
  localparam int UPSET_END_CYCLES = 400;
  localparam int UPSET_LAYERS = 16;

  // the register table, written from tests/upset/cases.tsv by tests/upset/run_upsets.py into its build folder
`include "upset_registers.svh"

  string       upset_name;
  int          upset_register;
  int          upset_trigger;
  int          upset_delay;
  logic [31:0] upset_value;
  logic [31:0] upset_idle;
  string       upset_check;
  string       upset_unit;
  bit          upset_sparse;
  bit          upset_held;
  bit          upset_order;

  bit  upset_armed = 1'b0;
  bit  upset_applied = 1'b0;
  bit  upset_recovered = 1'b0;
  bit  upset_finished = 1'b0;
  bit  upset_error_seen = 1'b0;
  bit  upset_error_started = 1'b0;
  int  upset_error_sequence = -1;
  int  upset_record = -1;
  int  upset_inside = 0;
  int  upset_whole = 0;
  int  upset_cut = 0;
  bit  written [MAX_RECORDS];
  int  write_fill = 0;
  int  write_sequence = 0;
  bit  upset_mismatch = 1'b0;
  bit  held_burst [MAX_RECORDS];
  bit  held_taken [MAX_RECORDS];
  string held_sequences = "";
  string taken_sequences = "";
  int    upset_arm = UPSET_ARM_BURST;
  bit    upset_flip = 1'b0;

  task automatic configure_upset();
    case_name = "traffic";
    burst_limit = UPSET_BURSTS;
    if ($value$plusargs("upset_flip=%d", flip_bit)) begin
      upset_flip = 1'b1;
      configure_flip();
      return;
    end
    if (!$value$plusargs("upset_case=%s", upset_name) || !$value$plusargs("upset_register=%d", upset_register)
        || !$value$plusargs("upset_value=%d", upset_value) || !$value$plusargs("upset_check=%s", upset_check)
        || !$value$plusargs("upset_unit=%s", upset_unit) || !$value$plusargs("upset_trigger=%d", upset_trigger)
        || !$value$plusargs("upset_delay=%d", upset_delay)) begin
      data_error("an upset run needs +upset_case, +upset_register, +upset_value, +upset_check, +upset_unit, +upset_trigger and +upset_delay");
      return;
    end
    if (!$value$plusargs("upset_idle=%d", upset_idle))
      upset_idle = '1;
    if (!(upset_check inside {"idle", "read_end", "record_end", "chunk_end", "oldest"}))
      data_error($sformatf("unknown upset check %s", upset_check));
    if (!(upset_unit inside {"parser", "entry0", "entry1", "demod", "decoder", "framer", "slots", "regions"}))
      data_error($sformatf("unknown upset unit %s", upset_unit));
    upset_sparse = $test$plusargs("upset_sparse");
    upset_held = $test$plusargs("upset_held");
    upset_order = upset_unit inside {"slots", "regions"};
    for (int r = 0; r < MAX_RECORDS; r++) begin
      written[r] = 1'b0;
      held_burst[r] = 1'b0;
      held_taken[r] = 1'b0;
    end

    // The port stays stalled until the upset, so that the framer stops inside its record and the finished
    // regions and the complete slots pile up behind it. The bench paces the bursts itself, on free slots.
    if (upset_held) begin
      flow_control = 1'b0;
      ready_policy = READY_HELD;
    end
    fork
      upset_monitor();
      upset_write_monitor();
    join_none

    // a process of its own only in held runs, since every new process draws on the seed
    if (upset_held)
      fork
        upset_release_port();
      join_none
  endtask

  task automatic upset_release_port();
    wait (upset_applied);
    @(negedge clk_out);
    out_ready = 1'b1;
  endtask

  // sequence number of the burst that the unit works on
  function automatic int unit_sequence();
    case (upset_unit)
      "parser":
        return int'(dut.u_core.u_burst_sched.slot_sequence[dut.u_core.u_pkt_parser.burst_slot]);
      "entry0":
        return int'(dut.u_core.u_burst_sched.region_sequence[dut.u_core.u_burst_sched.entry_region[0]]);
      "entry1":
        return int'(dut.u_core.u_burst_sched.region_sequence[dut.u_core.u_burst_sched.entry_region[1]]);
      "demod":
        return int'(dut.u_core.u_burst_sched.region_sequence[dut.u_core.u_burst_sched.demod_region]);
      "decoder":
        return int'(dut.u_core.u_burst_sched.region_sequence[dut.u_core.u_ldpc_dec.u_schedule.region]);
      default:
        return int'(dut.u_core.u_out_framer.sequence_number);
    endcase
  endfunction

  // Sparse runs hold the next burst back until the chip is empty, send the armed burst alone, and send the
  // rest after the unit has recovered, so that every later burst is accepted after the recovery.
  task automatic upset_pace(int p);
    if (test_name != "upset" || packet_kind[p] != KIND_BURST)
      return;

    // held runs send while a slot is free, and after the upset only once the scheduler has recovered
    if (upset_held) begin
      upset_armed = 1'b1;
      while (!upset_applied && !dut.u_core.u_burst_sched.slot_available) begin
        slot();
        drive_idle();
      end
      while (upset_applied && !upset_recovered) begin
        slot();
        drive_idle();
      end
      if (upset_applied)
        wait_for_slot();
      return;
    end
    if (packet_record[p] == upset_arm - 1) begin
      while (upset_sparse && (last_received < packet_record[p] - 1 || record_open)) begin
        slot();
        drive_idle();
      end
      upset_armed = 1'b1;
    end
    while (upset_sparse && packet_record[p] >= upset_arm && !upset_recovered) begin
      slot();
      drive_idle();
    end
  endtask

  // The trigger and the deposit come 1 ns after the falling edge, and the monitors look 2 ns after it, so
  // that they see the deposited value and whatever the next rising edge takes.
  task automatic upset_monitor();
    int          count;
    int          cycles;
    logic [31:0] seen;

    wait (upset_armed);
    count = 0;
    cycles = 0;
    forever begin
      @(negedge clk_core);
      #1.0;
      if (upset_when(upset_trigger)) begin
        if (count == upset_delay)
          break;
        count++;
      end
      cycles++;
      if (cycles == UPSET_TRIGGER_CYCLES) begin
        error($sformatf("upset %s: the trigger did not hold in %0d cycles", upset_name, cycles));
        finish_run();
      end
    end

    if (!upset_order)
      upset_record = record_of_sequence(8'(unit_sequence()));
    for (int r = 0; r < sent_bursts; r++)
      if (!written[r] && skip_kind[r] == SKIP_NEVER) begin
        upset_inside++;
        held_burst[r] = upset_order;
      end
    upset_deposit(upset_register, upset_value);
    seen = upset_read(upset_register);
    upset_applied = 1'b1;
    if (upset_order)
      $display("upset at %0.3f ns: %s, %0d bursts inside the core", $realtime, upset_name, upset_inside);
    else
      $display("upset at %0.3f ns: %s, %0d bursts inside the core, the unit's burst has sequence %0d", $realtime,
               upset_name, upset_inside, unit_sequence());
    if (seen != upset_value)
      error($sformatf("upset %s: the register reads %0d after the deposit of %0d", upset_name, seen, upset_value));

    // An order upset may change the order of every burst inside the core, but each must still give its record.
    if (upset_order) begin
      for (int r = 0; r < sent_bursts; r++)
        if (held_burst[r]) begin
          skip_kind[r] = SKIP_SPOILED;
          held_sequences = {held_sequences, $sformatf(" %0d", expected[r][2])};
        end
    end else if (upset_record < 0) begin
      error($sformatf("upset %s: the unit's sequence number %0d belongs to no burst", upset_name, unit_sequence()));
    end else if (upset_unit == "parser") begin
      // a parser upset truncates the burst, which is dropped and counted
      skip_kind[upset_record] = SKIP_DROPPED;
      must_skip[upset_record] = 1'b1;
    end else begin
      skip_kind[upset_record] = SKIP_SPOILED;
    end

    fork
      upset_check_unit();
      upset_wait_error();
    join
    upset_recovered = 1'b1;
  endtask

  task automatic upset_check_unit();
    logic [31:0] seen;
    int          position;
    int          layers;
    int          limit;

    #1.0;
    case (upset_check)
      "idle": begin
        @(negedge clk_core);
        #2.0;
        seen = upset_read(upset_register);
        if (seen != upset_idle)
          error($sformatf("upset %s: the register is %0d in the cycle after the upset, not the idle code %0d",
                          upset_name, seen, upset_idle));
      end

      // the next granted read ends the read and releases the posterior region
      "read_end": begin
        for (int cycle = 0; cycle < UPSET_END_CYCLES; cycle++) begin
          if (dut.u_core.u_out_framer.frame_post_request && dut.u_core.u_out_framer.frame_post_grant) begin
            @(negedge clk_core);
            #2.0;
            if (dut.u_core.u_out_framer.frame_post_request || !dut.u_core.u_out_framer.frame_release)
              error($sformatf("upset %s: the read after the upset did not end the read and release the region",
                              upset_name));
            return;
          end
          @(negedge clk_core);
          #2.0;
        end
        error($sformatf("upset %s: no read was granted in %0d cycles", upset_name, UPSET_END_CYCLES));
      end

      // the next byte written ends the record
      "record_end": begin
        for (int cycle = 0; cycle < UPSET_END_CYCLES; cycle++) begin
          if (dut.u_core.u_out_framer.u_fifo.write_valid) begin
            @(negedge clk_core);
            #2.0;
            if (dut.u_core.u_out_framer.state != 0 || !dut.u_core.u_out_framer.frame_done)
              error($sformatf("upset %s: the byte written after the upset did not end the record", upset_name));
            return;
          end
          @(negedge clk_core);
          #2.0;
        end
        error($sformatf("upset %s: no byte was written in %0d cycles", upset_name, UPSET_END_CYCLES));
      end

      "oldest": begin
        @(negedge clk_core);
        #2.0;
        if (!oldest_held())
          error($sformatf("upset %s: the %s held in the cycle after the upset have no oldest", upset_name, upset_unit));
      end

      // the chunk ends with the iteration that the upset came in
      default: begin
        position = int'(dut.u_core.u_ldpc_dec.u_schedule.position);
        limit = UPSET_LAYERS - position;
        layers = 0;
        while (dut.u_core.u_ldpc_dec.u_schedule.state == 1 && layers <= limit) begin
          @(negedge clk_core);
          #2.0;
          if (int'(dut.u_core.u_ldpc_dec.u_schedule.position) != position)
            layers++;
          position = int'(dut.u_core.u_ldpc_dec.u_schedule.position);
        end
        if (layers > limit)
          error($sformatf("upset %s: the chunk went on past the %0d layers left in its iteration", upset_name, limit));
      end
    endcase
  endtask

  // the search of the scheduler for the oldest ready slot or held region, on the order word as it stands
  function automatic bit oldest_held();
    logic [5:0] order;
    bit         held [4];
    bit         oldest;
    bit         lower_first;
    bit         some;

    order = upset_unit == "slots" ? dut.u_core.u_burst_sched.slot_order : dut.u_core.u_burst_sched.region_order;
    for (int a = 0; a < 4; a++)
      held[a] = upset_unit == "slots" ? dut.u_core.u_burst_sched.slot_state[a] == 2
                                      : dut.u_core.u_burst_sched.region_state[a] != 0;
    some = 1'b0;
    for (int a = 0; a < 4; a++) begin
      if (!held[a])
        continue;
      some = 1'b1;
      oldest = 1'b1;
      for (int b = 0; b < 4; b++) begin
        if (b == a || !held[b])
          continue;
        // bit of the pair, set when the lower number came first
        lower_first = order[b < a ? (b == 0 ? a - 1 : a + b) : (a == 0 ? b - 1 : a + b)];
        if (b < a ? lower_first : !lower_first)
          oldest = 1'b0;
      end
      if (oldest)
        return 1'b1;
    end
    return !some;
  endfunction

  task automatic upset_wait_error();
    for (int cycle = 0; cycle < UPSET_ERROR_CYCLES && !upset_error_seen; cycle++)
      @(negedge clk_core);
    if (!upset_error_seen)
      error($sformatf("upset %s: no unit reported an error in %0d cycles", upset_name, UPSET_ERROR_CYCLES));
  endtask

  // records written into the output FIFO, and the error bit of the first one started after the error
  task automatic upset_write_monitor();
    logic [8:0] data;
    int         record;
    forever begin
      @(negedge clk_core);
      #2.0;
      if (dut.u_core.u_out_framer.u_fifo.write_valid) begin
        data = dut.u_core.u_out_framer.u_fifo.write_data;
        if (data[8]) begin
          write_fill = 0;
          if (upset_error_seen && !upset_error_started) begin
            upset_error_started = 1'b1;
            if (!data[3])
              error($sformatf("upset %s: the first record written after the error has the error bit clear",
                              upset_name));
          end
        end
        if (write_fill == 2) begin
          write_sequence = int'(data[7:0]);
          if (upset_error_started && upset_error_sequence < 0)
            upset_error_sequence = write_sequence;
        end
        write_fill++;
        if (write_fill == RECORD_BYTES) begin
          record = record_of_sequence(8'(write_sequence));
          if (record >= 0)
            written[record] = 1'b1;
        end
      end
      if (upset_applied && dut.u_core.unit_error)
        upset_error_seen = 1'b1;
    end
  endtask

  // Each record expects the error bit only if it was the first written after the error. The record of the
  // unit's own burst may differ anywhere, and is counted instead of failed.
  function automatic bit upset_judged(int record, ref logic [7:0] want [RECORD_BYTES]);
    bit same;
    if (test_name != "upset")
      return 1'b0;
    want[0][3] = upset_error_sequence >= 0 && want[2] == 8'(upset_error_sequence);
    upset_mismatch = 1'b0;
    if (upset_order) begin
      if (!held_burst[record])
        return 1'b0;
      held_taken[record] = 1'b1;
      taken_sequences = {taken_sequences, $sformatf(" %0d", want[2])};
      for (int b = 0; b < RECORD_BYTES; b++)
        if (record_bytes[b] !== want[b])
          upset_mismatch = 1'b1;
      return 1'b1;
    end
    if (record != upset_record || upset_unit == "parser")
      return 1'b0;
    same = 1'b1;
    for (int b = 0; b < RECORD_BYTES; b++)
      if (record_bytes[b] !== want[b])
        same = 1'b0;
    upset_whole = same ? 1 : 2;
    if (!same)
      $display("upset: record of sequence %0d differs\n  expected %s\n  got      %s", want[2], record_text(want),
               record_text(record_bytes));
    return 1'b1;
  endfunction

  // a record held at an order upset may come out after a later one
  function automatic bit upset_reordered(int record);
    return test_name == "upset" && upset_order && held_burst[record] && !held_taken[record] && record <= last_received;
  endfunction

  function automatic bit upset_cut_allowed();
    bit own;
    if (upset_flip)
      return flip_cut_allowed();
    if (test_name != "upset" || !upset_applied || upset_record < 0)
      return 1'b0;
    own = record_fill >= 3 ? record_bytes[2] == expected[upset_record][2] : upset_unit == "framer";
    if (own) begin
      upset_cut++;
      $display("upset: record of sequence %0d cut short after %0d bytes", expected[upset_record][2], record_fill);
      // a record that a byte index past its last byte ends counts in the record number, so the next one
      // shows the gap
      if (upset_check == "record_end")
        lost_in_epoch++;
    end
    return own;
  endfunction

  // the chip must end idle, with every slot and region free
  task automatic upset_finish();
    string outcome;
    if (test_name != "upset" || upset_finished)
      return;
    upset_finished = 1'b1;
    if (upset_flip) begin
      flip_finish();
      return;
    end
    if (!upset_applied) begin
      error($sformatf("upset %s was never applied", upset_name));
      return;
    end
    if (error_count == 0) begin
      for (int s = 0; s < SLOTS; s++)
        if (dut.u_core.u_burst_sched.slot_state[s] != 0)
          error($sformatf("observation slot %0d is held at the end of the run", s));
      for (int r = 0; r < 4; r++)
        if (dut.u_core.u_burst_sched.region_state[r] != 0)
          error($sformatf("posterior region %0d is held at the end of the run", r));
      for (int e = 0; e < 2; e++)
        if (dut.u_core.u_burst_sched.entry_state[e] != 0)
          error($sformatf("scheduler entry %0d is not idle at the end of the run", e));
      if (dut.u_core.u_pkt_parser.state != 0 || dut.u_core.u_bcjr_demod.state != 0
          || dut.u_core.u_ldpc_dec.u_schedule.state != 0 || dut.u_core.u_out_framer.state != 0)
        error("a unit is not idle at the end of the run");
    end
    for (int r = 0; r < MAX_RECORDS; r++)
      if (held_burst[r] && !held_taken[r])
        error($sformatf("record of sequence %0d, held at the upset, never came out", expected[r][2]));
    if (upset_order) begin
      $display("upset summary: %s: %0d inside, held%s came out as%s, error bit on %s", upset_name, upset_inside,
               held_sequences, taken_sequences == "" ? " none" : taken_sequences,
               upset_error_sequence < 0 ? "no record" : $sformatf("sequence %0d", upset_error_sequence));
      return;
    end
    if (upset_record < 0)
      outcome = "unknown";
    else if (upset_whole == 1)
      outcome = upset_cut > 0 ? "cut, then whole" : "whole";
    else if (upset_whole == 2)
      outcome = upset_cut > 0 ? "cut, then wrong" : "wrong";
    else if (upset_cut > 0)
      outcome = "cut";
    else
      outcome = upset_unit == "parser" ? "dropped" : "lost";
    $display("upset summary: %s: %0d inside, unit's sequence %0d %s, error bit on %s", upset_name, upset_inside,
             upset_record < 0 ? -1 : int'(expected[upset_record][2]), outcome,
             upset_error_sequence < 0 ? "no record" : $sformatf("sequence %0d", upset_error_sequence));
  endtask

  // flip runs, in which the present value of one register is deposited with one bit inverted

  localparam int FLIP_AFTER = 2;
  localparam int FLIP_SETTLE_CYCLES = 200;
  localparam int FLIP_QUIET_CYCLES = 8000;

  int          flip_bit;
  bit          flip_must;
  int          flip_bound;
  string       flip_clock;
  logic [31:0] flip_before;
  logic [31:0] flip_after;
  real         flip_time;
  int          flip_latency = -1;
  int          flip_last = -1;
  bit          flip_pending = 1'b0;
  bit          flip_backlog = 1'b0;
  bit          flip_trailing = 1'b0;
  int          flip_slack = 0;
  bit          flip_flagged [256];
  bit          flip_started [MAX_RECORDS];
  bit          flip_received [MAX_RECORDS];
  bit          flip_spoiled [MAX_RECORDS];
  bit          flip_named [MAX_RECORDS];
  bit          flip_passed [MAX_RECORDS];
  int          spoil_count = 0;
  int          named_count = 0;
  int          phantom_count = 0;
  int          fragment_count = 0;
  int          stray_count = 0;
  int          good_after = 0;
  string       spoil_text = "";
  string       outcome_text = "";
  string       flagged_text = "";

  // counts that an upset moves, and the records they move
  string       flip_count = "";
  int          flip_shift = 0;
  bit          flip_moved [256];
  bit          flip_taken_after [256];
  bit          flip_move_taken = 1'b0;
  int          flip_drop_sequence = -1;
  bit          flip_drop_moved = 1'b0;
  bit          flip_truncated = 1'b0;
  bit          flip_phantom_drop = 1'b0;
  string       count_text = "";

  // configuration packets as the parser takes them
  string       flip_variants = "";
  int          config_number = -1;
  int          config_declared = 0;
  int          config_writes = 0;
  int          flip_config = -1;
  bit          flip_header_seen = 1'b0;

  // a framer upset while idle, and the guards' own registers
  bit          flip_idle_framer = 1'b0;
  int          idle_fragment = 0;
  bit          flip_guard = 1'b0;
  int          damage_count = 0;

  task automatic configure_flip();
    string report;
    string data;
    if (!$value$plusargs("upset_case=%s", upset_name) || !$value$plusargs("upset_register=%d", upset_register)
        || !$value$plusargs("upset_unit=%s", upset_unit) || !$value$plusargs("upset_trigger=%d", upset_trigger)
        || !$value$plusargs("upset_delay=%d", upset_delay) || !$value$plusargs("upset_report=%s", report)
        || !$value$plusargs("upset_bound=%d", flip_bound) || !$value$plusargs("upset_clock=%s", flip_clock)) begin
      data_error("a flip run needs +upset_case, +upset_register, +upset_unit, +upset_trigger, +upset_delay, +upset_report, +upset_bound and +upset_clock");
      return;
    end
    if (!(report inside {"must", "may"}))
      data_error($sformatf("unknown report %s", report));
    if (flip_bound < 1 || flip_bound > 20000)
      data_error($sformatf("wait bound of %0d cycles is outside 1 to 20000", flip_bound));
    if (!(flip_clock inside {"core", "smp", "out"}))
      data_error($sformatf("unknown clock %s", flip_clock));
    if (flip_bit < 0 || flip_bit > 31)
      data_error($sformatf("bit %0d is outside the register table", flip_bit));
    if (!(upset_unit inside {"capture", "sample_fifo", "parser", "correlator", "phase", "obs_store", "entry0", "entry1",
                             "slots", "regions", "scheduler", "demod", "columns", "decoder", "arbiter", "framer",
                             "output_fifo", "serializer", "test"}))
      data_error($sformatf("unknown upset unit %s", upset_unit));
    flip_must = report == "must";
    void'($value$plusargs("upset_count=%s", flip_count));
    if (!(flip_count inside {"", "record", "drops", "stored"}))
      data_error($sformatf("unknown count %s", flip_count));
    void'($value$plusargs("upset_variants=%s", flip_variants));
    flip_guard = $test$plusargs("upset_guard");
    if ($value$plusargs("upset_data=%s", data))
      case_name = data;
    void'($value$plusargs("upset_arm=%d", upset_arm));
    void'($value$plusargs("upset_bursts=%d", burst_limit));
    upset_sparse = $test$plusargs("upset_sparse");
    upset_held = $test$plusargs("upset_held");
    flip_backlog = $test$plusargs("upset_backlog");
    for (int r = 0; r < MAX_RECORDS; r++) begin
      flip_started[r] = 1'b0;
      flip_received[r] = 1'b0;
      flip_spoiled[r] = 1'b0;
      flip_named[r] = 1'b0;
      flip_passed[r] = 1'b0;
    end
    for (int s = 0; s < 256; s++) begin
      flip_flagged[s] = 1'b0;
      flip_moved[s] = 1'b0;
      flip_taken_after[s] = 1'b0;
    end

    // A record cut short at the port may be the first one of the run.
    awaiting_start = 1'b0;

    // Backlog runs hold the port until all four regions are held, so that every region is framed later on.
    if (upset_held || flip_backlog) begin
      upset_held = 1'b1;
      flow_control = 1'b0;
      ready_policy = READY_HELD;
    end
    fork
      flip_monitor();
      flip_write_monitor();
    join_none
    if (flip_backlog)
      fork
        flip_release_backlog();
      join_none
    else if (upset_held)
      fork
        upset_release_port();
      join_none
  endtask

  // an upset that keeps a region free lets the port go a while later
  task automatic flip_release_backlog();
    int cycles;
    cycles = 0;
    while (!(dut.u_core.u_burst_sched.region_state[0] != 0 && dut.u_core.u_burst_sched.region_state[1] != 0
             && dut.u_core.u_burst_sched.region_state[2] != 0 && dut.u_core.u_burst_sched.region_state[3] != 0)
           && cycles < UPSET_ERROR_CYCLES) begin
      @(negedge clk_core);
      if (upset_applied)
        cycles++;
    end
    @(negedge clk_out);
    out_ready = 1'b1;
  endtask

  task automatic flip_edge();
    case (flip_clock)
      "smp": @(negedge clk_smp);
      "out": @(negedge clk_out);
      default: @(negedge clk_core);
    endcase
  endtask

  // the trigger and the deposit come 1 ns after a falling edge of the register's own clock
  task automatic flip_monitor();
    int count;
    int cycles;

    wait (upset_armed);
    count = 0;
    cycles = 0;
    forever begin
      flip_edge();
      #1.0;
      if (upset_when(upset_trigger)) begin
        if (count == upset_delay)
          break;
        count++;
      end
      cycles++;
      if (cycles == UPSET_TRIGGER_CYCLES) begin
        error($sformatf("upset %s: the trigger did not hold in %0d cycles", upset_name, cycles));
        finish_run();
      end
    end

    flip_last = sent_bursts - 1;
    flip_hold();
    for (int r = 0; r < sent_bursts; r++)
      if (!flip_started[r] && !flip_received[r])
        upset_inside++;
    flip_before = upset_read(upset_register);
    flip_after = flip_before ^ (32'd1 << flip_bit);
    flip_shift = int'(flip_after) - int'(flip_before);
    flip_idle_framer = upset_unit == "framer" && dut.u_core.u_out_framer.state == 0 && spoil_count == 0;
    flip_phantom_drop = upset_unit == "capture";
    if (config_number >= 0 && config_writes < config_declared)
      flip_config = config_number;

    // The assertions of the RTL state what fault-free operation holds, which an upset need not.
    $assertoff(0, dut);
    upset_deposit(upset_register, flip_after);
    flip_time = $realtime;
    upset_applied = 1'b1;
    $display("upset at %0.3f ns: %s, bit %0d turns %0d into %0d, %0d bursts inside the core, held by the unit:%s",
             $realtime, upset_name, flip_bit, flip_before, flip_after, upset_inside,
             spoil_count > 0 ? spoil_text : " none");
    if (upset_read(upset_register) != flip_after)
      error($sformatf("upset %s: the register reads %0d after the deposit of %0d", upset_name,
                      upset_read(upset_register), flip_after));

    fork
      flip_watch_records();
    join_none
    if (flip_must) begin
      for (int cycle = 0; cycle < flip_bound && !upset_error_seen; cycle++)
        @(negedge clk_core);
      if (!upset_error_seen)
        error($sformatf("upset %s: no unit reported an error in %0d cycles", upset_name, flip_bound));
    end
    upset_recovered = 1'b1;
  endtask

  // A stopped chip ends the run once a guard has had its bound and the oldest burst waiting has had the
  // time of a whole burst through the core, rather than at the watchdog.
  task automatic flip_watch_records();
    int quiet;
    int count;
    bit waiting;
    quiet = 0;
    count = records_checked;
    forever begin
      @(negedge clk_core);
      waiting = 1'b0;
      for (int r = 0; r < sent_bursts; r++)
        if (!flip_received[r] && !flip_spoiled[r] && skip_kind[r] == SKIP_NEVER)
          waiting = 1'b1;
      if (records_checked != count || !waiting) begin
        count = records_checked;
        quiet = 0;
      end else begin
        quiet++;
      end
      if (quiet == flip_bound + FLIP_QUIET_CYCLES) begin
        error($sformatf("records stopped: none for %0d cycles, %0d records checked, %0d bursts sent", quiet,
                        records_checked, sent_bursts));
        finish_run();
      end
    end
  endtask

  // error pulses, and the records that their error bit must go to
  task automatic flip_write_monitor();
    logic [8:0] data;
    int         fill;
    int         record;
    int         sequence_number;
    bit         flag;

    fill = 0;
    flag = 1'b0;
    sequence_number = 0;
    forever begin
      @(negedge clk_core);
      #2.0;
      if (dut.u_core.u_out_framer.u_fifo.write_valid) begin
        data = dut.u_core.u_out_framer.u_fifo.write_data;
        if (data[8]) begin
          fill = 0;
          flag = flip_pending;
          flip_pending = 1'b0;
        end
        if (fill == 2) begin
          sequence_number = int'(data[7:0]);
          flip_flagged[data[7:0]] = flag;
          if (flag)
            flagged_text = {flagged_text, $sformatf(" %0d", data[7:0])};
          record = record_of_sequence(data[7:0]);
          if (record >= 0)
            flip_started[record] = 1'b1;
        end
        if (fill == 3 && upset_applied && flip_count == "record")
          flip_moved[sequence_number] = 1'b1;
        fill++;
      end
      flip_watch_parser();
      if (dut.u_core.unit_error) begin
        if (!upset_applied) begin
          error("a unit reported an error before the upset");
        end else if (!upset_error_seen) begin
          upset_error_seen = 1'b1;
          flip_latency = int'($floor(($realtime - flip_time) / core_period));
        end
        flip_pending = 1'b1;
      end
    end
  endtask

  // Configuration packets and their writes, and the first burst taken after the upset, whose drop count
  // shows a drop count upset. The header after the upset ends the packet that the upset came in.
  task automatic flip_watch_parser();
    if (dut.u_core.u_pkt_parser.fifo_pop && dut.u_core.u_pkt_parser.word_sop) begin
      if (upset_applied && !flip_header_seen) begin
        flip_header_seen = 1'b1;
        if (flip_config >= 0 && config_number == flip_config && config_writes < config_declared)
          flip_lost_writes();
      end
      if (dut.u_core.u_pkt_parser.header_type == 2'd1) begin
        config_number++;
        config_declared = int'(dut.u_core.u_pkt_parser.header_length);
        config_writes = 0;
      end
    end else if (dut.u_core.u_pkt_parser.write_register) begin
      config_writes++;
    end
    if (!upset_applied)
      return;
    if (dut.u_core.u_pkt_parser.truncate)
      flip_truncated = 1'b1;
    if (!dut.u_core.u_pkt_parser.take)
      return;
    flip_taken_after[dut.u_core.u_pkt_parser.fifo_data[7:0]] = 1'b1;
    if (flip_drop_sequence < 0) begin
      flip_drop_sequence = int'(dut.u_core.u_pkt_parser.fifo_data[7:0]);
      flip_drop_moved = flip_count == "drops" || (flip_count == "stored" && flip_truncated);
    end
  endtask

  // The rule lets an upset cut a configuration packet short, so that later bursts take the registers as
  // they stood. run_flips.py has the model's records for each packet of the case cut after each write.
  task automatic flip_lost_writes();
    string path;
    path = $sformatf("%s/%s.cut%0d_%0d.rec.hex", flip_variants, case_name, config_number, config_writes);
    $display("upset: configuration packet %0d lost writes %0d to %0d", config_number, config_writes,
             config_declared - 1);
    count_text = {count_text, $sformatf(", packet %0d cut after %0d writes", config_number, config_writes)};
    record_file[0] = '0;
    if (flip_variants != "")
      $readmemh(path, record_file);
    if (int'(record_file[0]) != record_count) begin
      error($sformatf("no records of %s without the lost writes (%s)", case_name, path));
      return;
    end
    for (int r = 0; r < record_count; r++)
      for (int b = 0; b < RECORD_BYTES; b++)
        expected[r][b] = record_file[1 + r * RECORD_BYTES + b][7:0];
  endtask

  // bursts held by the unit at the upset, which it may spoil

  function automatic void flip_spoil(logic [7:0] sequence_number);
    int record;
    record = record_of_sequence(sequence_number);
    if (record < 0 || flip_spoiled[record] || flip_received[record])
      return;
    flip_spoiled[record] = 1'b1;
    skip_kind[record] = SKIP_SPOILED;
    spoil_count++;
    spoil_text = {spoil_text, $sformatf(" %0d", sequence_number)};
    if (record > flip_last)
      flip_last = record;
  endfunction

  function automatic void flip_hold_parser();
    if (dut.u_core.u_pkt_parser.burst_open)
      flip_spoil(dut.u_core.u_burst_sched.slot_sequence[dut.u_core.u_pkt_parser.burst_slot]);
  endfunction

  // the burst on its way through the sample port, or the next one when none is
  function automatic void flip_hold_sample();
    flip_hold_parser();
    if (current_packet >= 0 && packet_kind[current_packet] == KIND_BURST && current_words < packet_length[current_packet])
      flip_spoil(expected[packet_record[current_packet]][2]);
    if (spoil_count == 0 && sent_bursts < record_count)
      flip_spoil(expected[sent_bursts][2]);
  endfunction

  function automatic void flip_hold_filling();
    flip_hold_parser();
    for (int s = 0; s < SLOTS; s++)
      if (dut.u_core.u_burst_sched.slot_state[s] == 1)
        flip_spoil(dut.u_core.u_burst_sched.slot_sequence[s]);
  endfunction

  // an entry reads its slot up to pass 3, and only its region after
  function automatic void flip_hold_entry(int e);
    int state;
    state = int'(dut.u_core.u_burst_sched.entry_state[e]);
    if (state >= 1 && state <= 9)
      flip_spoil(dut.u_core.u_burst_sched.slot_sequence[dut.u_core.u_burst_sched.entry_slot[e]]);
    else if (state == 10 || state == 11)
      flip_spoil(dut.u_core.u_burst_sched.region_sequence[dut.u_core.u_burst_sched.entry_region[e]]);
  endfunction

  // A burst counts as the unit's own from the cycle in which the scheduler chooses it until its entry has
  // taken the done, which the unit sends from idle.
  function automatic void flip_hold_demod();
    if (dut.u_core.u_bcjr_demod.state != 0 || dut.u_core.u_burst_sched.demod_start)
      flip_spoil(dut.u_core.u_burst_sched.slot_sequence[dut.u_core.u_burst_sched.demod_slot]);
    for (int e = 0; e < 2; e++)
      if (dut.u_core.u_burst_sched.entry_state[e] inside {1, 5, 9})
        flip_spoil(dut.u_core.u_burst_sched.slot_sequence[dut.u_core.u_burst_sched.entry_slot[e]]);
    if (dut.u_core.u_burst_sched.new_go)
      flip_spoil(dut.u_core.u_burst_sched.slot_sequence[dut.u_core.u_burst_sched.ready_slot]);
    if (dut.u_core.u_burst_sched.pass_go)
      flip_spoil(dut.u_core.u_burst_sched.slot_sequence[
        dut.u_core.u_burst_sched.entry_slot[dut.u_core.u_burst_sched.pass_entry]]);
  endfunction

  function automatic void flip_hold_decoder();
    if (dut.u_core.u_ldpc_dec.u_schedule.state != 0 || dut.u_core.u_burst_sched.decode_start)
      flip_spoil(dut.u_core.u_burst_sched.region_sequence[dut.u_core.u_burst_sched.decode_region]);
    for (int e = 0; e < 2; e++)
      if (dut.u_core.u_burst_sched.entry_state[e] inside {3, 7, 11})
        flip_spoil(dut.u_core.u_burst_sched.region_sequence[dut.u_core.u_burst_sched.entry_region[e]]);
    if (dut.u_core.u_burst_sched.chunk_go)
      flip_spoil(dut.u_core.u_burst_sched.region_sequence[
        dut.u_core.u_burst_sched.entry_region[dut.u_core.u_burst_sched.chunk_entry]]);
  endfunction

  function automatic void flip_hold_framer();
    if (dut.u_core.u_out_framer.state != 0)
      flip_spoil(dut.u_core.u_out_framer.sequence_number);
    else if (dut.u_core.u_burst_sched.frame_start)
      flip_spoil(dut.u_core.u_burst_sched.frame_sequence);
    if (dut.u_core.u_burst_sched.frame_go)
      flip_spoil(dut.u_core.u_burst_sched.region_sequence[dut.u_core.u_burst_sched.oldest_region]);
  endfunction

  // a region in flight may not yet have its settings, so its burst is named by the entry's slot
  function automatic void flip_hold_regions();
    bit found;
    for (int r = 0; r < 4; r++) begin
      if (dut.u_core.u_burst_sched.region_state[r] == 0)
        continue;
      found = 1'b0;
      for (int e = 0; e < 2; e++)
        if (dut.u_core.u_burst_sched.entry_state[e] >= 1 && dut.u_core.u_burst_sched.entry_state[e] <= 9
            && dut.u_core.u_burst_sched.entry_region[e] == 2'(r)) begin
          flip_spoil(dut.u_core.u_burst_sched.slot_sequence[dut.u_core.u_burst_sched.entry_slot[e]]);
          found = 1'b1;
        end
      if (!found)
        flip_spoil(dut.u_core.u_burst_sched.region_sequence[r]);
    end
  endfunction

  // the records in the output FIFO or on the port, or the next one to be written when none is
  function automatic void flip_hold_output();
    for (int r = 0; r < record_count; r++)
      if (flip_started[r] && !flip_received[r])
        flip_spoil(expected[r][2]);
    if (dut.u_core.u_out_framer.state == 2)
      flip_spoil(dut.u_core.u_out_framer.sequence_number);
    if (record_open && record_fill >= 3)
      flip_spoil(record_bytes[2]);
    if (spoil_count > 0)
      return;
    if (dut.u_core.u_out_framer.state != 0) begin
      flip_spoil(dut.u_core.u_out_framer.sequence_number);
      return;
    end
    for (int r = last_received + 1; r < record_count; r++)
      if (!flip_started[r] && !flip_received[r] && skip_kind[r] == SKIP_NEVER) begin
        flip_spoil(expected[r][2]);
        return;
      end
  endfunction

  function automatic void flip_hold();
    case (upset_unit)
      "capture", "sample_fifo":
        flip_hold_sample();
      "parser":
        flip_hold_parser();
      "correlator", "phase", "obs_store":
        flip_hold_filling();
      "entry0":
        flip_hold_entry(0);
      "entry1":
        flip_hold_entry(1);
      "slots":
        for (int s = 0; s < SLOTS; s++)
          if (dut.u_core.u_burst_sched.slot_state[s] != 0)
            flip_spoil(dut.u_core.u_burst_sched.slot_sequence[s]);
      "regions":
        flip_hold_regions();
      "demod", "columns":
        flip_hold_demod();
      "decoder":
        flip_hold_decoder();
      "framer":
        flip_hold_framer();
      "arbiter": begin
        flip_hold_demod();
        flip_hold_decoder();
        if (dut.u_core.u_out_framer.state == 1)
          flip_hold_framer();
      end
      "output_fifo", "serializer":
        flip_hold_output();
      default: ;
    endcase
  endfunction

  // records at the port

  function automatic bit flip_whole(int record);
    if ({record_bytes[0][7], record_bytes[0][2:0]} !== {expected[record][0][7], expected[record][0][2:0]})
      return 1'b0;
    for (int b = 1; b < RECORD_BYTES; b++)
      if (b != 3 && record_bytes[b] !== expected[record][b])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void flip_name(int record, string outcome);
    flip_named[record] = 1'b1;
    flip_received[record] = 1'b1;
    named_count++;
    flip_slack++;
    flip_trailing = 1'b1;
    if (outcome != "whole")
      damage_count++;
    outcome_text = {outcome_text, $sformatf(" %0d %s", expected[record][2], outcome)};
  endfunction

  // a record number upset moves every record number written after it by the same amount
  function automatic void flip_move(logic [7:0] sequence_number);
    if (!flip_moved[sequence_number] || flip_move_taken)
      return;
    flip_move_taken = 1'b1;
    lost_in_epoch += flip_shift;
    count_text = {count_text, $sformatf(", record numbers moved by %0d from sequence %0d", flip_shift,
                                        sequence_number)};
  endfunction

  function automatic bit flip_unnamed();
    return named_count + phantom_count < spoil_count;
  endfunction

  // A held burst may give its own record with anything in it, or none, or another record in its place.
  // Every other record must be the model's, in order, with the error bit where a pulse puts it. The drop
  // count may include a held burst that the parser dropped, and the record number may move by one for each
  // held record that was lost, cut or stood in for, from the first record after them on. An upset of a
  // count moves it by the upset's difference: the drop count of the first burst taken after it, and the
  // record numbers from the first one written after it. A phantom packet from the sample capture may add
  // one drop to the first burst taken after the upset.
  task automatic flip_judge();
    int         record;
    int         drops;
    int         extra;
    int         phantom;
    int         number;
    int         offset;
    int         field;
    logic [7:0] want [RECORD_BYTES];

    record = record_of_sequence(record_bytes[2]);
    flip_move(record_bytes[2]);

    if (upset_applied && record >= 0 && flip_spoiled[record] && !flip_received[record]) begin
      if (!flip_unnamed())
        error($sformatf("record of sequence %0d comes after as many other records as bursts were held", record_bytes[2]));
      flip_name(record, flip_whole(record) ? "whole" : "wrong");
      if (!flip_whole(record))
        $display("upset: record of sequence %0d differs\n  expected %s\n  got      %s", record_bytes[2],
                 record_text(expected[record]), record_text(record_bytes));
      received_in_epoch++;
      return;
    end

    if (record >= 0 && !flip_spoiled[record] && !flip_received[record] && record > last_received
        && record < sent_bursts) begin
      drops = int'(expected[record][0][6:4]);
      extra = 0;
      for (int r = last_received + 1; r < record; r++) begin
        if (flip_received[r])
          continue;
        if (flip_spoiled[r]) begin
          if (upset_unit inside {"capture", "sample_fifo", "parser"})
            extra += int'(expected[r][0][6:4]) + 1;
          if (!flip_passed[r])
            flip_slack++;
          flip_passed[r] = 1'b1;
        end else if (skip_kind[r] == SKIP_DROPPED) begin
          drops += int'(expected[r][0][6:4]) + 1;
          dropped_total++;
        end else begin
          error($sformatf("record of sequence %0d is missing before sequence %0d", expected[r][2], expected[record][2]));
        end
      end
      extra += drops;
      phantom = 0;
      if (flip_taken_after[expected[record][2]] && flip_phantom_drop) begin
        flip_phantom_drop = 1'b0;
        phantom = 1;
      end
      if (flip_drop_moved && int'(expected[record][2]) == flip_drop_sequence) begin
        drops = drops + flip_shift < 0 ? 0 : drops + flip_shift;
        extra = extra + flip_shift < 0 ? 0 : extra + flip_shift;
        count_text = {count_text, $sformatf(", drop count moved by %0d in sequence %0d", flip_shift,
                                            flip_drop_sequence)};
      end
      drops = drops > DROP_LIMIT ? DROP_LIMIT : drops;
      extra = extra > DROP_LIMIT ? DROP_LIMIT : extra;
      field = int'(record_bytes[0][6:4]);
      if (phantom > 0 && field == extra + 1 && field <= DROP_LIMIT) begin
        extra = field;
        count_text = {count_text, $sformatf(", a phantom packet counted in sequence %0d", expected[record][2])};
      end
      number = ((received_in_epoch + lost_in_epoch) % 256 + 256) % 256;
      offset = (int'(record_bytes[3]) - number + 384) % 256 - 128;

      for (int b = 0; b < RECORD_BYTES; b++)
        want[b] = expected[record][b];
      want[0][3] = flip_flagged[want[2]];
      want[0][6:4] = 3'(field >= drops && field <= extra ? field : drops);
      want[3] = offset >= -flip_slack && offset <= flip_slack ? record_bytes[3] : 8'(number);
      for (int b = 0; b < RECORD_BYTES; b++)
        if (record_bytes[b] !== want[b]) begin
          error($sformatf("record %0d (sequence %0d) byte %0d expected %02h got %02h\n  expected %s\n  got      %s",
                          record, want[2], b, want[b], record_bytes[b], record_text(want), record_text(record_bytes)));
          break;
        end
      if (want[3] == record_bytes[3])
        lost_in_epoch += offset;

      flip_slack = 0;
      flip_trailing = 1'b0;
      flip_received[record] = 1'b1;
      last_received = record;
      received_in_epoch++;
      if (upset_applied && record > flip_last)
        good_after++;
      return;
    end

    if (upset_applied && flip_unnamed()) begin
      phantom_count++;
      damage_count++;
      flip_slack++;
      flip_trailing = 1'b1;
      outcome_text = {outcome_text, $sformatf(" other(%0d)", record_bytes[2])};
      $display("upset: a record with sequence number %0d stands for a held burst\n  got      %s", record_bytes[2],
               record_text(record_bytes));
      return;
    end
    if (record < 0)
      error($sformatf("record %0d at the port has sequence number %0d, which no burst carries", records_checked - 1,
                      record_bytes[2]));
    else if (record >= sent_bursts)
      error($sformatf("record of sequence %0d came out before its burst was sent", record_bytes[2]));
    else if (flip_spoiled[record])
      error($sformatf("record of sequence %0d, held at the upset, came out again", record_bytes[2]));
    else
      error($sformatf("record of sequence %0d came out again or out of order", record_bytes[2]));
  endtask

  function automatic bit flip_cut_allowed();
    int record;
    if (test_name != "upset" || !upset_applied)
      return 1'b0;
    record = record_fill >= 3 ? record_of_sequence(record_bytes[2]) : -1;
    if (record >= 0 && flip_spoiled[record] && !flip_received[record] && flip_unnamed()) begin
      flip_name(record, "cut");
      $display("upset: record of sequence %0d cut short after %0d bytes", record_bytes[2], record_fill);
      return 1'b1;
    end
    if (flip_trailing || flip_unnamed()) begin
      fragment_count++;
      damage_count++;
      flip_slack++;
      flip_trailing = 1'b1;
      $display("upset: %0d bytes cut short by out_sop stand for a held burst", record_fill);
      return 1'b1;
    end

    // a framer that held no burst may start one record from its idle state, which the next record cuts short
    if (flip_idle_framer && idle_fragment == 0) begin
      idle_fragment = record_fill;
      damage_count++;
      $display("upset: %0d bytes from the idle framer cut short by out_sop", record_fill);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit flip_stray_allowed();
    if (!upset_flip || test_name != "upset" || !upset_applied || !(flip_trailing || flip_unnamed()))
      return 1'b0;
    stray_count++;
    damage_count++;
    return 1'b1;
  endfunction

  // The chip must end idle, with both FIFOs empty, once a guard has had its bound to act.
  task automatic flip_finish();
    string pulse;
    int    lost;
    if (!upset_applied) begin
      error($sformatf("upset %s was never applied", upset_name));
      return;
    end
    if (error_count == 0) begin
      while ($realtime < flip_time + (flip_bound + FLIP_SETTLE_CYCLES) * core_period)
        @(negedge clk_core);
      for (int s = 0; s < SLOTS; s++)
        if (dut.u_core.u_burst_sched.slot_state[s] != 0)
          error($sformatf("observation slot %0d is held at the end of the run", s));
      for (int r = 0; r < 4; r++)
        if (dut.u_core.u_burst_sched.region_state[r] != 0)
          error($sformatf("posterior region %0d is held at the end of the run", r));
      for (int e = 0; e < 2; e++)
        if (dut.u_core.u_burst_sched.entry_state[e] != 0)
          error($sformatf("scheduler entry %0d is not idle at the end of the run", e));
      if (dut.u_core.u_pkt_parser.state != 0 || dut.u_core.u_pkt_parser.burst_open || dut.u_core.u_tone_corr.burst_open
          || dut.u_core.u_tone_corr.last_pending || dut.u_core.u_tone_corr.estimate_pending
          || dut.u_core.u_bcjr_demod.state != 0 || dut.u_core.u_ldpc_dec.u_schedule.state != 0
          || dut.u_core.u_out_framer.state != 0 || dut.u_core.u_burst_sched.framer_running)
        error("a unit is not idle at the end of the run");
      if (dut.u_core.u_sample_fifo.write_binary != dut.u_core.u_sample_fifo.read_binary
          || dut.u_core.u_out_framer.u_fifo.write_binary != dut.u_core.u_out_framer.u_fifo.read_binary)
        error("a FIFO is not empty at the end of the run");
      if (record_open)
        error($sformatf("a record stopped after %0d bytes at the end of the run", record_fill));
      if (good_after < FLIP_AFTER)
        error($sformatf("upset %s: %0d records of later bursts came out after the held ones, %0d needed", upset_name,
                        good_after, FLIP_AFTER));

      // a guard register that spoils its burst has acted, and every action of a guard is reported
      lost = 0;
      for (int r = 0; r < record_count; r++)
        if (flip_spoiled[r] && !flip_received[r])
          lost++;
      if (flip_guard && !upset_error_seen && damage_count + lost > 0)
        error($sformatf("upset %s spoiled a held burst with no error pulse", upset_name));
    end
    if (idle_fragment > 0)
      count_text = {count_text, $sformatf(", %0d bytes from the idle framer", idle_fragment)};
    pulse = upset_error_seen ? $sformatf("after %0d cycles", flip_latency) : "none";
    $display("upset summary: %s: bit %0d, %0d to %0d, %0d inside, held%s gave%s, %0d stray bytes, %0d later records, error pulse %s, error bit on%s%s",
             upset_name, flip_bit, flip_before, flip_after, upset_inside, spoil_count > 0 ? spoil_text : " none",
             outcome_text == "" ? " nothing" : outcome_text, stray_count, good_after, pulse,
             flagged_text == "" ? " no record" : flagged_text, count_text);
  endtask
`endif

  task automatic configure_run();
    case (test_name)
      "workload": begin
        case_name = "workload";
        packet_gap_max = 3;
      end
`ifdef UPSET
      "upset":
        configure_upset();
`endif
      "phases": begin
        case_name = "phases";
        word_gap_percent = 10;
        packet_gap_max = 20;
      end
      "config": begin
        case_name = "config";
        word_gap_percent = 5;
      end
      "malformed": begin
        case_name = "malformed";
        word_gap_percent = 5;
      end
      "backpressure": begin
        case_name = "traffic";
        burst_limit = 8;
        word_gap_percent = 3;
        ready_policy = READY_BACKPRESSURE;
      end
      "overflow": begin
        case_name = "traffic";
        burst_limit = 14;
        packet_gap_max = 0;
        flow_control = 1'b0;
        hold_back_last = 1'b1;
        for (int r = 0; r < burst_limit - 1; r++)
          skip_kind[r] = SKIP_DROPPED;
      end
      "reset_smp": begin
        case_name = "traffic";
        burst_limit = 6;
        reset_plan = PLAN_SMP;
        resets_planned = 1;
        trigger_burst = 3;
        trigger_word = 100 + $urandom_range(800);
      end
      "reset_core": begin
        case_name = "traffic";
        burst_limit = 6;
        reset_plan = PLAN_CORE;
        resets_planned = 1;
        trigger_burst = 5;
        trigger_fill = 4 + $urandom_range(26);
      end
      "reset_out": begin
        case_name = "traffic";
        burst_limit = 6;
        reset_plan = PLAN_OUT;
        resets_planned = 2;
        trigger_record = 1;
        trigger_fill = 4 + $urandom_range(8);
        trigger_fill_long = 4 + $urandom_range(8);
      end
      "reset_all": begin
        case_name = "traffic";
        burst_limit = 6;
        reset_plan = PLAN_ALL;
        resets_planned = 3;
      end
      "port_resets": begin
        case_name = "traffic";
        burst_limit = 6;
        reset_plan = PLAN_PORTS;
        resets_planned = PORT_RESETS;
      end
      "parity": begin
        case_name = "parity";
        reset_plan = PLAN_PARITY;
        resets_planned = 2;
      end
      "stagger": begin
        case_name = "phases";
        burst_limit = 1;
        bursts_after_reset = 1;
        ready_policy = READY_HELD;
      end
      "test_clear": begin
        case_name = "workload";
        packet_gap_max = 3;
      end
      "shift":
        case_name = "";
      default: begin
        $display("unknown test %s", test_name);
        error_count++;
      end
    endcase
  endtask

  task automatic start_watchdog();
    int bursts;
    int number;

    // from the burst count, at about twice the expected run time
    bursts = burst_limit < record_count ? burst_limit : record_count;
    watchdog_ns = (bursts * 3500.0 + 8000.0) * core_period + word_count * 2.0;
    if (reset_plan != PLAN_NONE)
      watchdog_ns += resets_planned * 4.0 * 3500.0 * core_period + LONG_OUT_RESET_NS;
    if (ready_policy == READY_BACKPRESSURE)
      watchdog_ns *= 2.0;
    if (test_name == "shift")
      watchdog_ns = 6000.0 * core_period;

    run_number++;
    number = run_number;
    fork
      begin
        #(watchdog_ns);
        if (run_number == number) begin
          error($sformatf("watchdog after %0.0f ns: %0d records checked, %0d bursts sent", watchdog_ns, records_checked, sent_bursts));
          finish_run();
        end
      end
    join_none
  endtask

  task automatic prepare_test();
    configure_run();
    if (error_count == 0 && case_name != "")
      load_case();
  endtask

  // one test from the release of the reset on
  task automatic run_test();
    int model_drops;

    fork
      trigger_resets();
    join_none
    repeat (8)
      @(posedge clk_smp);
    if (test_name == "test_clear")
      run_test_clear();

    if (test_name == "parity")
      send_parity_case();
    else
      send_case();
    if (test_name == "stagger") begin
      run_stagger();
      return;
    end
    drain();

    // run results
    if (test_name == "workload") begin
      if (record_starts < 6)
        error("too few records for the throughput figure");
      else
        $display("FIGURE cycles_per_burst %0d", int'($ceil((record_start_time[record_starts - 1] - record_start_time[3])
                                                           / (record_starts - 4) / core_period)));
    end
    if (test_name == "overflow") begin
      model_drops = 0;
      for (int r = 0; r <= last_received; r++)
        model_drops += int'(expected[r][0][6:4]);
      $display("overflow: %0d bursts dropped for lack of a slot, drop counts add up to %0d", dropped_total, drop_field_total - model_drops);
      if (dropped_total == 0)
        error("no burst was dropped, so the slots never ran out");
      if (drop_field_total - model_drops != dropped_total)
        error($sformatf("drop counts add up to %0d against %0d bursts missing", drop_field_total - model_drops, dropped_total));
    end
    if (test_name == "parity") begin
      $display("parity: (parity_ok, crc_ok) = (1, 1) in %0d records, (0, 0) in %0d, (1, 0) in %0d, (0, 1) in %0d",
               flag_count[3], flag_count[0], flag_count[2], flag_count[1]);
      if (flag_count[3] == 0 || flag_count[0] == 0 || flag_count[2] == 0)
        error("the records do not show every pair of flags that the parity case holds");
    end
    if (test_name == "port_resets") begin
      $display("port_resets: %0d bursts dropped, %0d records lost", dropped_total, lost_in_epoch);
      if (dropped_total != PORT_RESETS / 2)
        error($sformatf("%0d bursts dropped against %0d sample resets", dropped_total, PORT_RESETS / 2));
    end
    if (resets_done != resets_planned)
      error($sformatf("%0d of %0d resets were applied", resets_done, resets_planned));
    $display("%s: %0d records checked, %0d cut by a reset", test_name, records_checked, cut_records);
  endtask

  task automatic run();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", next_test));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("period_ns=%f", core_period));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    prepare_test();
    if (error_count > 0)
      return;
    start_watchdog();

    // clocks at unrelated phases
    core_phase = $urandom_range(1000) * core_period / 1000.0;
    smp_phase = $urandom_range(1000) * SAMPLE_PERIOD / 1000.0;
    out_phase = $urandom_range(1000) * OUTPUT_PERIOD / 1000.0;
    clocks_on = 1'b1;

    // The power-on reset is asserted in test mode, where the pins reach the flops directly. From an all-zero
    // start the synchronizer outputs are already low, so flops behind a closed clock gate would see no reset edge.
    test_mode = 1'b1;
    #1.0;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_out_n = 1'b0;
    if (test_name == "shift") begin
      run_shift();
      return;
    end
    #(20.0);
    test_mode = 1'b0;
    #(200.0 + $urandom_range(20));
    rst_core_n = 1'b1;
    #($urandom_range(20) * 1.0 + 0.5);
    rst_smp_n = 1'b1;
    #($urandom_range(20) * 1.0 + 0.5);
    rst_out_n = 1'b1;
    monitor_on = 1'b1;
    fork
      drive_ready();
    join_none
    run_test();
    if (next_test == "" || error_count > 0)
      return;

    // a second test after a reset of all three pins
    pulse_resets(1'b1, 1'b1, 1'b1, OUT_RESET_NS);
    test_name = next_test;
    default_settings();
    clear_bookkeeping();
    prepare_test();
    if (error_count > 0)
      return;
    start_watchdog();
    run_test();
  endtask

  task automatic default_settings();
    case_name = "";
    watchdog_ns = 0.0;
    burst_limit = MAX_RECORDS;
    bursts_after_reset = 2;
    packet_gap_max = 4;
    word_gap_percent = 0;
    flow_control = 1'b1;
    hold_back_last = 1'b0;
    ready_policy = READY_ALWAYS;
    reset_plan = PLAN_NONE;
    resets_planned = 0;
    trigger_burst = -1;
    trigger_word = -1;
    trigger_record = -1;
    trigger_fill = 0;
    trigger_fill_long = 0;
    word_count = 0;
    record_count = 0;
    packet_count = 0;
  endtask

  task automatic clear_bookkeeping();
    sent_bursts = 0;
    current_packet = -1;
    current_words = 0;
    cut_in_progress = 1'b0;
    sample_reset_pending = 1'b0;
    sample_release_time = 0.0;
    resume_at_edge = 1'b0;
    sent_since_reset = 0;
    resets_done = 0;
    reset_fired = 1'b0;
    port_release_time = 0.0;
    record_open = 1'b0;
    record_fill = 0;
    held = 1'b0;
    held_data = 8'd0;
    held_sop = 1'b0;
    awaiting_start = 1'b1;
    record_starts = 0;
    records_checked = 0;
    cut_records = 0;
    epoch_first = 0;
    last_received = -1;
    received_in_epoch = 0;
    lost_in_epoch = 0;
    dropped_total = 0;
    drop_field_total = 0;
    for (int r = 0; r < MAX_RECORDS; r++) begin
      skip_kind[r] = SKIP_NEVER;
      must_skip[r] = 1'b0;
    end
    for (int f = 0; f < 4; f++)
      flag_count[f] = 0;
  endtask

  initial begin
    test_name = "workload";
    next_test = "";
    run_number = 0;
    cases_dir = "tests/cases";
    seed = 1;
    core_period = 8.51;
    error_count = 0;
    default_settings();
    clear_bookkeeping();

    clk_core = 1'b0;
    clk_smp = 1'b0;
    clk_out = 1'b0;
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_out_n = 1'b1;
    smp_valid = 1'b0;
    smp_sop = 1'b0;
    smp_i = 10'd0;
    smp_q = 10'd0;
    out_ready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;

    run();
    finish_run();
  end

endmodule
