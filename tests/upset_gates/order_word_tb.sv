`timescale 1ns / 1ps

module order_word_tb;

  localparam real CORE_PERIOD = 8.51;
  localparam real SAMPLE_PERIOD = 10.0;
  localparam real OUTPUT_PERIOD = 20.0;
  localparam real STROBE_PERIOD = 1.0;
  localparam int RECORD_BYTES = 36;
  localparam int MAX_WORDS = 32768;
  localparam int BURST_WORDS = 1025;
  localparam int MAX_BURSTS = 10;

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
  real         limit_ns = 600000.0;
  string       case_file = "tests/cases/traffic.stim.hex";
  string       rule = "1.4";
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
  int          bursts = 5;
  string       word = "region";
  bit          sending = 1'b0;

  task automatic send_burst(int burst);
    int first;

    first = 1 + burst * BURST_WORDS;
    for (int word = first; word < first + BURST_WORDS; word++) begin
      @(negedge clk_smp);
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

  // scheduler registers, read at the pins of their flops
  wire [1:0] slot_state [4];
  wire [1:0] region_state [4];
  wire [5:0] region_order;
  wire [5:0] slot_order;
  wire       scheduler_error = dut.\u_core.u_burst_sched.fsm_error$_DFF_PN0_ .Q;
  wire [1:0] framer_state = {dut.\u_core.u_out_framer.state[1]$_DFFE_PN0P_ .Q,
                             dut.\u_core.u_out_framer.state[0]$_DFFE_PN0P_ .Q};
  wire       done_pulse = dut.\u_core.u_out_framer.frame_done$_DFF_PN0_ .Q;
  wire [5:0] byte_index = {dut.\u_core.u_out_framer.byte_index[5]$_DFFE_PN0P_ .Q,
                           dut.\u_core.u_out_framer.byte_index[4]$_DFFE_PN0P_ .Q,
                           dut.\u_core.u_out_framer.byte_index[3]$_DFFE_PN0P_ .Q,
                           dut.\u_core.u_out_framer.byte_index[2]$_DFFE_PN0P_ .Q,
                           dut.\u_core.u_out_framer.byte_index[1]$_DFFE_PN0P_ .Q,
                           dut.\u_core.u_out_framer.byte_index[0]$_DFFE_PN0P_ .Q};

  // Release 2.0's synthesis gives the slot and region codes flops without an enable, which changes their names.
`ifdef RELEASE_2_0
  assign slot_state[0] = {dut.\u_core.u_burst_sched.slot_state[0][1]$_DFF_PN0_ .Q, dut.\u_core.u_burst_sched.slot_state[0][0]$_DFF_PN0_ .Q};
  assign slot_state[1] = {dut.\u_core.u_burst_sched.slot_state[1][1]$_DFF_PN0_ .Q, dut.\u_core.u_burst_sched.slot_state[1][0]$_DFF_PN0_ .Q};
  assign slot_state[2] = {dut.\u_core.u_burst_sched.slot_state[2][1]$_DFF_PN0_ .Q, dut.\u_core.u_burst_sched.slot_state[2][0]$_DFF_PN0_ .Q};
  assign slot_state[3] = {dut.\u_core.u_burst_sched.slot_state[3][1]$_DFF_PN0_ .Q, dut.\u_core.u_burst_sched.slot_state[3][0]$_DFF_PN0_ .Q};
  assign region_state[0] = {dut.\u_core.u_burst_sched.region_state[0][1]$_DFF_PN0_ .Q, dut.\u_core.u_burst_sched.region_state[0][0]$_DFF_PN0_ .Q};
  assign region_state[1] = {dut.\u_core.u_burst_sched.region_state[1][1]$_DFF_PN0_ .Q, dut.\u_core.u_burst_sched.region_state[1][0]$_DFF_PN0_ .Q};
  assign region_state[2] = {dut.\u_core.u_burst_sched.region_state[2][1]$_DFF_PN0_ .Q, dut.\u_core.u_burst_sched.region_state[2][0]$_DFF_PN0_ .Q};
  assign region_state[3] = {dut.\u_core.u_burst_sched.region_state[3][1]$_DFF_PN0_ .Q, dut.\u_core.u_burst_sched.region_state[3][0]$_DFF_PN0_ .Q};
