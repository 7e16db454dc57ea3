`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int GROUPS = 4;

  logic       clk_core = 1'b0;
  logic       clk_smp = 1'b0;
  logic       clk_out = 1'b0;
  logic       rst_core_n = 1'b0;
  logic       rst_smp_n = 1'b0;
  logic       rst_out_n = 1'b0;
  logic [9:0] smp_i = '0;
  logic [9:0] smp_q = '0;
  logic       smp_valid = 1'b0;
  logic       smp_sop = 1'b0;
  logic [7:0] out_data;
  logic       out_valid;
  logic       out_sop;
  logic       out_ready = 1'b0;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = 'x;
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

  int length [CHAINS];
  bit inverted [CHAINS];
  int advances;
  bit pattern [CHAINS][];
  int checked [CHAINS];
  int errors [CHAINS];
  int failures = 0;
  bit [31:0] random_state;

  function automatic bit random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[0];
  endfunction

  // bit m of the unload must be bit m - length of the load
  task automatic check(int chain, int unload_bit, string moment);
    logic wanted;
    if (unload_bit < length[chain]) begin
      return;
    end
    wanted = pattern[chain][unload_bit - length[chain]] ^ inverted[chain];
    checked[chain]++;
    if (scan_out[chain] !== wanted) begin
      errors[chain]++;
      failures++;
      if (errors[chain] <= 4) begin
        $display("chain %0d: unload bit %0d is %b %s, not %b", chain, unload_bit, scan_out[chain], moment, wanted);
      end
    end
  endtask

  // each scan_in holds its bit only over the pad cycle that ends at the chain's
  // shift edge and is unknown otherwise, so a chain that shifts on another
  // group's edge takes an X
  task automatic drive_inputs(int edge_number);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int group = chain / 2;
      if (edge_number >= 1 && (edge_number - 1) % GROUPS == group) begin
        scan_in[chain] = 1'bx;
      end
      if (edge_number >= 0 && edge_number % GROUPS == group && (edge_number - group) / GROUPS < advances) begin
        scan_in[chain] = pattern[chain][(edge_number - group) / GROUPS];
      end
    end
  endtask

  task automatic strobe_after_edge(int edge_number);
    if (edge_number >= 1) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((edge_number - 1) % GROUPS == chain / 2 && (edge_number - 1) / GROUPS < advances) begin
          check(chain, (edge_number - 1) / GROUPS + 1, "15 ns after its shift edge");
        end
      end
    end
  endtask

  task automatic strobe_before_edge(int edge_number);
    if (edge_number >= 0) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_number % GROUPS == chain / 2) begin
          check(chain, (edge_number - chain / 2) / GROUPS, "1 ns before its next shift edge");
        end
      end
    end
  endtask

  initial begin
    int seed;
    int longest;
    int flag;
    seed = 1;
    longest = 0;
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +length%0d given", chain);
      end
      flag = 0;
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), flag));
      inverted[chain] = flag != 0;
      checked[chain] = 0;
      errors[chain] = 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // one load of the longest chain, then a second load that unloads it
    advances = 2 * longest;
    random_state = 32'h9e3779b9 ^ seed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[advances];
      for (int bit_number = 0; bit_number < advances; bit_number++) begin
        pattern[chain][bit_number] = random_bit();
      end
    end
    $display("shift: %0d chain advances, %0d pad edges at 20 ns, seed %0d", advances, GROUPS * advances, seed);

    // the reset pins clear the flops and the shift phase counter directly in
    // test mode, and edge 0 is the last edge with scan_en low
    #10;
    for (int edge_number = -3; edge_number <= GROUPS * advances; edge_number++) begin
      clk_core = 1'b1;
      #4;
      if (edge_number == -2) begin
        rst_core_n = 1'b1;
        rst_smp_n = 1'b1;
        rst_out_n = 1'b1;
      end
      if (edge_number == 0) begin
        scan_en = 1'b1;
      end
      if (edge_number == GROUPS * advances) begin
        scan_en = 1'b0;
      end
      drive_inputs(edge_number);
      #6;
      clk_core = 1'b0;
      #5;
      strobe_after_edge(edge_number);
      #4;
      strobe_before_edge(edge_number);
      #1;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: group %0d, %0d flops, %0d strobes, %0d wrong", chain, chain / 2, length[chain],
               checked[chain], errors[chain]);
      if (checked[chain] == 0) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SHIFT PASS");
    end else begin
      $display("SHIFT FAIL");
      $error("%0d strobes wrong", failures);
    end
    $finish;
  end

endmodule
