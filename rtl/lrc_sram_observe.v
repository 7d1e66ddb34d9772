module lrc_sram_observe (
  input         clk,
  input         test_mode,
  input         scan_en,
  input  [63:0] pins
);

  // closed in func and mbist, open in capture and shift
  wire capture_clk;

  // the bench's assertion control builds with the gate open in every mode
`ifdef OBSERVE_GATE_OPEN
  wire capture = 1'b1;
`else
  wire capture = test_mode;
`endif

  lrc_clock_gate u_gate (
    .clk     (clk),
    .rst_n   (1'b1),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  // one xor tree of 16 pins for each flop
  wire [3:0] folded;

  genvar t;
  generate
    for (t = 0; t < 4; t = t + 1) begin : tree
      assign folded[t] = ^pins[16*t +: 16];
    end
  endgenerate

  // The layout flow stitches these flops into the scan chains, and until then
  // nothing reads them, so they are kept by attribute. They have no reset,
  // since a reset pulse between two edges, as in a test-mode reset, would
  // change them without a clock and blind the checks below.
  (* keep *) reg [3:0] signature;

  always @(posedge capture_clk)
    signature <= folded;

  // checks
  property held_in_function;
    @(posedge clk)
    (!test_mode && !scan_en) |=> (signature === $past(signature));
  endproperty

  property taken_in_test;
    @(posedge clk)
    (test_mode || scan_en) |=> (signature === $past(folded));
  endproperty

  observe_held: assert property (held_in_function);
  observe_taken: assert property (taken_in_test);

endmodule
