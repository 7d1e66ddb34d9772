module lrc_cand_banks (
  input         clk,
  input         rst_n,
  input         fe_left_we,
  input  [8:0]  fe_left_addr,
  input  [31:0] fe_left_wdata,
  input         fe_right_we,
  input  [8:0]  fe_right_addr,
  input  [31:0] fe_right_wdata,
  input         fe_bank,
  input         fe_row_done,
  input  [10:0] fe_row_tag,
  output [1:0]  bank_busy,
  input         solver_idle,
  input         bank_release,
  output        row_ready,
  output        row_bank,
  output [10:0] row_tag,
  input         solver_left_men,
  input  [8:0]  solver_left_addr,
  output [31:0] solver_left_rdata,
  input         solver_right_men,
  input  [8:0]  solver_right_addr,
  output [31:0] solver_right_rdata,
  output        banks_empty,
  input         macro_hold,
  input         macro_bist_en,
  input         macro_bist_men,
  input         macro_bist_wen,
  input         macro_bist_ren,
  input  [8:0]  macro_bist_addr,
  input         macro_bist_data,
  output [31:0] left_bank0_dout,
  output [31:0] left_bank1_dout,
  output [31:0] right_bank0_dout,
  output [31:0] right_bank1_dout,
  input         test_mode,
  input         scan_en
);

  // bank state
  reg  [1:0] full;
  reg        solve_bank;
  reg [10:0] tag0;
  reg [10:0] tag1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full       <= 2'b00;
      solve_bank <= 1'b0;
      tag0       <= 11'd0;
      tag1       <= 11'd0;
    end else begin
      if (fe_row_done & ~fe_bank) begin
        full[0] <= 1'b1;
        tag0    <= fe_row_tag;
      end else if (bank_release & ~solve_bank) begin
        full[0] <= 1'b0;
      end

      if (fe_row_done & fe_bank) begin
        full[1] <= 1'b1;
        tag1    <= fe_row_tag;
      end else if (bank_release & solve_bank) begin
        full[1] <= 1'b0;
      end

      if (bank_release) begin
        solve_bank <= ~solve_bank;
      end
    end
  end

  assign bank_busy   = full;
  assign banks_empty = ~|full;
  assign row_ready   = solver_idle & (solve_bank ? full[1] : full[0]);
  assign row_bank    = solve_bank;
  assign row_tag     = solve_bank ? tag1 : tag0;

  // the solver owns the bank it works on, the front end writes the other
  wire solver_bank0 = full[0] & ~solve_bank;
  wire solver_bank1 = full[1] & solve_bank;

  wire       left0_men   = solver_bank0 ? solver_left_men : fe_left_we & ~fe_bank;
  wire       left1_men   = solver_bank1 ? solver_left_men : fe_left_we & fe_bank;
  wire       right0_men  = solver_bank0 ? solver_right_men : fe_right_we & ~fe_bank;
  wire       right1_men  = solver_bank1 ? solver_right_men : fe_right_we & fe_bank;
  wire [8:0] left0_addr  = solver_bank0 ? solver_left_addr : fe_left_addr;
  wire [8:0] left1_addr  = solver_bank1 ? solver_left_addr : fe_left_addr;
  wire [8:0] right0_addr = solver_bank0 ? solver_right_addr : fe_right_addr;
  wire [8:0] right1_addr = solver_bank1 ? solver_right_addr : fe_right_addr;

  wire [31:0] bist_din = {32{macro_bist_data}};

  lrc_sram_1p512x32 u_left_bank0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .hold      (macro_hold),
    .men       (left0_men),
    .wen       (~solver_bank0),
    .ren       (solver_bank0),
    .addr      (left0_addr),
    .din       (fe_left_wdata),
    .dout      (left_bank0_dout),
    .bist_en   (macro_bist_en),
    .bist_men  (macro_bist_men),
    .bist_wen  (macro_bist_wen),
    .bist_ren  (macro_bist_ren),
    .bist_addr (macro_bist_addr),
    .bist_din  (bist_din),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  lrc_sram_1p512x32 u_left_bank1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .hold      (macro_hold),
    .men       (left1_men),
    .wen       (~solver_bank1),
    .ren       (solver_bank1),
    .addr      (left1_addr),
    .din       (fe_left_wdata),
    .dout      (left_bank1_dout),
    .bist_en   (macro_bist_en),
    .bist_men  (macro_bist_men),
    .bist_wen  (macro_bist_wen),
    .bist_ren  (macro_bist_ren),
    .bist_addr (macro_bist_addr),
    .bist_din  (bist_din),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  lrc_sram_1p512x32 u_right_bank0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .hold      (macro_hold),
    .men       (right0_men),
    .wen       (~solver_bank0),
    .ren       (solver_bank0),
    .addr      (right0_addr),
    .din       (fe_right_wdata),
    .dout      (right_bank0_dout),
    .bist_en   (macro_bist_en),
    .bist_men  (macro_bist_men),
    .bist_wen  (macro_bist_wen),
    .bist_ren  (macro_bist_ren),
    .bist_addr (macro_bist_addr),
    .bist_din  (bist_din),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  lrc_sram_1p512x32 u_right_bank1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .hold      (macro_hold),
    .men       (right1_men),
    .wen       (~solver_bank1),
    .ren       (solver_bank1),
    .addr      (right1_addr),
    .din       (fe_right_wdata),
    .dout      (right_bank1_dout),
    .bist_en   (macro_bist_en),
    .bist_men  (macro_bist_men),
    .bist_wen  (macro_bist_wen),
    .bist_ren  (macro_bist_ren),
    .bist_addr (macro_bist_addr),
    .bist_din  (bist_din),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  // read data after the wrapper registers
  assign solver_left_rdata  = solve_bank ? left_bank1_dout : left_bank0_dout;
  assign solver_right_rdata = solve_bank ? right_bank1_dout : right_bank0_dout;

endmodule