`else
  assign slot_state[0] = {dut.\u_core.u_burst_sched.slot_state[0][1]$_DFFE_PN0P_ .Q, dut.\u_core.u_burst_sched.slot_state[0][0]$_DFFE_PN0P_ .Q};
  assign slot_state[1] = {dut.\u_core.u_burst_sched.slot_state[1][1]$_DFFE_PN0P_ .Q, dut.\u_core.u_burst_sched.slot_state[1][0]$_DFFE_PN0P_ .Q};
  assign slot_state[2] = {dut.\u_core.u_burst_sched.slot_state[2][1]$_DFFE_PN0P_ .Q, dut.\u_core.u_burst_sched.slot_state[2][0]$_DFFE_PN0P_ .Q};
  assign slot_state[3] = {dut.\u_core.u_burst_sched.slot_state[3][1]$_DFFE_PN0P_ .Q, dut.\u_core.u_burst_sched.slot_state[3][0]$_DFFE_PN0P_ .Q};
  assign region_state[0] = {dut.\u_core.u_burst_sched.region_state[0][1]$_DFFE_PN0P_ .Q, dut.\u_core.u_burst_sched.region_state[0][0]$_DFFE_PN0P_ .Q};
  assign region_state[1] = {dut.\u_core.u_burst_sched.region_state[1][1]$_DFFE_PN0P_ .Q, dut.\u_core.u_burst_sched.region_state[1][0]$_DFFE_PN0P_ .Q};
  assign region_state[2] = {dut.\u_core.u_burst_sched.region_state[2][1]$_DFFE_PN0P_ .Q, dut.\u_core.u_burst_sched.region_state[2][0]$_DFFE_PN0P_ .Q};
  assign region_state[3] = {dut.\u_core.u_burst_sched.region_state[3][1]$_DFFE_PN0P_ .Q, dut.\u_core.u_burst_sched.region_state[3][0]$_DFFE_PN0P_ .Q};
`endif

  assign region_order = {dut.\u_core.u_burst_sched.region_order[5]$_DFFE_PN0P_ .Q,
                         dut.\u_core.u_burst_sched.region_order[4]$_DFFE_PN0P_ .Q,
                         dut.\u_core.u_burst_sched.region_order[3]$_DFFE_PN0P_ .Q,
                         dut.\u_core.u_burst_sched.region_order[2]$_DFFE_PN0P_ .Q,
                         dut.\u_core.u_burst_sched.region_order[1]$_DFFE_PN0P_ .Q,
                         dut.\u_core.u_burst_sched.region_order[0]$_DFFE_PN0P_ .Q};

  assign slot_order = {dut.\u_core.u_burst_sched.slot_order[5]$_DFFE_PN0P_ .Q,
                       dut.\u_core.u_burst_sched.slot_order[4]$_DFFE_PN0P_ .Q,
                       dut.\u_core.u_burst_sched.slot_order[3]$_DFFE_PN0P_ .Q,
                       dut.\u_core.u_burst_sched.slot_order[2]$_DFFE_PN0P_ .Q,
                       dut.\u_core.u_burst_sched.slot_order[1]$_DFFE_PN0P_ .Q,
                       dut.\u_core.u_burst_sched.slot_order[0]$_DFFE_PN0P_ .Q};

  function automatic bit slot_free();
    for (int s = 0; s < 4; s++)
      if (slot_state[s] === 2'd0)
        return 1'b1;
    return 1'b0;
  endfunction

  // records at the port
  logic [7:0] record [RECORD_BYTES];
  int bytes_out = 0;
  int records_out = 0;
  int record_order [MAX_BURSTS];
  int error_records = 0;
  int error_sequence = -1;
  int error_position = -1;
  int wrong_records = 0;

  always @(posedge clk_out) begin
    if (rst_out_n && rst_core_n && out_valid === 1'b1 && out_ready) begin
      if (out_sop === 1'b1)
        bytes_out = 0;
      if (bytes_out < RECORD_BYTES)
        record[bytes_out] = out_data;
      bytes_out++;
      if (bytes_out == RECORD_BYTES)
        check_record();
    end
  end

  // a record matches the expected record of its sequence number but for the error bit and the record
  // number, which counts the records in the order they leave
  task automatic check_record();
    int         match;
    logic [7:0] mask;

    match = -1;
    for (int b = 0; b < bursts; b++)
      if (expected[b][2] === record[2])
        match = b;
    if (match < 0) begin
      $display("FAIL: a record with sequence %0d belongs to no burst sent", record[2]);
      wrong_records++;
    end else begin
      if (rule == "1.4" && record[3] !== 8'(records_out)) begin
        $display("FAIL: record of sequence %0d has record number %0d, %0d records before it", record[2], record[3],
                 records_out);
        wrong_records++;
      end
      for (int i = 0; i < RECORD_BYTES; i++) begin
        // release 2.0's rule lets the drop count differ as well
        mask = i != 0 ? 8'hff : rule == "1.4" ? 8'hf7 : 8'h87;
        if (i != 3 && ((record[i] ^ expected[match][i]) & mask) !== 8'h00) begin
          $display("FAIL: record of sequence %0d differs at byte %0d, %02h against %02h", record[2], i, record[i],
                   expected[match][i]);
          wrong_records++;
          break;
        end
      end
    end
    if (records_out < MAX_BURSTS)
      record_order[records_out] = record[2];
    records_out++;
    if (record[0][3] === 1'b1) begin
      error_records++;
      error_sequence = record[2];
      error_position = records_out - 1;
    end
  endtask

  int error_pulses = 0;
  int records_done = 0;
  int written_before = -1;

  always @(posedge clk_core)
    if (scheduler_error === 1'b1)
      error_pulses++;

  // the error bit belongs to the first record whose byte 0 the framer writes after the first error pulse
  always @(negedge clk_core) begin
    if (done_pulse === 1'b1)
      records_done++;
    #1.0;
    if (scheduler_error === 1'b1 && written_before < 0)
      written_before = records_done + (framer_state === 2'd2 && byte_index !== 6'd0 ? 1 : 0);
  end

  // The upset: the order word's nets are forced over one core edge once three items are held and the fourth
  // is not, so that the flops take the value that follows it, as after a flip of their state. The region
  // run waits for regions 0 to 2 held and region 3 free, and its value 2 puts region 1 before 0, 0 before 2
  // and 2 before 1. The slot run waits for slots 1 to 3 complete and slot 0 not, and its value 16 puts slot
  // 1 before 2, 2 before 3 and 3 before 1.
  int  upset_value = -1;
  bit  upset_done = 1'b0;
  logic [5:0] order_after;

  function automatic bit triggered();
    if (word == "slot")
      return slot_state[0] !== 2'd2 && slot_state[1] === 2'd2 && slot_state[2] === 2'd2 && slot_state[3] === 2'd2;
    return region_state[0] !== 2'd0 && region_state[1] !== 2'd0 && region_state[2] !== 2'd0 &&
           region_state[3] === 2'd0;
  endfunction

  task automatic upset();
    forever begin
      @(negedge clk_core);
      #1.0;
      if (triggered())
        break;
    end
    if (word == "slot") begin
      force dut.\u_core.u_burst_sched.slot_order[0]  = upset_value[0];
      force dut.\u_core.u_burst_sched.slot_order[1]  = upset_value[1];
      force dut.\u_core.u_burst_sched.slot_order[2]  = upset_value[2];
      force dut.\u_core.u_burst_sched.slot_order[3]  = upset_value[3];
      force dut.\u_core.u_burst_sched.slot_order[4]  = upset_value[4];
      force dut.\u_core.u_burst_sched.slot_order[5]  = upset_value[5];
    end else begin
      force dut.\u_core.u_burst_sched.region_order[0]  = upset_value[0];
      force dut.\u_core.u_burst_sched.region_order[1]  = upset_value[1];
      force dut.\u_core.u_burst_sched.region_order[2]  = upset_value[2];
      force dut.\u_core.u_burst_sched.region_order[3]  = upset_value[3];
      force dut.\u_core.u_burst_sched.region_order[4]  = upset_value[4];
      force dut.\u_core.u_burst_sched.region_order[5]  = upset_value[5];
    end
    $display("%s order forced to %0d at %0.3f ns, slots %0d %0d %0d %0d, regions %0d %0d %0d %0d", word, upset_value,
             $realtime, slot_state[0], slot_state[1], slot_state[2], slot_state[3], region_state[0], region_state[1],
             region_state[2], region_state[3]);
    @(posedge clk_core);
    #1.0;
    if (word == "slot") begin
      release dut.\u_core.u_burst_sched.slot_order[0] ;
      release dut.\u_core.u_burst_sched.slot_order[1] ;
      release dut.\u_core.u_burst_sched.slot_order[2] ;
      release dut.\u_core.u_burst_sched.slot_order[3] ;
      release dut.\u_core.u_burst_sched.slot_order[4] ;
      release dut.\u_core.u_burst_sched.slot_order[5] ;
      order_after = slot_order;
    end else begin
      release dut.\u_core.u_burst_sched.region_order[0] ;
      release dut.\u_core.u_burst_sched.region_order[1] ;
      release dut.\u_core.u_burst_sched.region_order[2] ;
      release dut.\u_core.u_burst_sched.region_order[3] ;
      release dut.\u_core.u_burst_sched.region_order[4] ;
      release dut.\u_core.u_burst_sched.region_order[5] ;
      order_after = region_order;
    end
    $display("%s order %0d after the edge", word, order_after);
    upset_done = 1'b1;
    @(negedge clk_out);
    out_ready = 1'b1;
  endtask

  task automatic traffic();
    for (int burst = 0; burst < bursts; burst++) begin
      while (!slot_free())
        @(negedge clk_smp);
      sending = 1'b1;
      send_burst(burst);
      sending = 1'b0;
      repeat (4)
        @(negedge clk_smp);
    end
  endtask

  initial begin
    logic [31:0] words [MAX_WORDS + 1];
    bit          repaired;
    string       record_file;
    string       order_text;
    int          failures;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("limit_ns=%f", limit_ns));
    void'($value$plusargs("case=%s", case_file));
    void'($value$plusargs("rule=%s", rule));
    void'($value$plusargs("word=%s", word));
    void'($value$plusargs("bursts=%d", bursts));
    void'($value$plusargs("upset_value=%d", upset_value));
    if (rule != "1.4" && rule != "2.0") begin
      $error("ORDER FAIL: unknown rule %s", rule);
      $finish;
    end
    if (upset_value < 0)
      upset_value = word == "slot" ? 16 : 2;
    if (bursts > MAX_BURSTS)
      bursts = MAX_BURSTS;
    $readmemh(case_file, stimulus);
    record_file = {case_file.substr(0, case_file.len() - 10), ".rec.hex"};
    $readmemh(record_file, words);
    for (int b = 0; b < bursts; b++)
      for (int i = 0; i < RECORD_BYTES; i++)
        expected[b][i] = words[1 + b * RECORD_BYTES + i][7:0];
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
    fork
      traffic();
      upset();
    join_none
    fork
      wait (records_out >= bursts);
      #(limit_ns);
    join_any
    disable fork;
    repeat (4)
      @(posedge clk_out);

    order_text = "";
    for (int r = 0; r < records_out && r < MAX_BURSTS; r++)
      order_text = {order_text, $sformatf(" %0d", record_order[r])};
    failures = 0;
    $display("records %0d of %0d out, sequences%s, error bit on %0d records (sequence %0d)", records_out, bursts,
             order_text, error_records, error_sequence);
    $display("error pulses of the scheduler %0d, record %0d the first written after the first pulse", error_pulses,
             written_before);
    if (!upset_done) begin
      $display("FAIL: the %s word's trigger never held", word);
      failures++;
    end else begin
      repaired = word == "slot" ? order_after[4:1] === 4'b1111 : order_after[5:1] === 5'b11111;
      if (!repaired) begin
        $display("FAIL: the %s order word is %0d after the upset edge, not repaired", word, order_after);
        failures++;
      end
    end
    if (error_pulses != 1) begin
      $display("FAIL: %0d error pulses of the scheduler, one expected", error_pulses);
      failures++;
    end
    if (records_out != bursts) begin
      $display("FAIL: %0d records of %0d came out", records_out, bursts);
      failures++;
    end
    if (error_records != 1) begin
      $display("FAIL: %0d records carry the error bit, one expected", error_records);
      failures++;
    end else if (rule == "2.0" && error_position != written_before) begin
      $display("FAIL: the error bit is on record %0d, not on record %0d, the first written after the error pulse",
               error_position, written_before);
      failures++;
    end
    failures += wrong_records;
    if (failures == 0)
      $display("ORDER PASS");
    else
      $error("ORDER FAIL");
    $finish;
  end

endmodule
