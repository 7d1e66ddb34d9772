module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  // bit 3 of word 300 stuck at one, in the instance named by +stuck=NAME
  reg faulty = 1'b0;

  initial begin
    string name;
    string path;
    path = $sformatf("%m");
    if ($value$plusargs("stuck=%s", name)) begin
      for (int start = 0; start + name.len() <= path.len(); start++) begin
        if (path.substr(start, start + name.len() - 1) == name) begin
          faulty = 1'b1;
        end
      end
    end
  end

  wire [31:0] stuck = {28'd0, faulty, 3'd0};

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (9)
  ) i_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN | (A_ADDR == 9'd300 ? stuck : 32'd0)),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN | (A_BIST_ADDR == 9'd300 ? stuck : 32'd0)),
    .A_BIST_BM   (A_BIST_BM)
  );

endmodule
