module lrc_sram_1p512x32 (
  input         clk,
  input         rst_n,
  input         hold,
  input         men,
  input         wen,
  input         ren,
  input  [8:0]  addr,
  input  [31:0] din,
  output [31:0] dout,
  input         bist_en,
  input         bist_men,
  input         bist_wen,
  input         bist_ren,
  input  [8:0]  bist_addr,
  input  [31:0] bist_din
);

  wire [31:0] macro_dout;
  reg  [31:0] dout_reg;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men & ~hold),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men & ~hold),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}})
  );

  // output register, placed at the macro pins
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_reg <= 32'd0;
    end else begin
      dout_reg <= macro_dout;
    end
  end

  assign dout = dout_reg;

endmodule
