module tofino_core (
  input  logic       clk_core,
  input  logic       clk_smp,
  input  logic       clk_out,
  input  logic       rst_core_n,
  input  logic       rst_smp_n,
  input  logic       rst_out_n,
  input  logic [9:0] smp_i,
  input  logic [9:0] smp_q,
  input  logic       smp_valid,
  input  logic       smp_sop,
  output logic [7:0] out_data,
  output logic       out_valid,
  output logic       out_sop,
  input  logic       out_ready,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  localparam int LANES = 16;

  // scan stagger group of each unit clock
  // the sample and output port domains and the reset synchronizers take groups 0 and 3
  // inside test_ctrl and are not in this table
  localparam int GROUP_SAMPLE_READ = 0;
  localparam int GROUP_PARSER = 3;
  localparam int GROUP_REGISTERS = 0;
  localparam int GROUP_CORRELATOR = 0;
  localparam int GROUP_SCHEDULER = 1;
  localparam int GROUP_SCHEDULER_GUARD = 2;
  localparam int GROUP_DEMOD = 1;
  localparam int GROUP_DEMOD_COLUMN [4] = '{0, 2, 3, 3};
  localparam int GROUP_DECODER = 2;
  localparam int GROUP_LANE [LANES] = '{2, 2, 2, 2, 2, 2, 2, 2, 3, 3, 3, 3, 3, 3, 3, 3};
  localparam int GROUP_FRAMER = 0;

  // clocks and resets
  logic clk_group0;
  logic clk_group1;
  logic clk_group2;
  logic clk_group3;
  logic [3:0] clk_group;
  logic clk_sample;
  logic clk_output;
  logic rst_core_sync_n;
  logic rst_sample_side_n;
  logic sample_clear_n;
  logic rst_output_side_n;
  logic output_clear_n;

  test_ctrl u_test_ctrl (
    .clk_core          (clk_core),
    .clk_smp           (clk_smp),
    .clk_out           (clk_out),
    .rst_core_n        (rst_core_n),
    .rst_smp_n         (rst_smp_n),
    .rst_out_n         (rst_out_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .clk_group0        (clk_group0),
    .clk_group1        (clk_group1),
    .clk_group2        (clk_group2),
    .clk_group3        (clk_group3),
    .clk_sample        (clk_sample),
    .clk_output        (clk_output),
    .rst_core_sync_n   (rst_core_sync_n),
    .rst_sample_side_n (rst_sample_side_n),
    .sample_clear_n    (sample_clear_n),
    .rst_output_side_n (rst_output_side_n),
    .output_clear_n    (output_clear_n)
  );

  assign clk_group = {clk_group3, clk_group2, clk_group1, clk_group0};

  // chains are stitched in the layout
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 8'd0;

  // sample capture and fifo
  logic sample_write_valid;
  logic [20:0] sample_write_data;
  logic sample_write_full;
  logic sample_read_valid;
  logic [20:0] sample_read_data;
  logic sample_read_pop;
  logic sample_fifo_error;
  logic unused_sample_write_error;

  smp_capture u_smp_capture (
    .clk        (clk_sample),
    .rst_n      (rst_sample_side_n),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_valid  (smp_valid),
    .smp_sop    (smp_sop),
    .fifo_valid (sample_write_valid),
    .fifo_data  (sample_write_data),
    .fifo_full  (sample_write_full)
  );

  // repairs on either side of the sample fifo reach the core through read_error
  async_fifo #(
    .WIDTH       (21),
    .DEPTH       (8),
    .WRITE_WAITS (1'b0),
    .READ_OLDER  (1'b0)
  ) u_sample_fifo (
    .write_clk     (clk_sample),
    .write_rst_n   (rst_sample_side_n),
    .write_clear_n (1'b1),
    .write_valid   (sample_write_valid),
    .write_data    (sample_write_data),
    .write_full    (sample_write_full),
    .write_error   (unused_sample_write_error),
    .read_clk      (clk_group[GROUP_SAMPLE_READ]),
    .read_rst_n    (rst_core_sync_n),
    .read_clear_n  (sample_clear_n),
    .read_valid    (sample_read_valid),
    .read_data     (sample_read_data),
    .read_pop      (sample_read_pop),
    .read_error    (sample_fifo_error)
  );

  // parser and registers
  logic register_write_valid;
  logic [3:0] register_write_address;
  logic [15:0] register_write_data;
  logic [2:0] corr_shift;
  logic [1:0] ms_scale;
  logic [15:0] crc_init;

  logic slot_available;
  logic [1:0] slot_next;
  logic burst_take;
  logic [9:0] burst_channel;
  logic [7:0] burst_sequence;
  logic [2:0] burst_drops;
  logic [1:0] burst_ms_scale;
  logic [15:0] burst_crc_init;
  logic burst_abort;
  logic burst_open;

  logic sample_valid;
  logic [9:0] sample_i;
  logic [9:0] sample_q;
  logic sample_first;
  logic [1:0] sample_slot;
  logic [2:0] sample_shift;

  logic parser_error;

  pkt_parser u_pkt_parser (
    .clk                    (clk_group[GROUP_PARSER]),
    .rst_n                  (rst_core_sync_n),
    .sample_clear_n         (sample_clear_n),
    .fifo_valid             (sample_read_valid),
    .fifo_data              (sample_read_data),
    .fifo_pop               (sample_read_pop),
    .register_write_valid   (register_write_valid),
    .register_write_address (register_write_address),
    .register_write_data    (register_write_data),
    .corr_shift             (corr_shift),
    .ms_scale               (ms_scale),
    .crc_init               (crc_init),
    .slot_available         (slot_available),
    .slot_next              (slot_next),
    .burst_take             (burst_take),
    .burst_channel          (burst_channel),
    .burst_sequence         (burst_sequence),
    .burst_drops            (burst_drops),
    .burst_ms_scale         (burst_ms_scale),
    .burst_crc_init         (burst_crc_init),
    .burst_abort            (burst_abort),
    .burst_open             (burst_open),
    .sample_valid           (sample_valid),
    .sample_i               (sample_i),
    .sample_q               (sample_q),
    .sample_first           (sample_first),
    .sample_slot            (sample_slot),
    .sample_shift           (sample_shift),
    .fsm_error              (parser_error)
  );

  ctrl_regs u_ctrl_regs (
    .clk           (clk_group[GROUP_REGISTERS]),
    .rst_n         (rst_core_sync_n),
    .scan_en       (scan_en),
    .write_valid   (register_write_valid),
    .write_address (register_write_address),
    .write_data    (register_write_data),
    .corr_shift    (corr_shift),
    .ms_scale      (ms_scale),
    .crc_init      (crc_init)
  );

  // correlator
  logic obs_write_valid;
  logic obs_write_ready;
  logic [1:0] obs_write_slot;
  logic [7:0] obs_write_symbol;
  logic [63:0] obs_write_data;
  logic obs_done;
  logic [1:0] obs_done_slot;
  logic [4:0] obs_done_phase;
  logic obs_flush;
  logic [1:0] obs_flush_slot;
  logic corr_error;

  tone_corr u_tone_corr (
    .clk              (clk_group[GROUP_CORRELATOR]),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .sample_valid     (sample_valid),
    .sample_i         (sample_i),
    .sample_q         (sample_q),
    .sample_first     (sample_first),
    .sample_slot      (sample_slot),
    .sample_shift     (sample_shift),
    .burst_abort      (burst_abort),
    .obs_write_valid  (obs_write_valid),
    .obs_write_ready  (obs_write_ready),
    .obs_write_slot   (obs_write_slot),
    .obs_write_symbol (obs_write_symbol),
    .obs_write_data   (obs_write_data),
    .obs_done         (obs_done),
    .obs_done_slot    (obs_done_slot),
    .obs_done_phase   (obs_done_phase),
    .obs_flush        (obs_flush),
    .obs_flush_slot   (obs_flush_slot),
    .fsm_error        (corr_error)
  );

  // scheduler
  logic demod_start;
  logic demod_start_check;
  logic [1:0] demod_pass;
  logic [1:0] demod_slot;
  logic [1:0] demod_region;
  logic demod_buffer;
  logic [4:0] demod_phase;
  logic demod_busy;
  logic demod_done;
  logic demod_abort;

  logic decode_start;
  logic decode_start_check;
  logic [1:0] decode_region;
  logic [2:0] decode_iterations;
  logic decode_first;
  logic [1:0] decode_scale;
  logic decode_busy;
  logic decode_done;
  logic decode_abort;

  logic frame_start;
  logic frame_start_check;
  logic [1:0] frame_region;
  logic [9:0] frame_channel;
  logic [7:0] frame_sequence;
  logic [2:0] frame_drops;
  logic [15:0] frame_crc_init;
  logic frame_busy;
  logic frame_release;
  logic frame_done;

  logic sched_error;

  burst_sched u_burst_sched (
    .clk                (clk_group[GROUP_SCHEDULER]),
    .clk_guard          (clk_group[GROUP_SCHEDULER_GUARD]),
    .rst_n              (rst_core_sync_n),
    .slot_available     (slot_available),
    .slot_next          (slot_next),
    .burst_take         (burst_take),
    .burst_channel      (burst_channel),
    .burst_sequence     (burst_sequence),
    .burst_drops        (burst_drops),
    .burst_ms_scale     (burst_ms_scale),
    .burst_crc_init     (burst_crc_init),
    .burst_abort        (burst_abort),
    .burst_open         (burst_open),
    .sample_slot        (sample_slot),
    .obs_done           (obs_done),
    .obs_done_slot      (obs_done_slot),
    .obs_done_phase     (obs_done_phase),
    .obs_flush          (obs_flush),
    .obs_flush_slot     (obs_flush_slot),
    .demod_start        (demod_start),
    .demod_start_check  (demod_start_check),
    .demod_pass         (demod_pass),
    .demod_slot         (demod_slot),
    .demod_region       (demod_region),
    .demod_buffer       (demod_buffer),
    .demod_phase        (demod_phase),
    .demod_busy         (demod_busy),
    .demod_done         (demod_done),
    .demod_abort        (demod_abort),
    .decode_start       (decode_start),
    .decode_start_check (decode_start_check),
    .decode_region      (decode_region),
    .decode_iterations  (decode_iterations),
    .decode_first       (decode_first),
    .decode_scale       (decode_scale),
    .decode_busy        (decode_busy),
    .decode_done        (decode_done),
    .decode_abort       (decode_abort),
    .frame_start        (frame_start),
    .frame_start_check  (frame_start_check),
    .frame_region       (frame_region),
    .frame_channel      (frame_channel),
    .frame_sequence     (frame_sequence),
    .frame_drops        (frame_drops),
    .frame_crc_init     (frame_crc_init),
    .frame_busy         (frame_busy),
    .frame_release      (frame_release),
    .frame_done         (frame_done),
    .fsm_error          (sched_error)
  );

  // demodulator
  logic demod_post_request;
  logic demod_post_write;
  logic [1:0] demod_post_region;
  logic [4:0] demod_post_column;
  logic [127:0] demod_post_write_data;
  logic demod_post_grant;
  logic [127:0] demod_post_read_data;

  logic demod_error;
  logic [3:0] clk_demod_column;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      clk_demod_column[k] = clk_group[GROUP_DEMOD_COLUMN[k]];
    end
  end

  bcjr_demod u_bcjr_demod (
    .clk                   (clk_group[GROUP_DEMOD]),
    .clk_column            (clk_demod_column),
    .rst_n                 (rst_core_sync_n),
    .scan_en               (scan_en),
    .obs_write_valid       (obs_write_valid),
    .obs_write_ready       (obs_write_ready),
    .obs_write_slot        (obs_write_slot),
    .obs_write_symbol      (obs_write_symbol),
    .obs_write_data        (obs_write_data),
    .demod_start           (demod_start),
    .demod_start_check     (demod_start_check),
    .demod_pass            (demod_pass),
    .demod_slot            (demod_slot),
    .demod_region          (demod_region),
    .demod_buffer          (demod_buffer),
    .demod_phase           (demod_phase),
    .demod_busy            (demod_busy),
    .demod_done            (demod_done),
    .demod_abort           (demod_abort),
    .demod_post_request    (demod_post_request),
    .demod_post_write      (demod_post_write),
    .demod_post_region     (demod_post_region),
    .demod_post_column     (demod_post_column),
    .demod_post_write_data (demod_post_write_data),
    .demod_post_grant      (demod_post_grant),
    .demod_post_read_data  (demod_post_read_data),
    .fsm_error             (demod_error)
  );

  // decoder
  logic [LANES-1:0] clk_lane;
  logic frame_post_request;
  logic [1:0] frame_post_region;
  logic [4:0] frame_post_column;
  logic frame_post_grant;
  logic [127:0] frame_post_read_data;

  logic decode_error;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      clk_lane[i] = clk_group[GROUP_LANE[i]];
    end
  end

  ldpc_dec #(
    .LANES (LANES)
  ) u_ldpc_dec (
    .clk                   (clk_group[GROUP_DECODER]),
    .clk_lane              (clk_lane),
    .rst_n                 (rst_core_sync_n),
    .scan_en               (scan_en),
    .decode_start          (decode_start),
    .decode_start_check    (decode_start_check),
    .decode_region         (decode_region),
    .decode_iterations     (decode_iterations),
    .decode_first          (decode_first),
    .decode_scale          (decode_scale),
    .decode_busy           (decode_busy),
    .decode_done           (decode_done),
    .decode_abort          (decode_abort),
    .demod_post_request    (demod_post_request),
    .demod_post_write      (demod_post_write),
    .demod_post_region     (demod_post_region),
    .demod_post_column     (demod_post_column),
    .demod_post_write_data (demod_post_write_data),
    .demod_post_grant      (demod_post_grant),
    .demod_post_read_data  (demod_post_read_data),
    .frame_post_request    (frame_post_request),
    .frame_post_region     (frame_post_region),
    .frame_post_column     (frame_post_column),
    .frame_post_grant      (frame_post_grant),
    .frame_post_read_data  (frame_post_read_data),
    .fsm_error             (decode_error)
  );

  // framer and output port
  logic framer_error;
  logic unit_error;

  assign unit_error = sample_fifo_error | parser_error | corr_error | sched_error | demod_error | decode_error
                    | framer_error;

  out_framer u_out_framer (
    .clk                  (clk_group[GROUP_FRAMER]),
    .rst_n                (rst_core_sync_n),
    .clk_out              (clk_output),
    .output_clear_n       (output_clear_n),
    .rst_output_side_n    (rst_output_side_n),
    .frame_start          (frame_start),
    .frame_start_check    (frame_start_check),
    .frame_region         (frame_region),
    .frame_channel        (frame_channel),
    .frame_sequence       (frame_sequence),
    .frame_drops          (frame_drops),
    .frame_crc_init       (frame_crc_init),
    .frame_busy           (frame_busy),
    .frame_release        (frame_release),
    .frame_done           (frame_done),
    .frame_post_request   (frame_post_request),
    .frame_post_region    (frame_post_region),
    .frame_post_column    (frame_post_column),
    .frame_post_grant     (frame_post_grant),
    .frame_post_read_data (frame_post_read_data),
    .unit_error           (unit_error),
    .fsm_error            (framer_error),
    .out_data             (out_data),
    .out_valid            (out_valid),
    .out_sop              (out_sop),
    .out_ready            (out_ready)
  );

endmodule
