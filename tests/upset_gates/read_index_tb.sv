`timescale 1ns / 1ps

module read_index_tb;

  localparam real CORE_PERIOD = 8.51;
  localparam real SAMPLE_PERIOD = 10.0;
  localparam real OUTPUT_PERIOD = 20.0;
  localparam real STROBE_PERIOD = 1.0;
  localparam int RECORD_BYTES = 36;
  localparam int MAX_WORDS = 32768;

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
  string       case_file = "tests/cases/phases.stim.hex";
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
  int          burst_words = 0;
  bit          sending = 1'b0;

  task automatic send_burst();
    for (int word = 1; word <= burst_words; word++) begin
      @(negedge clk_smp);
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

  // record bytes at the port
  logic [7:0] record [RECORD_BYTES];
  int bytes_out = 0;

  always @(posedge clk_out) begin
    if (rst_out_n && rst_core_n && out_valid === 1'b1 && out_ready) begin
      if (bytes_out < RECORD_BYTES)
        record[bytes_out] = out_data;
      bytes_out++;
    end
  end

  // framer registers, read at the pins of their flops
  wire       request = dut.\u_core.u_out_framer.frame_post_request$_DFFE_PN0P_ .Q;
  wire       release_pulse = dut.\u_core.u_out_framer.frame_release$_DFF_PN0_ .Q;
  wire       framer_error = dut.\u_core.u_out_framer.fsm_error$_DFF_PN0_ .Q;
  wire [6:0] read_index = {dut.\u_core.u_out_framer.read_index[6]$_DFFE_PN0P_ .Q,
                           dut.\u_core.u_out_framer.read_index[5]$_DFFE_PN0P_ .Q,
                           dut.\u_core.u_out_framer.read_index[4]$_DFFE_PN0P_ .Q,
                           dut.\u_core.u_out_framer.read_index[3]$_DFFE_PN0P_ .Q,
                           dut.\u_core.u_out_framer.read_index[2]$_DFFE_PN0P_ .Q,
                           dut.\u_core.u_out_framer.read_index[1]$_DFFE_PN0P_ .Q,
                           dut.\u_core.u_out_framer.read_index[0]$_DFFE_PN0P_ .Q};

  int  release_count = 0;
  int  error_count = 0;

  always @(posedge clk_core) begin
    if (release_pulse === 1'b1)
      release_count++;
    if (framer_error === 1'b1)
      error_count++;
  end

  // The upset: the index's nets are forced to UPSET_VALUE over one core edge inside the read, so that the
  // flops take the value that follows it, as after a flip of their state.
  int  upset_value = 100;
  int  upset_at = 40;
  int  cycles_to_release = -1;

  task automatic upset();
    wait (request === 1'b1 && read_index === 7'(upset_at));
    @(negedge clk_core);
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

  initial begin
    int failures;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("limit_ns=%f", limit_ns));
    void'($value$plusargs("case=%s", case_file));
    void'($value$plusargs("upset_value=%d", upset_value));
    void'($value$plusargs("upset_at=%d", upset_at));
    $readmemh(case_file, stimulus);
    burst_words = 1;
    while (burst_words < int'(stimulus[0]) && !stimulus[burst_words + 1][20])
      burst_words++;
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
    sending = 1'b1;
    fork
      send_burst();
      upset();
    join
    fork
      wait (bytes_out >= RECORD_BYTES);
      #(limit_ns);
    join_any
    disable fork;
    repeat (4)
      @(posedge clk_out);

    failures = 0;
    $display("release %0d core cycles after the upset edge, %0d releases and %0d error pulses in all",
             cycles_to_release, release_count, error_count);
    $display("%0d bytes out, byte 0 = %b", bytes_out, record[0]);
    if (cycles_to_release != 1) begin
      $display("FAIL: the region is released %0d cycles after the upset, not in the next cycle", cycles_to_release);
      failures++;
    end
    if (release_count != 1) begin
      $display("FAIL: %0d releases for one burst", release_count);
      failures++;
    end
    if (error_count != 1) begin
      $display("FAIL: %0d error pulses of the framer, one expected", error_count);
      failures++;
    end
    if (bytes_out < RECORD_BYTES) begin
      $display("FAIL: no whole record left the chip");
      failures++;
    end else if (record[0][3] !== 1'b1) begin
      $display("FAIL: the record's error bit is clear");
      failures++;
    end
    if (failures == 0)
      $display("UPSET PASS");
    else
      $error("UPSET FAIL");
    $finish;
  end

endmodule
