module ldpc_rotate #(
  parameter int LANES = 16,
  parameter int WIDTH = 8,
  parameter bit INVERSE = 1'b0
) (
  input  logic [LANES*WIDTH-1:0]   data_in,
  input  logic [$clog2(LANES)-1:0] shift,
  output logic [LANES*WIDTH-1:0]   data_out
);

  localparam int LEVELS = $clog2(LANES);

  // lane i of the output takes lane i + shift of the input, or lane i - shift when INVERSE is set
  logic [LANES*WIDTH-1:0] level [LEVELS+1];

  assign level[0] = data_in;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < LANES; i++) begin : g_lane
      localparam int SOURCE = INVERSE ? (i + LANES - (1 << l)) % LANES : (i + (1 << l)) % LANES;

      assign level[l+1][WIDTH*i +: WIDTH] = shift[l] ? level[l][WIDTH*SOURCE +: WIDTH] : level[l][WIDTH*i +: WIDTH];
    end
  end

  assign data_out = level[LEVELS];

endmodule
