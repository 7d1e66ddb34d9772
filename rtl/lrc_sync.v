module lrc_sync #(
  parameter W = 1
) (
  input          clk,
  input          rst_n,
  input  [W-1:0] d,
  output [W-1:0] q
);

  reg [W-1:0] sync_stage1;
  reg [W-1:0] sync_stage2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= {W{1'b0}};
      sync_stage2 <= {W{1'b0}};
    end else begin
      sync_stage1 <= d;
      sync_stage2 <= sync_stage1;
    end
  end

  assign q = sync_stage2;

endmodule
