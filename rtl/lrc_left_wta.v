module lrc_left_wta (
  input         clk,
  input  [21:0] pair,
  input  [1:0]  group,
  input         first,
  output [31:0] word
);

  reg  [25:0] best;
  wire [25:0] merged;

  // lane index to disparity
  wire [25:0] fresh = {pair[21:15], group, pair[14:11], pair[10:4], group, pair[3:0]};

  // groups arrive in descending order, so the new group is the low side
  lrc_fe_pair_merge #(.INDEX(6)) u_merge (
    .low    (fresh),
    .high   (best),
    .merged (merged)
  );

  always @(posedge clk)
    best <= first ? fresh : merged;

  assign word = {6'd0, best};

endmodule
