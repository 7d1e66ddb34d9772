module lrc_sram_2p512x16 (
  input         clk,
  input         rst_n,
  input         hold,
  input         a_men,
  input         a_wen,
  input         a_ren,
  input  [8:0]  a_addr,
  input  [15:0] a_din,
  output [15:0] a_dout,
  input         b_men,
  input         b_wen,
  input         b_ren,
  input  [8:0]  b_addr,
  input  [15:0] b_din,
  output [15:0] b_dout,
  input         bist_en,
  input         bist_men,
  input         bist_wen,
  input         bist_ren,
  input  [8:0]  bist_addr,
  input  [15:0] bist_din,
  input         test_mode,
  input         scan_en
);

  wire [15:0] macro_a_dout;
  wire [15:0] macro_b_dout;
  reg  [15:0] a_dout_reg;
  reg  [15:0] b_dout_reg;

  // macro pins
  // The macro and its observe tree read each tapped pin from one wire under
  // dont_touch. Without it synthesis builds some trees from copies of the gates
  // before the pins, and merges pins that several wrappers share, so a tree
  // would miss the net that reaches its own macro.
  (* dont_touch *) wire        macro_a_men      = a_men & ~hold;
  (* dont_touch *) wire [8:0]  macro_a_addr     = a_addr;
  (* dont_touch *) wire        macro_b_men      = b_men & ~hold;
  (* dont_touch *) wire [8:0]  macro_b_addr     = b_addr;
  (* dont_touch *) wire [15:0] macro_b_din      = b_din;
  (* dont_touch *) wire        macro_bist_en    = bist_en;
  (* dont_touch *) wire        macro_a_bist_men = bist_men & bist_ren & ~hold;
  (* dont_touch *) wire        macro_b_bist_men = bist_men & bist_wen & ~hold;
  (* dont_touch *) wire [8:0]  macro_bist_addr  = bist_addr;
  (* dont_touch *) wire [15:0] macro_bist_din   = bist_din;

  // in test as in function, port a reads and port b writes, so march c- also
  // covers the write port's decoder and data path
  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (macro_a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_a_dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_a_bist_men),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b1),
    .A_BIST_ADDR (macro_bist_addr),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   ({16{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (macro_b_men),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (macro_b_addr),
    .B_DIN       (macro_b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_b_dout),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (macro_bist_en),
    .B_BIST_MEN  (macro_b_bist_men),
    .B_BIST_WEN  (1'b1),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (macro_bist_addr),
    .B_BIST_DIN  (macro_bist_din),
    .B_BIST_BM   ({16{1'b1}})
  );

  // observe trees
  // The partition ties a_wen, a_ren, a_din, b_wen and b_ren, so they are not
  // tapped. Both ports share the BIST enable and address, and the BIST data
  // pins carry one bit, so each is tapped once.
  wire [15:0] read_tree  = {6'd0, macro_a_men, macro_a_addr};
  wire [15:0] write_tree = {6'd0, macro_b_men, macro_b_addr};
  wire [15:0] data_tree  = macro_b_din;
  wire [15:0] bist_tree  = {3'd0, macro_bist_din[0], macro_bist_en, macro_a_bist_men, macro_b_bist_men, macro_bist_addr};

  lrc_sram_observe u_observe (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .pins      ({bist_tree, data_tree, write_tree, read_tree})
  );

  // output register clock
  // Each port's output changes only after a read on that port, so both
  // registers are clocked on the edge after a read on either. The reads are
  // taken as the macro selects them, from the BIST pins in mbist mode, so
  // that BIST reads reach the registers whatever the functional enables do.
  wire macro_a_read = macro_bist_en ? macro_a_bist_men : macro_a_men & a_ren;
  wire macro_b_read = ~macro_bist_en & macro_b_men & b_ren;
  wire read_clk;
  reg  read_out;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_out <= 1'b0;
    end else begin
      read_out <= macro_a_read | macro_b_read;
    end
  end

  lrc_clock_gate u_read_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (read_out),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  // output registers, placed at the macro pins
  always @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_dout_reg <= 16'd0;
      b_dout_reg <= 16'd0;
    end else begin
      a_dout_reg <= macro_a_dout;
      b_dout_reg <= macro_b_dout;
    end
  end

  assign a_dout = a_dout_reg;
  assign b_dout = b_dout_reg;

  // checks start after reset
  reg checking;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  // reset_seen has an initial value instead of a reset, so that a random start
  // state cannot enable the checks before a reset has acted
  reg reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    else
      reset_seen <= reset_seen;
  end

  wire bist_read       = macro_bist_en && macro_a_bist_men;
  wire functional_read = !macro_bist_en && ((macro_a_men && a_ren) || (macro_b_men && b_ren));

  property shut_without_read;
    @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
    !$past(bist_read || functional_read) |-> !read_out;
  endproperty

  property bist_read_taken;
    @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
    $past(bist_read, 2) |-> a_dout_reg === $past(macro_a_dout);
  endproperty

  read_gate_idle: assert property (shut_without_read);
  read_gate_bist: assert property (bist_read_taken);

endmodule
