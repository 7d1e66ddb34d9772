module lrc_fe_pair_merge #(
  parameter INDEX = 4
) (
  input  [2*INDEX+13:0] low,
  input  [2*INDEX+13:0] high,
  output [2*INDEX+13:0] merged
);

  localparam ENTRY = INDEX + 7;

  wire [ENTRY-1:0] low_best  = low[ENTRY-1:0];
  wire [ENTRY-1:0] low_next  = low[2*ENTRY-1:ENTRY];
  wire [ENTRY-1:0] high_best = high[ENTRY-1:0];
  wire [ENTRY-1:0] high_next = high[2*ENTRY-1:ENTRY];

  wire [6:0] low_best_cost  = low_best[ENTRY-1:INDEX];
  wire [6:0] low_next_cost  = low_next[ENTRY-1:INDEX];
  wire [6:0] high_best_cost = high_best[ENTRY-1:INDEX];
  wire [6:0] high_next_cost = high_next[ENTRY-1:INDEX];

  // the low side holds the lower disparities, so it wins ties
  wire low_leads      = low_best_cost <= high_best_cost;
  wire low_next_beats = low_next_cost <= high_best_cost;
  wire low_best_beats = low_best_cost <= high_next_cost;

  assign merged[ENTRY-1:0] = low_leads ? low_best : high_best;

  assign merged[2*ENTRY-1:ENTRY] = low_leads ? (low_next_beats ? low_next : high_best)
                                             : (low_best_beats ? low_best : high_next);

endmodule
