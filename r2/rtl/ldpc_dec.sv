module ldpc_dec
  import tofino_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic             clk,
  input  logic [LANES-1:0] clk_lane,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             decode_start,
  input  logic             decode_start_check,
  input  logic [1:0]       decode_region,
  input  logic [2:0]       decode_iterations,
  input  logic             decode_first,
  input  logic [1:0]       decode_scale,
  input  logic             decode_abort,
  output logic             decode_busy,
  output logic             decode_done,

  input  logic             demod_post_request,
  input  logic             demod_post_write,
  input  logic [1:0]       demod_post_region,
  input  logic [4:0]       demod_post_column,
  input  logic [127:0]     demod_post_write_data,
  output logic             demod_post_grant,
  output logic [127:0]     demod_post_read_data,

  input  logic             frame_post_request,
  input  logic [1:0]       frame_post_region,
  input  logic [4:0]       frame_post_column,
  output logic             frame_post_grant,
  output logic [127:0]     frame_post_read_data,

  output logic             fsm_error
);

  function automatic int largest_row_weight();
    int largest;
    largest = 0;
    for (int row = 0; row < BASE_ROWS; row++) begin
      int weight;
      weight = 0;
      for (int column = 0; column < BASE_COLUMNS; column++) begin
        if (BASE_SHIFT[row][column] >= 0) begin
          weight++;
        end
      end
      if (weight > largest) begin
        largest = weight;
      end
    end
    return largest;
  endfunction

  localparam int WEIGHT = largest_row_weight();

  // control
  logic [1:0]   demod_bank;
  logic [1:0]   region;
  logic         read_request;
  logic [4:0]   read_column;
  logic         write_request;
  logic [4:0]   write_column;
  logic [3:0]   write_shift;
  logic         write_bank;
  logic         check_read;
  logic [3:0]   check_read_row;
  logic         check_write;
  logic [3:0]   check_write_row;
  logic         check_entry;
  logic         lane_enable;
  logic         read_load;
  logic         check_load;
  logic         add_valid;
  logic         add_zero;
  logic         add_entry;
  logic [2:0]   add_k;
  logic [3:0]   add_shift;
  logic         track_valid;
  logic         track_first;
  logic         track_last;
  logic         track_entry;
  logic [2:0]   track_k;
  logic [1:0]   scale;
  logic         prep_valid;
  logic         prep_entry;
  logic [2:0]   prep_k;
  logic         prep_bank;

  ldpc_schedule #(
    .WEIGHT (WEIGHT)
  ) u_schedule (
    .clk                (clk),
    .rst_n              (rst_n),
    .decode_start       (decode_start),
    .decode_start_check (decode_start_check),
    .decode_region      (decode_region),
    .decode_iterations  (decode_iterations),
    .decode_first       (decode_first),
    .decode_scale       (decode_scale),
    .decode_abort       (decode_abort),
    .decode_busy        (decode_busy),
    .decode_done        (decode_done),
    .fsm_error          (fsm_error),
    .demod_bank         (demod_bank),
    .region             (region),
    .read_request       (read_request),
    .read_column        (read_column),
    .write_request      (write_request),
    .write_column       (write_column),
    .write_shift        (write_shift),
    .write_bank         (write_bank),
    .check_read         (check_read),
    .check_read_row     (check_read_row),
    .check_write        (check_write),
    .check_write_row    (check_write_row),
    .check_entry        (check_entry),
    .lane_enable        (lane_enable),
    .read_load          (read_load),
    .check_load         (check_load),
    .add_valid          (add_valid),
    .add_zero           (add_zero),
    .add_entry          (add_entry),
    .add_k              (add_k),
    .add_shift          (add_shift),
    .track_valid        (track_valid),
    .track_first        (track_first),
    .track_last         (track_last),
    .track_entry        (track_entry),
    .track_k            (track_k),
    .scale              (scale),
    .prep_valid         (prep_valid),
    .prep_entry         (prep_entry),
    .prep_k             (prep_k),
    .prep_bank          (prep_bank)
  );

  // posterior memory
  logic [127:0] post_read_data;
  logic [127:0] post_write_data;

  ldpc_post_arbiter u_post (
    .clk                   (clk),
    .rst_n                 (rst_n),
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
    .demod_bank            (demod_bank),
    .region                (region),
    .read_request          (read_request),
    .read_column           (read_column),
    .write_request         (write_request),
    .write_column          (write_column),
    .write_data            (post_write_data),
    .read_data             (post_read_data)
  );

  // check-state memory
  logic [383:0] check_read_data;
  logic [383:0] check_write_data;

  ldpc_check_store u_check (
    .clk           (clk),
    .region        (region),
    .read_request  (check_read),
    .read_row      (check_read_row),
    .write_request (check_write),
    .write_row     (check_write_row),
    .write_data    (check_write_data),
    .read_data     (check_read_data)
  );

  // rotate networks
  logic [8*LANES-1:0] read_words;
  logic [8*LANES-1:0] rotated;
  logic [8*LANES-1:0] write_words;

  ldpc_rotate #(
    .LANES   (LANES),
    .WIDTH   (8),
    .INVERSE (1'b0)
  ) u_read_rotate (
    .data_in  (read_words),
    .shift    (add_shift),
    .data_out (rotated)
  );

  ldpc_rotate #(
    .LANES   (LANES),
    .WIDTH   (8),
    .INVERSE (1'b1)
  ) u_write_rotate (
    .data_in  (write_words),
    .shift    (write_shift),
    .data_out (post_write_data)
  );

  // lanes, each on its own clock
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic lane_clk;

    clock_gate u_gate (
      .clk         (clk_lane[i]),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    ldpc_lane #(
      .WEIGHT (WEIGHT)
    ) u_lane (
      .clk         (lane_clk),
      .read_load   (read_load),
      .read_in     (post_read_data[8*i +: 8]),
      .read_word   (read_words[8*i +: 8]),
      .check_load  (check_load),
      .check_in    (check_read_data[24*i +: 23]),
      .add_valid   (add_valid),
      .add_zero    (add_zero),
      .add_entry   (add_entry),
      .add_k       (add_k),
      .posterior   (rotated[8*i +: 8]),
      .track_valid (track_valid),
      .track_first (track_first),
      .track_last  (track_last),
      .track_entry (track_entry),
      .track_k     (track_k),
      .scale       (scale),
      .prep_valid  (prep_valid),
      .prep_entry  (prep_entry),
      .prep_k      (prep_k),
      .prep_bank   (prep_bank),
      .write_bank  (write_bank),
      .write_word  (write_words[8*i +: 8]),
      .check_entry (check_entry),
      .check_out   (check_write_data[24*i +: 24])
    );
  end

endmodule
