module lrc_cost_lane #(
  parameter D    = 48,
  parameter LANE = 0
) (
  input               clk,
  input  [23:0]       left,
  input  [23:0]       right,
  input  [D/16-1:0]   history_clk,
  input  [D/16-1:0]   history_pick,
  input  [4:0]        limit,
  output [6:0]        cost
);

  localparam GROUPS = D / 16;
  localparam [4:0] INDEX = LANE;

  function [4:0] popcount24;
    input [23:0] bits;
    integer b;
    begin
      popcount24 = 5'd0;
      for (b = 0; b < 24; b = b + 1)
        popcount24 = popcount24 + {4'd0, bits[b]};
    end
  endfunction

  // distance of the newest pixel pair
  reg [4:0] distance;

  always @(posedge clk)
    distance <= popcount24(left ^ right);

  // last four distances of every disparity in the lane
  wire [20*GROUPS-1:0] history;
  reg  [19:0]          recent;
  integer g;

  genvar h;
  generate
    for (h = 0; h < GROUPS; h = h + 1) begin : group
      reg [19:0] window;

      always @(posedge history_clk[h])
        window <= {window[14:0], distance};

      assign history[20*h +: 20] = window;
    end
  endgenerate

  always @(*) begin
    recent = 20'd0;
    for (g = 0; g < GROUPS; g = g + 1)
      recent = recent | ({20{history_pick[g]}} & history[20*g +: 20]);
  end

  wire [6:0] total = {2'd0, distance} + {2'd0, recent[4:0]} + {2'd0, recent[9:5]}
                   + {2'd0, recent[14:10]} + {2'd0, recent[19:15]};

  // window cost, or 127 for a lane without a candidate
  reg [6:0] cost_q;

  always @(posedge clk)
    cost_q <= (INDEX < limit) ? total : 7'd127;

  assign cost = cost_q;

endmodule
