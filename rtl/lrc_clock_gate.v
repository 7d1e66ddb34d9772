module lrc_clock_gate (
  input  clk,
  input  enable,
  input  test_mode,
  output gclk
);

  sg13g2_slgcp_1 u_icg (
    .GATE (enable),
    .SCE  (test_mode),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
