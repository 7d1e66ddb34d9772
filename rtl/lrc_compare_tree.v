module lrc_compare_tree (
  input              clk,
  input  [16*7-1:0]  costs,
  output [21:0]      pair
);

  wire [22*16-1:0] leaves;
  wire [22*8-1:0]  level1;
  wire [22*4-1:0]  level2;
  wire [22*2-1:0]  level3;
  wire [21:0]      level4;

  reg  [22*2-1:0]  level3_q;

  genvar i;

  // single lanes
  // the empty second keeps the lane's own index, so a lone candidate reads d2 = d1
  generate
    for (i = 0; i < 16; i = i + 1) begin : leaf
      localparam [3:0] LANE = i;
      assign leaves[22*i +: 22] = {7'd127, LANE, costs[7*i +: 7], LANE};
    end
  endgenerate

  // first three levels
  generate
    for (i = 0; i < 8; i = i + 1) begin : first
      lrc_fe_pair_merge #(.INDEX(4)) u_merge (
        .low    (leaves[44*i +: 22]),
        .high   (leaves[44*i+22 +: 22]),
        .merged (level1[22*i +: 22])
      );
    end

    for (i = 0; i < 4; i = i + 1) begin : second
      lrc_fe_pair_merge #(.INDEX(4)) u_merge (
        .low    (level1[44*i +: 22]),
        .high   (level1[44*i+22 +: 22]),
        .merged (level2[22*i +: 22])
      );
    end

    for (i = 0; i < 2; i = i + 1) begin : third
      lrc_fe_pair_merge #(.INDEX(4)) u_merge (
        .low    (level2[44*i +: 22]),
        .high   (level2[44*i+22 +: 22]),
        .merged (level3[22*i +: 22])
      );
    end
  endgenerate

  always @(posedge clk)
    level3_q <= level3;

  // last level, registered by the caller
  lrc_fe_pair_merge #(.INDEX(4)) u_fourth (
    .low    (level3_q[21:0]),
    .high   (level3_q[43:22]),
    .merged (level4)
  );

  assign pair = level4;

endmodule
