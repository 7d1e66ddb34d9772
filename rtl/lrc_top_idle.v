module lrc_top_idle (
  input       clk,
  input       rst_n,
  input [3:0] stripe_idle,
  input       census_empty,
  input       output_empty,
  input       solver_idle,
  input       activity,
  output reg  idle
);

  // the partitions report idle through their port registers, so it lags a
  // transfer by a few cycles. Any transfer holds idle low for eight cycles.
  reg [2:0] quiet;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= 3'b111;
      idle  <= 1'b1;
    end else begin
      if (activity)
        quiet <= 3'd0;
      else if (~&quiet)
        quiet <= quiet + 1'b1;
      idle <= (&stripe_idle) & census_empty & output_empty & solver_idle & (&quiet) & ~activity;
    end
  end

endmodule
