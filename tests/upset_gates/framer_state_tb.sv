`timescale 1ns / 1ps

module framer_state_tb;

  localparam real CORE_PERIOD = 8.51;
  localparam real SAMPLE_PERIOD = 10.0;
  localparam real OUTPUT_PERIOD = 20.0;
  localparam int RECORD_BYTES = 36;
  localparam int MAX_WORDS = 32768;
  localparam int BURST_WORDS = 1025;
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
  real         limit_ns = 800000.0;
  real         settle_ns = 30000.0;
  string       case_file = "tests/cases/traffic.stim.hex";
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

  // framer registers, read at the pins of their flops
  wire [1:0] state = {dut.\u_core.u_out_framer.state[1]$_DFFE_PN0P_ .Q,
                      dut.\u_core.u_out_framer.state[0]$_DFFE_PN0P_ .Q};
  wire       request = dut.\u_core.u_out_framer.frame_post_request$_DFFE_PN0P_ .Q;
  wire       done_pulse = dut.\u_core.u_out_framer.frame_done$_DFF_PN0_ .Q;
  wire       framer_error = dut.\u_core.u_out_framer.fsm_error$_DFF_PN0_ .Q;
  wire [6:0] read_index = {dut.\u_core.u_out_framer.read_index[6]$_DFFE_PN0P_ .Q,
                           dut.\u_core.u_out_framer.read_index[5]$_DFFE_PN0P_ .Q,
                           dut.\u_core.u_out_framer.read_index[4]$_DFFE_PN0P_ .Q,
                           dut.\u_core.u_out_framer.read_index[3]$_DFFE_PN0P_ .Q,
                           dut.\u_core.u_out_framer.read_index[2]$_DFFE_PN0P_ .Q,
                           dut.\u_core.u_out_framer.read_index[1]$_DFFE_PN0P_ .Q,
                           dut.\u_core.u_out_framer.read_index[0]$_DFFE_PN0P_ .Q};
  wire [5:0] byte_index = {dut.\u_core.u_out_framer.byte_index[5]$_DFFE_PN0P_ .Q,
                           dut.\u_core.u_out_framer.byte_index[4]$_DFFE_PN0P_ .Q,
                           dut.\u_core.u_out_framer.byte_index[3]$_DFFE_PN0P_ .Q,
                           dut.\u_core.u_out_framer.byte_index[2]$_DFFE_PN0P_ .Q,
                           dut.\u_core.u_out_framer.byte_index[1]$_DFFE_PN0P_ .Q,
                           dut.\u_core.u_out_framer.byte_index[0]$_DFFE_PN0P_ .Q};
  wire [7:0] framer_sequence = {dut.\u_core.u_out_framer.sequence_number[7]$_DFFE_PN0P_ .Q,
                                dut.\u_core.u_out_framer.sequence_number[6]$_DFFE_PN0P_ .Q,
                                dut.\u_core.u_out_framer.sequence_number[5]$_DFFE_PN0P_ .Q,
                                dut.\u_core.u_out_framer.sequence_number[4]$_DFFE_PN0P_ .Q,
                                dut.\u_core.u_out_framer.sequence_number[3]$_DFFE_PN0P_ .Q,
                                dut.\u_core.u_out_framer.sequence_number[2]$_DFFE_PN0P_ .Q,
                                dut.\u_core.u_out_framer.sequence_number[1]$_DFFE_PN0P_ .Q,
                                dut.\u_core.u_out_framer.sequence_number[0]$_DFFE_PN0P_ .Q};

  // sample port
  logic [31:0] stimulus [MAX_WORDS + 1];
  logic [7:0]  expected [MAX_BURSTS][RECORD_BYTES];
  int          bursts = 8;
  bit          sending = 1'b0;
  real         header_time [MAX_BURSTS];
  int          bursts_sent = 0;
  int          records_started = 0;

  task automatic send_burst(int burst);
    int first;

    first = 1 + burst * BURST_WORDS;
    for (int word = first; word < first + BURST_WORDS; word++) begin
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
  endtask

  always @(negedge clk_smp) begin
    if (!sending) begin
      smp_sop <= 1'b0;
      smp_i <= 10'($urandom);
      smp_q <= 10'($urandom);
    end
  end

  // A burst is sent only while at most three others are inside the chip, so that a slot is always free.
  // The count is taken at the port and not from the scheduler, whose register names change between releases.
  task automatic traffic();
    for (int burst = 0; burst < bursts; burst++) begin
      while (bursts_sent - records_started > 3)
        @(negedge clk_smp);
      sending = 1'b1;
      send_burst(burst);
      sending = 1'b0;
      bursts_sent++;
      repeat (4)
        @(negedge clk_smp);
    end
  endtask

  // records at the port, numbered in the order in which they start
  logic [7:0] record [RECORD_BYTES];
  int         bytes_out = 0;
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
    if (rst_out_n && rst_core_n && out_valid === 1'b1 && out_ready) begin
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

  int records_done = 0;
  int error_pulses = 0;

  always @(negedge clk_core) begin
    if (done_pulse === 1'b1)
      records_done++;
    if (framer_error === 1'b1)
      error_pulses++;
  end

  // The upset: one state flop's output is forced to the flipped value over one core edge, so that every load
  // sees the upset state and the flops take the state that follows it, as after a flip.
  string phase = "idle";
  int    upset_record = 1;
  int    upset_at = -1;
  bit    upset_done = 1'b0;
  real   upset_time;
  int    written_before;
  int    held_burst = -1;

  // upset_at is a read index, a byte index or a count of idle cycles
  function automatic bit triggered(int idle_cycles);
    if (phase == "read")
      return state === 2'd1 && request === 1'b1 && read_index === 7'(upset_at);
    if (phase == "write")
      return state === 2'd2 && byte_index === 6'(upset_at);
    return idle_cycles >= upset_at;
  endfunction

  task automatic upset();
    int         idle_cycles;
    logic [1:0] original;

    wait (records_done >= upset_record);
    idle_cycles = 0;
    forever begin
      @(negedge clk_core);
      #1.0;
      idle_cycles = state === 2'd0 && request === 1'b0 ? idle_cycles + 1 : 0;
      if (triggered(idle_cycles))
        break;
    end

    original = state;
    upset_time = $realtime;
    written_before = records_done + (state === 2'd2 && byte_index !== 6'd0 ? 1 : 0);
    if (phase != "idle")
      for (int b = 0; b < bursts; b++)
        if (expected[b][2] === framer_sequence)
          held_burst = b;
    if (phase == "write")
      force dut.\u_core.u_out_framer.state[1]$_DFFE_PN0P_ .Q = 1'b0;
    else if (phase == "read")
      force dut.\u_core.u_out_framer.state[0]$_DFFE_PN0P_ .Q = 1'b0;
    else
      force dut.\u_core.u_out_framer.state[0]$_DFFE_PN0P_ .Q = 1'b1;
    #0.1;
    $display("framer state %0d forced to %0d at %0.3f ns while %s (read index %0d, byte index %0d), %0d records written, %s",
             original, state, $realtime, phase, read_index, byte_index, written_before,
             held_burst < 0 ? "no burst held" : $sformatf("burst %0d held", held_burst));
    @(posedge clk_core);
    #1.0;
    release dut.\u_core.u_out_framer.state[0]$_DFFE_PN0P_ .Q;
    release dut.\u_core.u_out_framer.state[1]$_DFFE_PN0P_ .Q;
    $display("framer state %0d after the edge", state);
    upset_done = 1'b1;
  endtask

  // verdict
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

  initial begin
    logic [31:0] words [MAX_WORDS + 1];
    string       record_file;
    int          sent_after;
    int          missing;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("limit_ns=%f", limit_ns));
    void'($value$plusargs("settle_ns=%f", settle_ns));
    void'($value$plusargs("case=%s", case_file));
    void'($value$plusargs("phase=%s", phase));
    void'($value$plusargs("bursts=%d", bursts));
    void'($value$plusargs("record=%d", upset_record));
    void'($value$plusargs("upset_at=%d", upset_at));
    if (phase != "idle" && phase != "read" && phase != "write") begin
      $error("FRAMER FAIL: unknown phase %s", phase);
      $finish;
    end
    if (upset_at < 0)
      upset_at = phase == "read" ? 40 : phase == "write" ? 12 : 50;
    if (bursts > MAX_BURSTS)
      bursts = MAX_BURSTS;
    $readmemh(case_file, stimulus);
    record_file = {case_file.substr(0, case_file.len() - 10), ".rec.hex"};
    $readmemh(record_file, words);
    for (int b = 0; b < bursts; b++) begin
      records_of[b] = 0;
      wrong_byte[b] = -1;
      for (int i = 0; i < RECORD_BYTES; i++)
        expected[b][i] = words[1 + b * RECORD_BYTES + i][7:0];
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

    // The run ends a settling time after every record but the held one is out, or once the port has been
    // quiet that long after the upset, so that a late or second error bit is still seen.
    repeat (8)
      @(posedge clk_smp);
    out_ready = 1'b1;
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
    repeat (4)
      @(posedge clk_out);
    close_record();
    bytes_out = 0;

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
    $display("bursts sent %0d of %0d, %0d after the upset, last byte at %0.3f ns, error pulses of the framer %0d",
             bursts_sent, bursts, sent_after, last_byte_time, error_pulses);

    if (!upset_done) begin
      fail({"the ", phase, " trigger never held"});
    end else begin
      if (missing > 0)
        fail($sformatf("the port stopped after %0d records, %0d of %0d bursts sent, %0d records missing, error bit on %0d records",
                       records_started, bursts_sent, bursts, missing, error_record.size()));
      if (sent_after == 0)
        fail("no burst was sent after the upset");
      if (error_record.size() != 1 || error_record[0] != written_before)
        fail($sformatf("error bit on %0d records, one expected on record %0d, the first written after the upset",
                       error_record.size(), written_before));
    end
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

    if (failures == 0)
      $display("FRAMER PASS");
    else
      $error("FRAMER FAIL: %s", reason);
    $finish;
  end

endmodule
