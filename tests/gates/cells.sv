// The kit's Liberty gives the clock gate no function, and the pads a bidirectional pin that an
// input port cannot drive in a two-state simulation, so these stand in for them.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic SCE,
  input  logic CLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

module sg13g2_IOPadIn (
  input  wire pad,
  output wire p2c
);

  assign p2c = pad;

endmodule

module sg13g2_IOPadOut16mA (
  output wire pad,
  input  wire c2p
);

  assign pad = c2p;

endmodule

module sg13g2_IOPadOut30mA (
  output wire pad,
  input  wire c2p
);

  assign pad = c2p;

endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

module bondpad_70x70 (
  input wire pad
);
endmodule
