module lrc_clock_gate (
  input  clk,
  input  rst_n,
  input  enable,
  input  scan_en,
  output gclk
);

  // The gate is open while the reset is asserted, so that the registers
  // below it see clock edges then. An asynchronous reset that is already low
  // when simulation starts gives no falling edge, and a register behind a
  // shut gate would then keep its start state through the reset.
  sg13g2_slgcp_1 u_icg (
    .GATE (enable | ~rst_n),
    .SCE  (scan_en),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
