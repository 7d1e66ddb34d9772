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
  input  [15:0] bist_din
);

  wire [15:0] macro_a_dout;
  wire [15:0] macro_b_dout;
  reg  [15:0] a_dout_reg;
  reg  [15:0] b_dout_reg;

  // in test as in function, port a reads and port b writes, so march c- also
  // covers the write port's decoder and data path
  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men & ~hold),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_a_dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men & bist_ren & ~hold),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b1),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   ({16{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men & ~hold),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_b_dout),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_men & bist_wen & ~hold),
    .B_BIST_WEN  (1'b1),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (bist_din),
    .B_BIST_BM   ({16{1'b1}})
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
