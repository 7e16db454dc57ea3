// clock gate
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

// clock mux
module sg13g2_mux2_2 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);

  assign X = S ? A1 : A0;

endmodule

// signal pads, supply pins left out because the rtl leaves them open
module sg13g2_IOPadIn (
  input  logic pad,
  output logic p2c
);

  assign p2c = pad;

endmodule

module sg13g2_IOPadOut16mA (
  input  logic c2p,
  output logic pad
);

  assign pad = c2p;

endmodule

// supply pads
module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule
