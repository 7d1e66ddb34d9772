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

  // output registers, placed at the macro pins
  always @(posedge clk or negedge rst_n) begin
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

endmodule
