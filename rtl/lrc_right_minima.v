module lrc_right_minima #(
  parameter D = 48
) (
  input              clk,
  input              scan_en,
  input              valid,
  input  [1:0]       group,
  input  [16*7-1:0]  costs,
  output [31:0]      done_word
);

  localparam GROUPS = D / 16;
  // a lone candidate is always e = 0, and the empty slot's e1 moves to e2
  localparam [25:0] EMPTY = {7'd127, 6'd0, 7'd127, 6'd0};

  // slot p holds the right pixel p columns behind the current left column
  wire [26*D-1:0]     slots;
  wire [GROUPS-1:0]   pick;
  reg  [26*16-1:0]    current;
  wire [26*16-1:0]    updated;

  assign slots[25:0] = EMPTY;

  genvar g;
  genvar j;
  integer s;

  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : decode
      localparam [1:0] GROUP = g;
      assign pick[g] = group == GROUP;
    end
  endgenerate

  // entry select
  always @(*) begin
    current = {26*16{1'b0}};
    for (s = 0; s < GROUPS; s = s + 1)
      current = current | ({26*16{pick[s]}} & slots[26*16*s +: 26*16]);
  end

  // insert the new candidate
  generate
    for (j = 0; j < 16; j = j + 1) begin : lane
      localparam [3:0] LANE = j;
      wire [25:0] entry     = current[26*j +: 26];
      wire [6:0]  cost      = costs[7*j +: 7];
      wire [5:0]  disparity = {group, LANE};
      wire        below_best = cost < entry[12:6];
      wire        below_next = cost < entry[25:19];
      assign updated[26*j +: 26] = below_best ? {entry[12:0], cost, disparity}
                                 : below_next ? {cost, disparity, entry[12:0]}
                                 : entry;
    end
  endgenerate

  // store one slot further on
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : block
      wire           inner_clk;
      reg  [26*15-1:0] inner;

      lrc_clock_gate u_inner_gate (
        .clk       (clk),
        .rst_n     (1'b1),
        .enable    (valid & pick[g]),
        .scan_en   (scan_en),
        .gclk      (inner_clk)
      );

      always @(posedge inner_clk)
        inner <= updated[26*15-1:0];

      assign slots[26*(16*g+1) +: 26*15] = inner;

      if (g > 0) begin : seam
        wire        seam_clk;
        reg  [25:0] seam_slot;

        lrc_clock_gate u_seam_gate (
          .clk       (clk),
          .rst_n     (1'b1),
          .enable    (valid & pick[g-1]),
          .scan_en   (scan_en),
          .gclk      (seam_clk)
        );

        always @(posedge seam_clk)
          seam_slot <= updated[26*15 +: 26];

        assign slots[26*16*g +: 26] = seam_slot;
      end
    end
  endgenerate

  // the last lane of the top group completes a right pixel
  assign done_word = {6'd0, updated[26*15 +: 26]};

endmodule
