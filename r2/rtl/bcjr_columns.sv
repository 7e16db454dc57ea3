module bcjr_columns (
  input  logic          clk,
  input  logic          clk_data,
  input  logic [3:0]    clk_column,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          active,
  input  logic          start,
  input  logic          start_first,
  input  logic [1:0]    start_region,

  input  logic          lane_valid,
  input  logic          lane_backward,
  input  logic [7:0]    lane_symbol,
  input  logic [15:0]   lane_old_llr,
  output logic [15:0]   lane_apriori,

  input  logic          result_valid,
  input  logic [7:0]    result_symbol,
  input  logic [15:0]   result_posterior,

  output logic [5:0]    filled_jobs,
  output logic          all_written,

  output logic          post_request,
  output logic          post_write,
  output logic [1:0]    post_region,
  output logic [4:0]    post_column,
  output logic [127:0]  post_write_data,
  input  logic          post_grant,
  input  logic [127:0]  post_read_data,

  output logic          write_waiting,
  output logic          parity,
  output logic          parity_next
);

  // column jobs run in one order, forward columns 0 to 31 and then backward
  // columns 30 to 0; column 31 keeps its register across the turn and is
  // neither written after the forward pass nor read back
  localparam logic [5:0] LastJob = 6'd62;
  localparam logic [5:0] TurnJob = 6'd31;

  logic         first_pass;
  logic [5:0]   fill_job;
  logic [5:0]   write_job;
  logic [5:0]   complete_job;
  logic         capture;
  logic [1:0]   capture_slot;

  logic [127:0] column [4];
  logic [3:0]   column_load;

  logic         read_granted;
  logic         write_granted;
  logic         request_load;
  logic [5:0]   next_fill_job;
  logic [5:0]   next_write_job;
  logic [5:0]   next_complete_job;
  logic         fill_step;
  logic [1:0]   write_slot;
  logic [127:0] write_column;
  logic         fill_open;
  logic         write_wanted;
  logic         read_wanted;
  logic         lane_update;
  logic         lane_complete;
  logic         result_complete;
  logic [1:0]   lane_slot;
  logic [1:0]   result_slot;
  logic [5:0]   lane_job;
  logic [5:0]   result_job;
  logic [15:0]  lane_stored;
  logic [15:0]  lane_value;
  logic         update;
  logic [1:0]   update_slot;
  logic [2:0]   update_lane;
  logic [15:0]  update_value;

  function automatic logic [4:0] job_column(input logic [5:0] job);
    if (job <= TurnJob) begin
      return job[4:0];
    end
    return 5'(LastJob - job);
  endfunction

  function automatic logic [5:0] backward_job(input logic [7:0] symbol);
    return LastJob - {1'b0, symbol[7:3]};
  endfunction

  // next request
  // it is chosen as if the request on the port were granted and the columns
  // completing now were done, so the port can take an access every cycle
  // a refused request stays on the port until it is granted
  assign read_granted = post_request & ~post_write & post_grant;
  assign write_granted = post_request & post_write & post_grant;
  assign request_load = ~post_request | post_grant;
  assign next_fill_job = fill_job + {5'd0, post_request & ~post_write};
  assign next_write_job = write_job + {5'd0, post_request & post_write};
  assign next_complete_job = complete_job + {5'd0, lane_complete | result_complete};

  // the backward read of column 30 must wait for its forward La write
  assign fill_open = active
                   & (next_fill_job <= LastJob)
                   & ((next_fill_job - next_write_job) < 6'd4)
                   & ((next_fill_job <= TurnJob) | (next_write_job >= 6'd63 - next_fill_job));
  assign write_wanted = active & ((next_write_job != complete_job) | lane_complete | result_complete);
  assign read_wanted = fill_open & ~first_pass & ~write_wanted;
  assign fill_step = (fill_open & first_pass) | read_granted;

  // lane and result jobs
  assign lane_job = lane_backward ? backward_job(lane_symbol) : {1'b0, lane_symbol[7:3]};
  assign lane_slot = lane_job[1:0];
  assign lane_update = lane_valid & ~lane_backward & ~first_pass;
  assign lane_complete = lane_update & (lane_symbol[2:0] == 3'd7) & (lane_symbol[7:3] != 5'd31);

  assign result_job = backward_job(result_symbol);
  assign result_slot = result_job[1:0];
  assign result_complete = result_valid & (result_symbol[2:0] == 3'd0);

  // job bookkeeping and posterior port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pass <= 1'b0;
      fill_job <= 6'd63;
      write_job <= 6'd63;
      complete_job <= 6'd63;
      capture <= 1'b0;
      capture_slot <= 2'd0;
      post_request <= 1'b0;
      post_write <= 1'b0;
      post_region <= 2'd0;
      post_column <= 5'd0;
    end else if (start) begin
      first_pass <= start_first;
      fill_job <= start_first ? TurnJob : 6'd0;
      write_job <= start_first ? TurnJob : 6'd0;
      complete_job <= start_first ? TurnJob : 6'd0;
      capture <= 1'b0;
      post_request <= ~start_first;
      post_write <= 1'b0;
      post_region <= start_region;
      post_column <= 5'd0;
    end else begin
      capture <= read_granted;
      capture_slot <= fill_job[1:0];
      if (fill_step) begin
        fill_job <= fill_job + 6'd1;
      end
      if (write_granted) begin
        write_job <= write_job + 6'd1;
      end
      complete_job <= next_complete_job;
      if (request_load) begin
        post_request <= write_wanted | read_wanted;
        post_write <= write_wanted;
        post_column <= write_wanted ? job_column(next_write_job) : job_column(next_fill_job);
      end
    end
  end

  // write data
  // the column is copied out with its request, so its slot can take the
  // next job while a grant is refused
  // a column completing in this cycle takes its last lane from the update
  // (lane 7 going forward, lane 0 going backward)
  assign write_slot = next_write_job[1:0];

  always_comb begin
    write_column = column[write_slot];
    if (lane_complete & (lane_slot == write_slot)) begin
      write_column[127:112] = lane_value;
    end
    if (result_complete & (result_slot == write_slot)) begin
      write_column[15:0] = result_posterior;
    end
  end

  always_ff @(posedge clk_data) begin
    if (request_load & write_wanted) begin
      post_write_data <= write_column;
    end
  end

  // only the completing lane can change a column as it is copied
  assert property (@(posedge clk) disable iff (!rst_n)
    (request_load & write_wanted & column_load[write_slot]) |-> ((lane_complete | result_complete) & (next_write_job == complete_job)));

  assign filled_jobs = fill_job;
  assign all_written = (write_job == 6'd63);
  assign write_waiting = write_wanted;

  // parity of the job registers, checked with the demodulator's group
  if (tofino_pkg::GUARDS) begin : g_parity
    logic [20:0] loaded;

    always_comb begin
      if (start) begin
        loaded = {start_first, {3{start_first ? TurnJob : 6'd0}}, start_region};
      end else begin
        loaded = {first_pass, fill_job + 6'(fill_step), write_job + 6'(write_granted), next_complete_job, post_region};
      end
    end

    assign parity = ^{first_pass, fill_job, write_job, complete_job, post_region};
    assign parity_next = ^loaded;
  end else begin : g_no_parity
    assign parity = 1'b0;
    assign parity_next = 1'b0;
  end

  // a priori lanes of the symbol, forward La = P - L_old
  // pass 1 reads zero, so its columns need no clearing before the results
  // overwrite every lane
  always_comb begin
    lane_stored = column[lane_slot][16*lane_symbol[2:0] +: 16];
    if (first_pass) begin
      lane_value = '0;
    end else if (lane_backward) begin
      lane_value = lane_stored;
    end else begin
      lane_value[7:0] = lane_stored[7:0] - lane_old_llr[7:0];
      lane_value[15:8] = lane_stored[15:8] - lane_old_llr[15:8];
    end
  end

  always_ff @(posedge clk_data) begin
    lane_apriori <= lane_value;
  end

  // forward La and backward results never meet, so they share one port
  assign update = lane_update | result_valid;
  assign update_slot = result_valid ? result_slot : lane_slot;
  assign update_lane = result_valid ? result_symbol[2:0] : lane_symbol[2:0];
  assign update_value = result_valid ? result_posterior : lane_value;

  // column registers
  // each has its own clock so that scan can put it in any stagger group,
  // and read data is loaded last so it sees a single mux
  for (genvar k = 0; k < 4; k++) begin : g_column
    logic         gated_clk;
    logic [127:0] data;

    assign column_load[k] = (update & (update_slot == 2'(k))) | (capture & (capture_slot == 2'(k)));

    clock_gate u_gate (
      .clk         (clk_column[k]),
      .enable      (column_load[k]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // one constant select a lane: the variable part-select became a shift
    // with a negative base in the flattened netlist, which Verilator reads
    // as base zero
    always_ff @(posedge gated_clk) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (update & (update_slot == 2'(k)) & (update_lane == 3'(lane))) begin
          data[16*lane +: 16] <= update_value;
        end
      end
      if (capture & (capture_slot == 2'(k))) begin
        data <= post_read_data;
      end
    end

    assign column[k] = data;
  end

endmodule
