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
  input  [31:0] bist_din,
  input         test_mode,
  input         scan_en
);

  wire [31:0] macro_dout;
  reg  [31:0] dout_reg;

  // macro pins
  // The macro and its observe tree read each tapped pin from one wire under
  // dont_touch. Without it synthesis builds some trees from copies of the gates
  // before the pins, and merges pins that several wrappers share, so a tree
  // would miss the net that reaches its own macro.
  (* dont_touch *) wire        macro_men       = men & ~hold;
  (* dont_touch *) wire        macro_wen       = wen;
  (* dont_touch *) wire        macro_ren       = ren;
  (* dont_touch *) wire [8:0]  macro_addr      = addr;
  (* dont_touch *) wire [31:0] macro_din       = din;
  (* dont_touch *) wire        macro_bist_en   = bist_en;
  (* dont_touch *) wire        macro_bist_men  = bist_men & ~hold;
  (* dont_touch *) wire        macro_bist_wen  = bist_wen;
  (* dont_touch *) wire        macro_bist_ren  = bist_ren;
  (* dont_touch *) wire [8:0]  macro_bist_addr = bist_addr;
  (* dont_touch *) wire [31:0] macro_bist_din  = bist_din;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (macro_wen),
    .A_REN       (macro_ren),
    .A_ADDR      (macro_addr),
    .A_DIN       (macro_din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (macro_bist_wen),
    .A_BIST_REN  (macro_bist_ren),
    .A_BIST_ADDR (macro_bist_addr),
    .A_BIST_DIN  (macro_bist_din),
    .A_BIST_BM   ({32{1'b1}})
  );

  // observe trees
  // The banks drive wen and ren as complements, which cancel in one tree, so
  // ren joins the BIST pins. The BIST data pins carry one bit, tapped once.
  wire [15:0] address_tree   = {5'd0, macro_wen, macro_men, macro_addr};
  wire [15:0] data_low_tree  = macro_din[15:0];
  wire [15:0] data_high_tree = macro_din[31:16];
  wire [15:0] bist_tree      = {1'b0, macro_ren, macro_bist_din[0], macro_bist_en, macro_bist_men, macro_bist_wen,
                                macro_bist_ren, macro_bist_addr};

  lrc_sram_observe u_observe (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .pins      ({bist_tree, data_high_tree, data_low_tree, address_tree})
  );

  // output register clock
  // The macro's output changes only after a read, so the register is clocked
  // on the edge after each read at the macro. The read is taken as the macro
  // selects it, from its BIST pins in mbist mode, so that BIST reads reach
  // the register whatever the functional enables do.
  wire macro_read = macro_bist_en ? macro_bist_men & macro_bist_ren : macro_men & macro_ren;
  wire read_clk;
  reg  read_out;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_out <= 1'b0;
    end else begin
      read_out <= macro_read;
    end
  end

  lrc_clock_gate u_read_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (read_out),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  // output register, placed at the macro pins
  // In test mode the register loads the write data at the pins instead of
  // the macro's output, which is unknown in capture, so that its own pins can
  // be tested. The multiplexer sits on the read path, which has the slack.
  wire [31:0] read_data = test_mode ? macro_din : macro_dout;

  always @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_reg <= 32'd0;
    end else begin
      dout_reg <= read_data;
    end
  end

  assign dout = dout_reg;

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

  wire bist_read       = macro_bist_en && macro_bist_men && macro_bist_ren;
  wire functional_read = !macro_bist_en && macro_men && macro_ren;

  property shut_without_read;
    @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
    !$past(bist_read || functional_read) |-> !read_out;
  endproperty

  property bist_read_taken;
    @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
    $past(bist_read, 2) |-> dout_reg === $past(read_data);
  endproperty

  read_gate_idle: assert property (shut_without_read);
  read_gate_bist: assert property (bist_read_taken);

endmodule
