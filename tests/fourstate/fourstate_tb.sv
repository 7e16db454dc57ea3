`timescale 1ns / 1ps

module fourstate_tb;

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

  int bytes_out = 0;

  always @(posedge clk_out) begin
    if (rst_out_n && rst_core_n && out_valid === 1'b1 && out_ready)
      bytes_out++;
  end

  // checks
  // the outputs are strobed on a clock of their own and read by assertions, which take the value from before
  // the strobe edge, so a value that is unknown only between the events of one time step is not counted
  bit   strobe = 1'b0;
  bit   checking = 1'b0;
  int   unknown_count [4];
  real  first_unknown [4];
  string names [4] = '{"out_valid", "out_sop", "scan_out", "out_data while out_valid is high"};

  always #(STROBE_PERIOD / 2.0) strobe = ~strobe;

  function automatic void unknown(int index, logic [7:0] value);
    if (unknown_count[index] == 0) begin
      first_unknown[index] = $realtime;
      $display("unknown at %0.3f ns: %s is %b", $realtime, names[index], value);
    end
    unknown_count[index]++;
  endfunction

  assert property (@(posedge strobe) checking |-> !$isunknown(out_valid))
    else unknown(0, 8'(out_valid));
  assert property (@(posedge strobe) checking |-> !$isunknown(out_sop))
    else unknown(1, 8'(out_sop));
  assert property (@(posedge strobe) checking |-> !$isunknown(scan_out))
    else unknown(2, scan_out);
  assert property (@(posedge strobe) checking && out_valid === 1'b1 |-> !$isunknown(out_data))
    else unknown(3, out_data);

  // power-on reset as in the chip testbench: the resets are asserted in test mode, where the pins clear the
  // flops directly, and test mode ends while they are still held
  initial begin
    int failures;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("limit_ns=%f", limit_ns));
    void'($value$plusargs("case=%s", case_file));
    $readmemh(case_file, stimulus);
    burst_words = 1;
    while (burst_words < int'(stimulus[0]) && !stimulus[burst_words + 1][20])
      burst_words++;
    void'($urandom(seed));
    core_phase = $urandom_range(1000) * CORE_PERIOD / 1000.0;
    sample_phase = $urandom_range(1000) * SAMPLE_PERIOD / 1000.0;
    output_phase = $urandom_range(1000) * OUTPUT_PERIOD / 1000.0;
    clocks_on = 1'b1;

    test_mode = 1'b1;
    #1.0;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_out_n = 1'b0;
    #2.0;
    checking = 1'b1;
    #18.0;
    test_mode = 1'b0;
    #(200.0 + $urandom_range(20));
    rst_core_n = 1'b1;
    #($urandom_range(20) * 1.0 + 0.5);
    rst_smp_n = 1'b1;
    #($urandom_range(20) * 1.0 + 0.5);
    rst_out_n = 1'b1;
    $display("resets released at %0.3f ns", $realtime);

    // one burst, so that out_data is checked over a whole record
    repeat (8)
      @(posedge clk_smp);
    // out_ready stays low until now, so that the output flops hold their reset values for a while
    out_ready = 1'b1;
    sending = 1'b1;
    send_burst();
    fork
      wait (bytes_out >= RECORD_BYTES);
      #(limit_ns);
    join_any
    disable fork;
    repeat (4)
      @(posedge clk_out);
    checking = 1'b0;
    $display("burst of %0d words sent, %0d bytes out by %0.3f ns", burst_words, bytes_out, $realtime);
    #(STROBE_PERIOD);
    failures = bytes_out < RECORD_BYTES;
    if (failures > 0)
      $display("no whole record left the chip, so out_data was not checked over one");
    foreach (names[index]) begin
      $display("%s: %0d strobes unknown%s", names[index], unknown_count[index],
               unknown_count[index] > 0 ? $sformatf(", first at %0.3f ns", first_unknown[index]) : "");
      failures += unknown_count[index];
    end
    if (failures == 0)
      $display("FOURSTATE PASS");
    else
      $error("FOURSTATE FAIL");
    $finish;
  end

endmodule
