`timescale 1ns / 1ps

module read_index_tb;

  localparam real CORE_PERIOD = 8.51;
  localparam real SAMPLE_PERIOD = 10.0;
  localparam real OUTPUT_PERIOD = 20.0;
  localparam real STROBE_PERIOD = 1.0;
  localparam int RECORD_BYTES = 36;
  localparam int MAX_WORDS = 32768;
  localparam int MAX_BURSTS = 20;

  logic       clk_core = 1'b0;
  logic       clk_smp = 1'b0;
  logic       clk_out = 1'b0;
  logic       rst_core_n = 1'b1;
  logic       rst_smp_n = 1'b1;
  logic       rst_out_n = 1'b1;
  logic [9:0] smp_i = '0;
  logic [9:0] smp_q = '0;
  logic       smp_valid = 1'b0;
  logic       smp_sop = 1'b0;
  logic [7:0] out_data;
  logic       out_valid;
  logic       out_sop;
  logic       out_ready = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = '0;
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

  int unsigned seed = 1;
  real         limit_ns = 100000.0;
  real         settle_ns = 30000.0;
  string       case_file = "tests/cases/phases.stim.hex";
  string       rule = "1.3";
  real         core_phase;
  real         sample_phase;
  real         output_phase;

  // clocks
  bit clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    #(core_phase);
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    wait (clocks_on);
    #(sample_phase);
    forever begin
      clk_smp = 1'b1;
      #(SAMPLE_PERIOD / 2.0);
      clk_smp = 1'b0;
      #(SAMPLE_PERIOD / 2.0);
    end
  end

  initial begin
    wait (clocks_on);
    #(output_phase);
    forever begin
      clk_out = 1'b1;
      #(OUTPUT_PERIOD / 2.0);
      clk_out = 1'b0;
      #(OUTPUT_PERIOD / 2.0);
    end
  end

  // sample port
  logic [31:0] stimulus [MAX_WORDS + 1];
  logic [7:0]  expected [MAX_BURSTS][RECORD_BYTES];
  int          burst_words = 0;
  int          bursts = 1;
  bit          sending = 1'b0;
  real         header_time [MAX_BURSTS];
  int          bursts_sent = 0;
  int          records_started = 0;

  task automatic send_burst(int burst);
    int first;

    first = 1 + burst * burst_words;
    for (int word = first; word < first + burst_words; word++) begin
      @(negedge clk_smp);
      if (word == first)
        header_time[burst] = $realtime;
      smp_valid = 1'b1;
      smp_sop = stimulus[word][20];
      smp_i = stimulus[word][19:10];
      smp_q = stimulus[word][9:0];
    end
    @(negedge clk_smp);
    smp_valid = 1'b0;
    sending = 1'b0;
  endtask

  // idle words carry random data, which the chip must ignore
  always @(negedge clk_smp) begin
    if (!sending) begin
      smp_sop <= 1'($urandom);
      smp_i <= 10'($urandom);
      smp_q <= 10'($urandom);
    end
  end

  // A burst is sent only while at most three others are inside the chip, so that a slot is always free.
  task automatic traffic();
    for (int burst = 0; burst < bursts; burst++) begin
      while (bursts_sent - records_started > 3)
        @(negedge clk_smp);
      sending = 1'b1;
      send_burst(burst);
      bursts_sent++;
      repeat (4)
        @(negedge clk_smp);
    end
  endtask

  // record bytes at the port
  logic [7:0] record [RECORD_BYTES];
  int bytes_out = 0;

  always @(posedge clk_out) begin
    if (rule == "1.3" && rst_out_n && rst_core_n && out_valid === 1'b1 && out_ready) begin
      if (bytes_out < RECORD_BYTES)
        record[bytes_out] = out_data;
      bytes_out++;
    end
  end

  // records split at the start mark, numbered in the order in which they start
  int         error_record [$];
  int         short_sequence [$];
  int         records_of [MAX_BURSTS];
  int         wrong_byte [MAX_BURSTS];
  int         unknown_records = 0;
  real        last_byte_time = 0.0;
  string      order_text = "";
  string      error_text = "";

  task automatic close_record();
    int match;

    if (bytes_out == 0)
      return;
    if (record[0][3] === 1'b1) begin
      error_record.push_back(records_started - 1);
      error_text = {error_text, $sformatf(" %0d", records_started - 1)};
    end
    if (bytes_out < RECORD_BYTES) begin
      short_sequence.push_back(bytes_out > 2 ? int'(record[2]) : -1);
      order_text = {order_text, $sformatf(" %0d(%0d bytes)", bytes_out > 2 ? int'(record[2]) : -1, bytes_out)};
      return;
    end
    order_text = {order_text, $sformatf(" %0d", record[2])};
    match = -1;
    for (int b = 0; b < bursts; b++)
      if (expected[b][2] === record[2])
        match = b;
    if (match < 0) begin
      unknown_records++;
      return;
    end

    records_of[match]++;

    // the error bit, the drop count and the record number may differ after an upset
    for (int i = RECORD_BYTES - 1; i >= 0; i--)
      if (i != 3 && ((record[i] ^ expected[match][i]) & (i == 0 ? 8'h87 : 8'hff)) !== 8'h00)
        wrong_byte[match] = i;
  endtask

  always @(posedge clk_out) begin
    if (rule != "1.3" && rst_out_n && rst_core_n && out_valid === 1'b1 && out_ready) begin
      if (out_sop === 1'b1) begin
        close_record();
        bytes_out = 0;
        records_started++;
      end
      if (bytes_out < RECORD_BYTES)
        record[bytes_out] = out_data;
      bytes_out++;
      last_byte_time = $realtime;
      if (bytes_out == RECORD_BYTES) begin
        close_record();
        bytes_out = 0;
      end
    end
  end

  // framer registers, read at the pins of their flops
  wire       request = dut.\u_core.u_out_framer.frame_post_request$_DFFE_PN0P_ .Q;
  wire       release_pulse = dut.\u_core.u_out_framer.frame_release$_DFF_PN0_ .Q;
  wire       done_pulse = dut.\u_core.u_out_framer.frame_done$_DFF_PN0_ .Q;
  wire       framer_error = dut.\u_core.u_out_framer.fsm_error$_DFF_PN0_ .Q;
  wire [6:0] read_index = {dut.\u_core.u_out_framer.read_index[6]$_DFFE_PN0P_ .Q,
                           dut.\u_core.u_out_framer.read_index[5]$_DFFE_PN0P_ .Q,
                           dut.\u_core.u_out_framer.read_index[4]$_DFFE_PN0P_ .Q,
                           dut.\u_core.u_out_framer.read_index[3]$_DFFE_PN0P_ .Q,
                           dut.\u_core.u_out_framer.read_index[2]$_DFFE_PN0P_ .Q,
                           dut.\u_core.u_out_framer.read_index[1]$_DFFE_PN0P_ .Q,
                           dut.\u_core.u_out_framer.read_index[0]$_DFFE_PN0P_ .Q};
  wire [7:0] framer_sequence = {dut.\u_core.u_out_framer.sequence_number[7]$_DFFE_PN0P_ .Q,
                                dut.\u_core.u_out_framer.sequence_number[6]$_DFFE_PN0P_ .Q,
                                dut.\u_core.u_out_framer.sequence_number[5]$_DFFE_PN0P_ .Q,
                                dut.\u_core.u_out_framer.sequence_number[4]$_DFFE_PN0P_ .Q,
                                dut.\u_core.u_out_framer.sequence_number[3]$_DFFE_PN0P_ .Q,
                                dut.\u_core.u_out_framer.sequence_number[2]$_DFFE_PN0P_ .Q,
                                dut.\u_core.u_out_framer.sequence_number[1]$_DFFE_PN0P_ .Q,
                                dut.\u_core.u_out_framer.sequence_number[0]$_DFFE_PN0P_ .Q};

  int  release_count = 0;
  int  error_count = 0;
  int  records_done = 0;

  always @(posedge clk_core) begin
    if (release_pulse === 1'b1)
      release_count++;
    if (framer_error === 1'b1)
      error_count++;
  end

  always @(negedge clk_core)
    if (done_pulse === 1'b1)
      records_done++;

  // The upset: the index's nets are forced to UPSET_VALUE over one core edge inside the read, so that the
  // flops take the value that follows it, as after a flip of their state.
  int  upset_value = 100;
  int  upset_at = 40;
  int  upset_record = 0;
  int  cycles_to_release = -1;
  bit  upset_done = 1'b0;
  real upset_time;
  int  written_before;
  int  held_burst = -1;

  task automatic upset();
    wait (records_done >= upset_record);
    wait (request === 1'b1 && read_index === 7'(upset_at));
    @(negedge clk_core);
    upset_time = $realtime;
    written_before = records_done;
    for (int b = 0; b < bursts; b++)
      if (expected[b][2] === framer_sequence)
        held_burst = b;
    force dut.\u_core.u_out_framer.read_index[0]  = upset_value[0];
    force dut.\u_core.u_out_framer.read_index[1]  = upset_value[1];
    force dut.\u_core.u_out_framer.read_index[2]  = upset_value[2];
    force dut.\u_core.u_out_framer.read_index[3]  = upset_value[3];
    force dut.\u_core.u_out_framer.read_index[4]  = upset_value[4];
    force dut.\u_core.u_out_framer.read_index[5]  = upset_value[5];
    force dut.\u_core.u_out_framer.read_index[6]  = upset_value[6];
    $display("read index forced to %0d at %0.3f ns, %0d releases and %0d errors so far", upset_value, $realtime,
             release_count, error_count);
    @(posedge clk_core);
    #1.0;
    release dut.\u_core.u_out_framer.read_index[0] ;
    release dut.\u_core.u_out_framer.read_index[1] ;
    release dut.\u_core.u_out_framer.read_index[2] ;
    release dut.\u_core.u_out_framer.read_index[3] ;
    release dut.\u_core.u_out_framer.read_index[4] ;
    release dut.\u_core.u_out_framer.read_index[5] ;
    release dut.\u_core.u_out_framer.read_index[6] ;
    $display("read index %0d after the edge", read_index);
    upset_done = 1'b1;
    // the forced value is the state before this edge, so the release of the next cycle shows now
    if (release_pulse === 1'b1)
      cycles_to_release = 1;
    for (int cycle = 2; cycle <= 200 && cycles_to_release < 0; cycle++) begin
      @(posedge clk_core);
      #1.0;
      if (release_pulse === 1'b1)
        cycles_to_release = cycle;
    end
  endtask

  // verdicts
  int    failures = 0;
  string reason = "";

  function automatic void fail(string text);
    $display("FAIL: %s", text);
    if (failures == 0)
      reason = text;
    failures++;
  endfunction

  function automatic bit all_out();
    for (int b = 0; b < bursts; b++)
      if (b != held_burst && records_of[b] == 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // release 1.3: one burst, released in the next cycle with one error pulse and the error bit on its record
  task automatic judge_release_1_3();
    $display("release %0d core cycles after the upset edge, %0d releases and %0d error pulses in all",
             cycles_to_release, release_count, error_count);
    $display("%0d bytes out, byte 0 = %b", bytes_out, record[0]);
    if (cycles_to_release != 1)
      fail($sformatf("the region is released %0d cycles after the upset, not in the next cycle", cycles_to_release));
    if (release_count != 1)
      fail($sformatf("%0d releases for one burst", release_count));
    if (error_count != 1)
      fail($sformatf("%0d error pulses of the framer, one expected", error_count));
    if (bytes_out < RECORD_BYTES)
      fail("no whole record left the chip");
    else if (record[0][3] !== 1'b1)
      fail("the record's error bit is clear");
  endtask

  // Release 2.0: every burst but the framer's gives its record, and the error bit stands on the first record
  // written after the upset alone.
  task automatic judge_release_2_0();
    int sent_after;
    int missing;

    sent_after = 0;
    for (int b = 0; b < bursts_sent; b++)
      if (upset_done && header_time[b] > upset_time)
        sent_after++;
    missing = 0;
    for (int b = 0; b < bursts; b++)
      if (b != held_burst && records_of[b] == 0)
        missing++;
    $display("records started %0d, sequences%s, error bit on %0d records%s, %0d cut short", records_started, order_text,
             error_record.size(), error_record.size() > 0 ? {" (record", error_text, ")"} : "", short_sequence.size());
    $display("bursts sent %0d of %0d, %0d after the upset, burst %0d held, %0d releases and %0d error pulses of the framer",
             bursts_sent, bursts, sent_after, held_burst, release_count, error_count);

    if (!upset_done) begin
      fail("the read index trigger never held");
      return;
    end
    if (missing > 0)
      fail($sformatf("the port stopped after %0d records, %0d of %0d bursts sent, %0d records missing, error bit on %0d records",
                     records_started, bursts_sent, bursts, missing, error_record.size()));
    if (sent_after == 0)
      fail("no burst was sent after the upset");
    if (error_record.size() != 1 || error_record[0] != written_before)
      fail($sformatf("error bit on %0d records, one expected on record %0d, the first written after the upset",
                     error_record.size(), written_before));
    for (int b = 0; b < bursts; b++) begin
      if (records_of[b] > 1)
        fail($sformatf("burst %0d gave %0d records", b, records_of[b]));
      if (b != held_burst && wrong_byte[b] >= 0)
        fail($sformatf("the record of burst %0d differs at byte %0d, and the framer did not hold it", b, wrong_byte[b]));
    end
    foreach (short_sequence[i])
      if (held_burst < 0 || i > 0 || (short_sequence[i] >= 0 && short_sequence[i] != int'(expected[held_burst][2])))
        fail($sformatf("a record of sequence %0d is cut short, and the framer did not hold it", short_sequence[i]));
    if (unknown_records > 0)
      fail($sformatf("%0d records belong to no burst sent", unknown_records));
  endtask

  initial begin
    logic [31:0] words [MAX_WORDS + 1];
    string       record_file;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("limit_ns=%f", limit_ns));
    void'($value$plusargs("settle_ns=%f", settle_ns));
    void'($value$plusargs("case=%s", case_file));
    void'($value$plusargs("rule=%s", rule));
    void'($value$plusargs("upset_value=%d", upset_value));
    void'($value$plusargs("upset_at=%d", upset_at));
    if (rule != "1.3" && rule != "2.0") begin
      $error("UPSET FAIL: unknown rule %s", rule);
      $finish;
    end
    $readmemh(case_file, stimulus);
    burst_words = 1;
    while (burst_words < int'(stimulus[0]) && !stimulus[burst_words + 1][20])
      burst_words++;

    // release 2.0's run upsets the second record's read, with bursts before and after it
    if (rule == "2.0") begin
      bursts = 8;
      upset_record = 1;
      limit_ns = 800000.0;
      void'($value$plusargs("limit_ns=%f", limit_ns));
      void'($value$plusargs("bursts=%d", bursts));
      void'($value$plusargs("record=%d", upset_record));
      if (bursts > MAX_BURSTS)
        bursts = MAX_BURSTS;
      record_file = {case_file.substr(0, case_file.len() - 10), ".rec.hex"};
      $readmemh(record_file, words);
      for (int b = 0; b < bursts; b++) begin
        records_of[b] = 0;
        wrong_byte[b] = -1;
        for (int i = 0; i < RECORD_BYTES; i++)
          expected[b][i] = words[1 + b * RECORD_BYTES + i][7:0];
      end
    end
    void'($urandom(seed));
    core_phase = $urandom_range(1000) * CORE_PERIOD / 1000.0;
    sample_phase = $urandom_range(1000) * SAMPLE_PERIOD / 1000.0;
    output_phase = $urandom_range(1000) * OUTPUT_PERIOD / 1000.0;
    clocks_on = 1'b1;

    // power-on reset as in the four-state bench
    test_mode = 1'b1;
    #1.0;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_out_n = 1'b0;
    #20.0;
    test_mode = 1'b0;
    #200.0;
    rst_core_n = 1'b1;
    #5.5;
    rst_smp_n = 1'b1;
    #5.5;
    rst_out_n = 1'b1;

    repeat (8)
      @(posedge clk_smp);
    out_ready = 1'b1;
    if (rule == "1.3") begin
      sending = 1'b1;
      fork
        send_burst(0);
        upset();
      join
      fork
        wait (bytes_out >= RECORD_BYTES);
        #(limit_ns);
      join_any
      disable fork;
    end else begin
      // the run ends a settling time after the last record, or once the port has been quiet that long
      fork
        traffic();
        upset();
      join_none
      fork
        begin
          wait (upset_done && bursts_sent == bursts && all_out());
          #(settle_ns);
        end
        begin
          wait (upset_done);
          forever begin
            #1000.0;
            if ($realtime - (last_byte_time > upset_time ? last_byte_time : upset_time) > settle_ns)
              break;
          end
        end
        #(limit_ns);
      join_any
      disable fork;
    end
    repeat (4)
      @(posedge clk_out);

    if (rule == "1.3") begin
      judge_release_1_3();
    end else begin
      close_record();
      bytes_out = 0;
      judge_release_2_0();
    end
    if (failures == 0)
      $display("UPSET PASS");
    else
      $error("UPSET FAIL: %s", reason);
    $finish;
  end

endmodule
