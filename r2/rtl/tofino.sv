module tofino (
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

  logic core_clk_core;
  logic core_clk_smp;
  logic core_clk_out;
  logic core_rst_core_n;
  logic core_rst_smp_n;
  logic core_rst_out_n;
  logic [9:0] core_smp_i;
  logic [9:0] core_smp_q;
  logic core_smp_valid;
  logic core_smp_sop;
  logic [7:0] core_out_data;
  logic core_out_valid;
  logic core_out_sop;
  logic core_out_ready;
  logic core_test_mode;
  logic core_scan_en;
  logic [7:0] core_scan_in;
  logic [7:0] core_scan_out;

  // clocks and resets
  sg13g2_IOPadIn u_pad_clk_core (
    .pad (clk_core),
    .p2c (core_clk_core)
  );

  sg13g2_IOPadIn u_pad_clk_smp (
    .pad (clk_smp),
    .p2c (core_clk_smp)
  );

  sg13g2_IOPadIn u_pad_clk_out (
    .pad (clk_out),
    .p2c (core_clk_out)
  );

  sg13g2_IOPadIn u_pad_rst_core_n (
    .pad (rst_core_n),
    .p2c (core_rst_core_n)
  );

  sg13g2_IOPadIn u_pad_rst_smp_n (
    .pad (rst_smp_n),
    .p2c (core_rst_smp_n)
  );

  sg13g2_IOPadIn u_pad_rst_out_n (
    .pad (rst_out_n),
    .p2c (core_rst_out_n)
  );

  // sample port
  sg13g2_IOPadIn u_pad_smp_i_0 (
    .pad (smp_i[0]),
    .p2c (core_smp_i[0])
  );

  sg13g2_IOPadIn u_pad_smp_i_1 (
    .pad (smp_i[1]),
    .p2c (core_smp_i[1])
  );

  sg13g2_IOPadIn u_pad_smp_i_2 (
    .pad (smp_i[2]),
    .p2c (core_smp_i[2])
  );

  sg13g2_IOPadIn u_pad_smp_i_3 (
    .pad (smp_i[3]),
    .p2c (core_smp_i[3])
  );

  sg13g2_IOPadIn u_pad_smp_i_4 (
    .pad (smp_i[4]),
    .p2c (core_smp_i[4])
  );

  sg13g2_IOPadIn u_pad_smp_i_5 (
    .pad (smp_i[5]),
    .p2c (core_smp_i[5])
  );

  sg13g2_IOPadIn u_pad_smp_i_6 (
    .pad (smp_i[6]),
    .p2c (core_smp_i[6])
  );

  sg13g2_IOPadIn u_pad_smp_i_7 (
    .pad (smp_i[7]),
    .p2c (core_smp_i[7])
  );

  sg13g2_IOPadIn u_pad_smp_i_8 (
    .pad (smp_i[8]),
    .p2c (core_smp_i[8])
  );

  sg13g2_IOPadIn u_pad_smp_i_9 (
    .pad (smp_i[9]),
    .p2c (core_smp_i[9])
  );

  sg13g2_IOPadIn u_pad_smp_q_0 (
    .pad (smp_q[0]),
    .p2c (core_smp_q[0])
  );

  sg13g2_IOPadIn u_pad_smp_q_1 (
    .pad (smp_q[1]),
    .p2c (core_smp_q[1])
  );

  sg13g2_IOPadIn u_pad_smp_q_2 (
    .pad (smp_q[2]),
    .p2c (core_smp_q[2])
  );

  sg13g2_IOPadIn u_pad_smp_q_3 (
    .pad (smp_q[3]),
    .p2c (core_smp_q[3])
  );

  sg13g2_IOPadIn u_pad_smp_q_4 (
    .pad (smp_q[4]),
    .p2c (core_smp_q[4])
  );

  sg13g2_IOPadIn u_pad_smp_q_5 (
    .pad (smp_q[5]),
    .p2c (core_smp_q[5])
  );

  sg13g2_IOPadIn u_pad_smp_q_6 (
    .pad (smp_q[6]),
    .p2c (core_smp_q[6])
  );

  sg13g2_IOPadIn u_pad_smp_q_7 (
    .pad (smp_q[7]),
    .p2c (core_smp_q[7])
  );

  sg13g2_IOPadIn u_pad_smp_q_8 (
    .pad (smp_q[8]),
    .p2c (core_smp_q[8])
  );

  sg13g2_IOPadIn u_pad_smp_q_9 (
    .pad (smp_q[9]),
    .p2c (core_smp_q[9])
  );

  sg13g2_IOPadIn u_pad_smp_valid (
    .pad (smp_valid),
    .p2c (core_smp_valid)
  );

  sg13g2_IOPadIn u_pad_smp_sop (
    .pad (smp_sop),
    .p2c (core_smp_sop)
  );

  // output port
  sg13g2_IOPadOut16mA u_pad_out_data_0 (
    .c2p (core_out_data[0]),
    .pad (out_data[0])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_1 (
    .c2p (core_out_data[1]),
    .pad (out_data[1])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_2 (
    .c2p (core_out_data[2]),
    .pad (out_data[2])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_3 (
    .c2p (core_out_data[3]),
    .pad (out_data[3])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_4 (
    .c2p (core_out_data[4]),
    .pad (out_data[4])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_5 (
    .c2p (core_out_data[5]),
    .pad (out_data[5])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_6 (
    .c2p (core_out_data[6]),
    .pad (out_data[6])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_7 (
    .c2p (core_out_data[7]),
    .pad (out_data[7])
  );

  sg13g2_IOPadOut16mA u_pad_out_valid (
    .c2p (core_out_valid),
    .pad (out_valid)
  );

  sg13g2_IOPadOut16mA u_pad_out_sop (
    .c2p (core_out_sop),
    .pad (out_sop)
  );

  sg13g2_IOPadIn u_pad_out_ready (
    .pad (out_ready),
    .p2c (core_out_ready)
  );

  // test
  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (core_test_mode)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (core_scan_en)
  );

  // kept, since the chains reach these pads only in the layout
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad (scan_in[0]),
    .p2c (core_scan_in[0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad (scan_in[1]),
    .p2c (core_scan_in[1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad (scan_in[2]),
    .p2c (core_scan_in[2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (
    .pad (scan_in[3]),
    .p2c (core_scan_in[3])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_4 (
    .pad (scan_in[4]),
    .p2c (core_scan_in[4])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_5 (
    .pad (scan_in[5]),
    .p2c (core_scan_in[5])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_6 (
    .pad (scan_in[6]),
    .p2c (core_scan_in[6])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_7 (
    .pad (scan_in[7]),
    .p2c (core_scan_in[7])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_0 (
    .c2p (core_scan_out[0]),
    .pad (scan_out[0])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_1 (
    .c2p (core_scan_out[1]),
    .pad (scan_out[1])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_2 (
    .c2p (core_scan_out[2]),
    .pad (scan_out[2])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_3 (
    .c2p (core_scan_out[3]),
    .pad (scan_out[3])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_4 (
    .c2p (core_scan_out[4]),
    .pad (scan_out[4])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_5 (
    .c2p (core_scan_out[5]),
    .pad (scan_out[5])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_6 (
    .c2p (core_scan_out[6]),
    .pad (scan_out[6])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_7 (
    .c2p (core_scan_out[7]),
    .pad (scan_out[7])
  );

  // supply pads, joined to the rings in the layout
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_0 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_0 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_0 ();

  tofino_core u_core (
    .clk_core   (core_clk_core),
    .clk_smp    (core_clk_smp),
    .clk_out    (core_clk_out),
    .rst_core_n (core_rst_core_n),
    .rst_smp_n  (core_rst_smp_n),
    .rst_out_n  (core_rst_out_n),
    .smp_i      (core_smp_i),
    .smp_q      (core_smp_q),
    .smp_valid  (core_smp_valid),
    .smp_sop    (core_smp_sop),
    .out_data   (core_out_data),
    .out_valid  (core_out_valid),
    .out_sop    (core_out_sop),
    .out_ready  (core_out_ready),
    .test_mode  (core_test_mode),
    .scan_en    (core_scan_en),
    .scan_in    (core_scan_in),
    .scan_out   (core_scan_out)
  );

endmodule
