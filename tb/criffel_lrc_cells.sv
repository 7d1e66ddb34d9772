// clock gate of the kit, for simulators without its primitives
module sg13g2_slgcp_1 (
  output GCLK,
  input GATE,
  input CLK,
  input SCE
);

  logic enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

// tie cells of the kit
module sg13g2_tiehi (
  output L_HI
);

  assign L_HI = 1'b1;

endmodule

module sg13g2_tielo (
  output L_LO
);

  assign L_LO = 1'b0;

endmodule
