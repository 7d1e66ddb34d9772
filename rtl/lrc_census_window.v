module lrc_census_window #(
  parameter D = 48
) (
  input               clk,
  input               rst_n,
  input               scan_en,
  input               in_valid,
  output              in_ready,
  input  [47:0]       in_data,
  input  [10:0]       in_row,
  output              held,
  output [10:0]       held_row,
  input               shift,
  input               shift_zero,
  input  [1:0]        group,
  output [23:0]       left,
  output [16*24-1:0]  lanes
);

  localparam GROUPS = D / 16;

  // input word holding register
  reg         hold_valid;
  reg  [47:0] hold_data;
  reg  [10:0] hold_row;
  wire        hold_clk;

  wire consume = shift & ~shift_zero;
  wire accept  = in_valid & (~hold_valid | consume);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      hold_valid <= 1'b0;
    else if (accept)
      hold_valid <= 1'b1;
    else if (consume)
      hold_valid <= 1'b0;
  end

  lrc_clock_gate u_hold_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (accept),
    .scan_en   (scan_en),
    .gclk      (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_data <= in_data;
    hold_row  <= in_row;
  end

  // right census of the last D columns, newest at the bottom
  reg  [23:0]     newest_left;
  reg  [24*D-1:0] window;
  wire            window_clk;

  wire [47:0] incoming = {48{~shift_zero}} & hold_data;

  lrc_clock_gate u_window_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (shift),
    .scan_en   (scan_en),
    .gclk      (window_clk)
  );

  always @(posedge window_clk) begin
    newest_left <= incoming[23:0];
    window      <= {window[24*(D-1)-1:0], incoming[47:24]};
  end

  // lane select
  wire [GROUPS-1:0] pick;
  reg  [16*24-1:0]  selected;
  integer s;

  genvar g;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : decode
      localparam [1:0] GROUP = g;
      assign pick[g] = group == GROUP;
    end
  endgenerate

  always @(*) begin
    selected = {16*24{1'b0}};
    for (s = 0; s < GROUPS; s = s + 1)
      selected = selected | ({16*24{pick[s]}} & window[16*24*s +: 16*24]);
  end

  assign in_ready = ~hold_valid | consume;
  assign held     = hold_valid;
  assign held_row = hold_row;
  assign left     = newest_left;
  assign lanes    = selected;

endmodule
