module bcjr_obs_store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  output logic        write_ready,
  input  logic [1:0]  write_slot,
  input  logic [7:0]  write_symbol,
  input  logic [63:0] write_data,

  input  logic        read_enable,
  input  logic [1:0]  read_slot,
  input  logic [7:0]  read_symbol,
  output logic [63:0] read_word,

  input  logic [1:0]  query_slot,
  output logic        query_pending
);

  logic [1:0]  entry_valid;
  logic [1:0]  entry_slot [2];
  logic [7:0]  entry_symbol [2];
  logic [63:0] entry_data [2];
  logic        entry_older;

  logic [1:0]  macro_busy;
  logic [1:0]  macro_write;
  logic        macro_entry [2];
  logic [1:0]  entry_written;
  logic [1:0]  valid_kept;
  logic [1:0]  valid_next;
  logic        accept;
  logic        accept_entry;
  logic        read_odd;

  logic [63:0] macro_read_data [2];

  // buffer entries to macros
  always_comb begin
    logic [1:0] hit_even;
    logic [1:0] hit_odd;

    macro_busy[0] = read_enable & ~read_symbol[0];
    macro_busy[1] = read_enable & read_symbol[0];

    hit_even[0] = entry_valid[0] & ~entry_symbol[0][0];
    hit_even[1] = entry_valid[1] & ~entry_symbol[1][0];
    hit_odd[0] = entry_valid[0] & entry_symbol[0][0];
    hit_odd[1] = entry_valid[1] & entry_symbol[1][0];

    // the older entry goes first when both want the same macro
    macro_entry[0] = hit_even[1] & (~hit_even[0] | entry_older);
    macro_entry[1] = hit_odd[1] & (~hit_odd[0] | entry_older);
    macro_write[0] = |hit_even & ~macro_busy[0];
    macro_write[1] = |hit_odd & ~macro_busy[1];

    entry_written = 2'b00;
    if (macro_write[0]) begin
      entry_written[macro_entry[0]] = 1'b1;
    end
    if (macro_write[1]) begin
      entry_written[macro_entry[1]] = 1'b1;
    end
  end

  // accept into the free entry
  assign accept = write_valid & write_ready;
  assign accept_entry = entry_valid[0];
  assign valid_kept = entry_valid & ~entry_written;

  always_comb begin
    valid_next = valid_kept;
    if (accept) begin
      valid_next[accept_entry] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      entry_older <= 1'b0;
      write_ready <= 1'b1;
    end else begin
      entry_valid <= valid_next;
      write_ready <= ~&valid_next;
      if (accept) begin
        entry_older <= valid_kept[~accept_entry] ? ~accept_entry : accept_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      entry_slot[accept_entry] <= write_slot;
      entry_symbol[accept_entry] <= write_symbol;
      entry_data[accept_entry] <= write_data;
    end
  end

  assign query_pending = (entry_valid[0] & (entry_slot[0] == query_slot))
                       | (entry_valid[1] & (entry_slot[1] == query_slot));

  // macros, even symbols in 0 and odd in 1
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic [8:0] address;

    always_comb begin
      if (macro_busy[m]) begin
        address = {read_slot, read_symbol[7:1]};
      end else begin
        address = {entry_slot[macro_entry[m]], entry_symbol[macro_entry[m]][7:1]};
      end
    end

    sram_512x64 u_sram (
      .clk        (clk),
      .enable     (macro_busy[m] | macro_write[m]),
      .write      (~macro_busy[m]),
      .address    (address),
      .write_data (entry_data[macro_entry[m]]),
      .read_data  (macro_read_data[m])
    );
  end

  // read data is registered straight from the macro
  always_ff @(posedge clk) begin
    read_odd <= read_symbol[0];
    read_word <= read_odd ? macro_read_data[1] : macro_read_data[0];
  end

endmodule
