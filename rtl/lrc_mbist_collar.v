module lrc_mbist_collar (
  input         clk,
  input         rst_n,
  input         bist_en,
  input         bist_men,
  input         bist_wen,
  input         bist_ren,
  input  [8:0]  bist_addr,
  input         bist_data,
  input         bist_clear,
  output [5:0]  bist_fail,
  output        macro_hold,
  output        macro_bist_en,
  output        macro_bist_men,
  output        macro_bist_wen,
  output        macro_bist_ren,
  output [8:0]  macro_bist_addr,
  output        macro_bist_data,
  input  [31:0] left_bank0_dout,
  input  [31:0] left_bank1_dout,
  input  [31:0] right_bank0_dout,
  input  [31:0] right_bank1_dout,
  input  [15:0] left_map_dout,
  input  [15:0] right_map_dout
);

  // port registers
  reg       port_en;
  reg       port_men;
  reg       port_wen;
  reg       port_ren;
  reg [8:0] port_addr;
  reg       port_data;
  reg       port_clear;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_en    <= 1'b0;
      port_men   <= 1'b0;
      port_wen   <= 1'b0;
      port_ren   <= 1'b0;
      port_addr  <= 9'd0;
      port_data  <= 1'b0;
      port_clear <= 1'b0;
    end else begin
      port_en    <= bist_en;
      port_men   <= bist_men;
      port_wen   <= bist_wen;
      port_ren   <= bist_ren;
      port_addr  <= bist_addr;
      port_data  <= bist_data;
      port_clear <= bist_clear;
    end
  end

  // macro pin registers
  // the mode pin trails the commands by one cycle, so that hold can cover the access
  // before and the access after a mode change from registered state, as the macros
  // require. commands issued with a bist_en change and in the next cycle are dropped.
  reg       mode_next;
  reg       pin_en;
  reg       pin_hold;
  reg       pin_men;
  reg       pin_wen;
  reg       pin_ren;
  reg [8:0] pin_addr;
  reg       pin_data;
  reg       pin_clear;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_next <= 1'b0;
      pin_en    <= 1'b0;
      pin_hold  <= 1'b0;
      pin_men   <= 1'b0;
      pin_wen   <= 1'b0;
      pin_ren   <= 1'b0;
      pin_addr  <= 9'd0;
      pin_data  <= 1'b0;
      pin_clear <= 1'b0;
    end else begin
      mode_next <= port_en;
      pin_en    <= mode_next;
      pin_hold  <= (port_en ^ mode_next) | (mode_next ^ pin_en);
      pin_men   <= port_men;
      pin_wen   <= port_wen;
      pin_ren   <= port_ren;
      pin_addr  <= port_addr;
      pin_data  <= port_data;
      pin_clear <= port_clear;
    end
  end

  assign macro_hold      = pin_hold;
  assign macro_bist_en   = pin_en;
  assign macro_bist_men  = pin_men;
  assign macro_bist_wen  = pin_wen;
  assign macro_bist_ren  = pin_ren;
  assign macro_bist_addr = pin_addr;
  assign macro_bist_data = pin_data;

  // compare pipeline, aligned to the wrapper output registers
  wire pin_read = pin_en & pin_men & pin_ren & ~pin_hold;

  reg read_out;
  reg read_check;
  reg expect_out;
  reg expect_check;
  reg clear_out;
  reg clear_check;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_out     <= 1'b0;
      read_check   <= 1'b0;
      expect_out   <= 1'b0;
      expect_check <= 1'b0;
      clear_out    <= 1'b0;
      clear_check  <= 1'b0;
    end else begin
      read_out     <= pin_read;
      read_check   <= read_out;
      expect_out   <= pin_data;
      expect_check <= expect_out;
      clear_out    <= pin_clear;
      clear_check  <= clear_out;
    end
  end

  // per macro mismatch
  wire [5:0] mismatch;

  assign mismatch[0] = left_bank0_dout != {32{expect_check}};
  assign mismatch[1] = left_bank1_dout != {32{expect_check}};
  assign mismatch[2] = right_bank0_dout != {32{expect_check}};
  assign mismatch[3] = right_bank1_dout != {32{expect_check}};
  assign mismatch[4] = left_map_dout != {16{expect_check}};
  assign mismatch[5] = right_map_dout != {16{expect_check}};

  // sticky flags, a new fail wins over a clear in the same cycle
  reg [5:0] fail;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 6'd0;
    end else begin
      fail <= (fail & {6{~clear_check}}) | (mismatch & {6{read_check}});
    end
  end

  assign bist_fail = fail;

endmodule
