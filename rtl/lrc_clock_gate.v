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
  wire gate_open = enable | ~rst_n;

  sg13g2_slgcp_1 u_icg (
    .GATE (gate_open),
    .SCE  (scan_en),
    .CLK  (clk),
    .GCLK (gclk)
  );

  // out of reset the gate opens with its enable alone; the reset is taken
  // as sampled at the edge, like the gate's inputs, and one that is unknown,
  // as in a four-state run before it is driven, counts as asserted
  property open_with_enable;
    @(posedge clk)
    (rst_n === 1'b1) |-> (gate_open === enable);
  endproperty

  gate_follows_enable: assert property (open_with_enable);

endmodule
