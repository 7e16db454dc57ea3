module ldpc_lane
  import tofino_pkg::*;
#(
  parameter int WEIGHT = 6
) (
  input  logic        clk,

  input  logic        read_load,
  input  logic [7:0]  read_in,
  output logic [7:0]  read_word,

  input  logic        check_load,
  input  logic [22:0] check_in,

  input  logic        add_valid,
  input  logic        add_zero,
  input  logic        add_entry,
  input  logic [2:0]  add_k,
  input  logic [7:0]  posterior,

  input  logic        track_valid,
  input  logic        track_first,
  input  logic        track_last,
  input  logic        track_entry,
  input  logic [2:0]  track_k,
  input  logic [1:0]  scale,

  input  logic        prep_valid,
  input  logic        prep_entry,
  input  logic [2:0]  prep_k,
  input  logic        prep_bank,

  input  logic        write_bank,
  output logic [7:0]  write_word,

  input  logic        check_entry,
  output logic [23:0] check_out
);

  localparam int SIGNS = ROW_WEIGHT_MAX;

  // N(x) = min(31, F(x)) with F(x) = (8x, 7x, 6x or 4x) >> 3
  function automatic logic [4:0] normalize(input logic [7:0] magnitude, input logic [1:0] factor);
    logic [10:0] eighths;
    logic [7:0]  scaled;
    case (factor)
      2'd0: eighths = {magnitude, 3'b000};
      2'd1: eighths = {magnitude, 3'b000} - {3'b000, magnitude};
      2'd2: eighths = {1'b0, magnitude, 2'b00} + {2'b00, magnitude, 1'b0};
      default: eighths = {1'b0, magnitude, 2'b00};
    endcase
    scaled = 8'(eighths >> 3);
    normalize = (scaled > 8'd31) ? 5'd31 : scaled[4:0];
  endfunction

  // posterior read register, memory lane order
  always_ff @(posedge clk) begin
    if (read_load) begin
      read_word <= read_in;
    end
  end

  // check state of the layer being read
  logic [5:0]       old_min1;
  logic [5:0]       old_min2;
  logic [2:0]       old_idx;
  logic [SIGNS-1:0] old_sgn;

  always_ff @(posedge clk) begin
    if (check_load) begin
      old_min1 <= check_in[5:0];
      old_min2 <= check_in[11:6];
      old_idx <= check_in[14:12];
      old_sgn <= check_in[15 +: SIGNS];
    end
  end

  // q = P - r_old
  logic       old_negative;
  logic [5:0] old_magnitude;
  logic [7:0] q;

  // an empty check state reads unwritten memory, whose signs must not reach
  // a message of zero magnitude
  assign old_negative = !add_zero && ((^old_sgn[WEIGHT-1:0]) ^ old_sgn[add_k]);
  assign old_magnitude = add_zero ? 6'd0 : ((old_idx == add_k) ? old_min2 : old_min1);
  assign q = old_negative ? posterior + {2'b00, old_magnitude} : posterior - {2'b00, old_magnitude};

  logic [7:0] q_track;
  logic [7:0] q_store [2][WEIGHT];

  always_ff @(posedge clk) begin
    if (add_valid) begin
      q_track <= q;
      q_store[add_entry][add_k] <= q;
    end
  end

  // minimum tracking
  logic [7:0]        min1;
  logic [7:0]        min2;
  logic [4:0]        norm1;
  logic [4:0]        norm2;
  logic [2:0]        idx;
  logic [WEIGHT-1:0] signs;
  logic              parity;

  logic              sign;
  logic [7:0]        magnitude;
  logic [4:0]        scaled;
  logic              below_min1;
  logic              below_min2;

  assign sign = q_track[7];
  assign magnitude = sign ? 8'd0 - q_track : q_track;
  assign scaled = normalize(magnitude, scale);
  assign below_min1 = (magnitude < min1) || ((magnitude == min1) && (track_k < idx));
  assign below_min2 = magnitude < min2;

  logic [7:0]        next_min1;
  logic [7:0]        next_min2;
  logic [4:0]        next_norm1;
  logic [4:0]        next_norm2;
  logic [2:0]        next_idx;
  logic [WEIGHT-1:0] next_signs;
  logic              next_parity;

  always_comb begin
    next_min1 = min1;
    next_min2 = min2;
    next_norm1 = norm1;
    next_norm2 = norm2;
    next_idx = idx;
    next_signs = signs;
    next_parity = parity ^ sign;
    next_signs[track_k] = sign;
    if (track_first) begin
      next_min1 = magnitude;
      next_norm1 = scaled;
      next_idx = track_k;
      next_min2 = 8'hFF;
      next_norm2 = 5'd31;
      next_signs = '0;
      next_signs[track_k] = sign;
      next_parity = sign;
    end else if (below_min1) begin
      next_min2 = min1;
      next_norm2 = norm1;
      next_min1 = magnitude;
      next_norm1 = scaled;
      next_idx = track_k;
    end else if (below_min2) begin
      next_min2 = magnitude;
      next_norm2 = scaled;
    end
  end

  always_ff @(posedge clk) begin
    if (track_valid) begin
      min1 <= next_min1;
      min2 <= next_min2;
      norm1 <= next_norm1;
      norm2 <= next_norm2;
      idx <= next_idx;
      signs <= next_signs;
      parity <= next_parity;
    end
  end

  // layer results, one a result entry
  logic [4:0]        result_min1 [2];
  logic [4:0]        result_min2 [2];
  logic [2:0]        result_idx [2];
  logic [WEIGHT-1:0] result_signs [2];
  logic              result_parity [2];

  always_ff @(posedge clk) begin
    if (track_valid && track_last) begin
      result_min1[track_entry] <= next_norm1;
      result_min2[track_entry] <= next_norm2;
      result_idx[track_entry] <= next_idx;
      result_signs[track_entry] <= next_signs;
      result_parity[track_entry] <= next_parity;
    end
  end

  // write-back value q + r_new
  logic [7:0] prep_q;
  logic       new_negative;
  logic [4:0] new_magnitude;
  logic [7:0] updated;
  logic [7:0] write_hold [2];

  // positions past the row weight never occur, they read as zero to keep the selects in range
  logic [7:0]       q_choices [SIGNS];
  logic [SIGNS-1:0] sign_choices;

  always_comb begin
    sign_choices = '0;
    sign_choices[WEIGHT-1:0] = result_signs[prep_entry];
    for (int k = 0; k < SIGNS; k++) begin
      q_choices[k] = 8'd0;
    end
    for (int k = 0; k < WEIGHT; k++) begin
      q_choices[k] = q_store[prep_entry][k];
    end
  end

  assign prep_q = q_choices[prep_k];
  assign new_negative = result_parity[prep_entry] ^ sign_choices[prep_k];
  assign new_magnitude = (result_idx[prep_entry] == prep_k) ? result_min2[prep_entry] : result_min1[prep_entry];
  assign updated = new_negative ? prep_q - {3'b000, new_magnitude} : prep_q + {3'b000, new_magnitude};

  always_ff @(posedge clk) begin
    if (prep_valid) begin
      write_hold[prep_bank] <= updated;
    end
  end

  assign write_word = write_hold[write_bank];

  // check-state word of a finished layer
  logic [SIGNS-1:0] check_signs;

  always_comb begin
    check_signs = '0;
    check_signs[WEIGHT-1:0] = result_signs[check_entry];
  end

  assign check_out = {1'b0, check_signs, result_idx[check_entry], 1'b0, result_min2[check_entry], 1'b0, result_min1[check_entry]};

endmodule
