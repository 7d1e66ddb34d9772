module lrc_stripe #(
  parameter D = 48
) (
  input         core_clk,
  input         rst_n,
  input  [1:0]  stripe_id,
  input         cs_valid,
  output        cs_ready,
  input  [47:0] cs_data,
  input  [10:0] cs_row,
  input  [10:0] cs_col,
  output        ms_valid,
  input         ms_ready,
  output [63:0] ms_data,
  output [10:0] ms_row,
  output [10:0] ms_col,
  output        sm_row_ready,
  input         sm_cmd_valid,
  input  [2:0]  sm_cmd,
  input  [27:0] sm_bounds,
  output        sm_done,
  output [25:0] sm_summary,
  input         smw_valid,
  input         smw_op,
  input  [8:0]  smw_addr,
  input  [5:0]  smw_e1,
  output        smw_rvalid,
  output [7:0]  smw_rdata,
  input         sme_valid,
  input         sme_op,
  input  [8:0]  sme_addr,
  input  [5:0]  sme_cd,
  output        sme_rvalid,
  output [6:0]  sme_rdata,
  input  [1:0]  cfg_passes,
  input  [6:0]  cfg_margin,
  input         cfg_tolerance,
  output        idle,
  input         bist_en,
  input         bist_men,
  input         bist_wen,
  input         bist_ren,
  input  [8:0]  bist_addr,
  input         bist_data,
  input         bist_clear,
  output [5:0]  bist_fail,
  input         test_mode,
  input         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [7:0]  scan_out
);

  wire clk = core_clk;

  // scan chains are stitched in layout
  assign scan_out = 8'd0;

  // input port registers
  reg  [1:0]  stripe_reg;
  reg         cmd_valid_reg;
  reg  [2:0]  cmd_reg;
  reg  [27:0] bounds_reg;
  reg         smw_valid_reg;
  reg         smw_op_reg;
  reg  [8:0]  smw_addr_reg;
  reg  [5:0]  smw_e1_reg;
  reg         sme_valid_reg;
  reg         sme_op_reg;
  reg  [8:0]  sme_addr_reg;
  reg  [5:0]  sme_cd_reg;
  reg  [1:0]  passes_reg;
  reg  [6:0]  margin_reg;
  reg         tolerance_reg;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe_reg    <= 2'd0;
      cmd_valid_reg <= 1'b0;
      smw_valid_reg <= 1'b0;
      sme_valid_reg <= 1'b0;
      passes_reg    <= 2'd3;
      margin_reg    <= 7'd8;
      tolerance_reg <= 1'b1;
    end else begin
      stripe_reg    <= stripe_id;
      cmd_valid_reg <= sm_cmd_valid;
      smw_valid_reg <= smw_valid;
      sme_valid_reg <= sme_valid;
      passes_reg    <= cfg_passes;
      margin_reg    <= cfg_margin;
      tolerance_reg <= cfg_tolerance;
    end
  end

  // command and seam words, clocked with any of their valids
  wire request_load = sm_cmd_valid | smw_valid | sme_valid;
  wire request_clk;

  lrc_clock_gate u_request_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (request_load),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_reg      <= 3'd0;
      bounds_reg   <= 28'd0;
      smw_op_reg   <= 1'b0;
      smw_addr_reg <= 9'd0;
      smw_e1_reg   <= 6'd0;
      sme_op_reg   <= 1'b0;
      sme_addr_reg <= 9'd0;
      sme_cd_reg   <= 6'd0;
    end else begin
      cmd_reg      <= sm_cmd;
      bounds_reg   <= sm_bounds;
      smw_op_reg   <= smw_op;
      smw_addr_reg <= smw_addr;
      smw_e1_reg   <= smw_e1;
      sme_op_reg   <= sme_op;
      sme_addr_reg <= sme_addr;
      sme_cd_reg   <= sme_cd;
    end
  end

  // census port
  wire        census_valid;
  wire        census_ready;
  wire [47:0] census_data;
  wire [10:0] census_row;
  wire [10:0] census_col;

  lrc_port_skid #(
    .WIDTH (70)
  ) u_census_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (cs_valid),
    .in_ready  (cs_ready),
    .in_data   ({cs_col, cs_row, cs_data}),
    .out_valid (census_valid),
    .out_ready (census_ready),
    .out_data  ({census_col, census_row, census_data}),
    .scan_en   (scan_en)
  );

  // front end
  wire        fe_left_we;
  wire [8:0]  fe_left_addr;
  wire [31:0] fe_left_wdata;
  wire        fe_right_we;
  wire [8:0]  fe_right_addr;
  wire [31:0] fe_right_wdata;
  wire        fe_bank;
  wire        fe_row_done;
  wire [10:0] fe_row_tag;
  wire [1:0]  bank_busy;
  wire        fe_idle;

  lrc_front_end #(
    .D (D)
  ) u_front_end (
    .clk       (clk),
    .rst_n     (rst_n),
    .stripe_id (stripe_reg),
    .cs_valid  (census_valid),
    .cs_ready  (census_ready),
    .cs_data   (census_data),
    .cs_row    (census_row),
    .cs_col    (census_col),
    .cl_we     (fe_left_we),
    .cl_addr   (fe_left_addr),
    .cl_wdata  (fe_left_wdata),
    .cr_we     (fe_right_we),
    .cr_addr   (fe_right_addr),
    .cr_wdata  (fe_right_wdata),
    .fe_bank   (fe_bank),
    .row_done  (fe_row_done),
    .row_tag   (fe_row_tag),
    .bank_busy (bank_busy),
    .fe_idle   (fe_idle),
    .scan_en   (scan_en)
  );

  // mbist collar
  wire        macro_hold;
  wire        macro_bist_en;
  wire        macro_bist_men;
  wire        macro_bist_wen;
  wire        macro_bist_ren;
  wire [8:0]  macro_bist_addr;
  wire        macro_bist_data;
  wire [31:0] left_bank0_dout;
  wire [31:0] left_bank1_dout;
  wire [31:0] right_bank0_dout;
  wire [31:0] right_bank1_dout;
  wire [15:0] left_map_dout;
  wire [15:0] right_map_dout;

  lrc_mbist_collar u_mbist_collar (
    .clk              (clk),
    .rst_n            (rst_n),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail),
    .macro_hold       (macro_hold),
    .macro_bist_en    (macro_bist_en),
    .macro_bist_men   (macro_bist_men),
    .macro_bist_wen   (macro_bist_wen),
    .macro_bist_ren   (macro_bist_ren),
    .macro_bist_addr  (macro_bist_addr),
    .macro_bist_data  (macro_bist_data),
    .left_bank0_dout  (left_bank0_dout),
    .left_bank1_dout  (left_bank1_dout),
    .right_bank0_dout (right_bank0_dout),
    .right_bank1_dout (right_bank1_dout),
    .left_map_dout    (left_map_dout),
    .right_map_dout   (right_map_dout)
  );

  // candidate banks
  wire        solver_idle;
  wire        bank_release;
  wire        row_ready;
  wire        row_bank;
  wire [10:0] row_tag;
  wire        banks_empty;
  wire        cand_left_men;
  wire [8:0]  cand_left_addr;
  wire [31:0] cand_left_rdata;
  wire        cand_right_men;
  wire [8:0]  cand_right_addr;
  wire [31:0] cand_right_rdata;

  lrc_cand_banks u_cand_banks (
    .clk                (clk),
    .rst_n              (rst_n),
    .fe_left_we         (fe_left_we),
    .fe_left_addr       (fe_left_addr),
    .fe_left_wdata      (fe_left_wdata),
    .fe_right_we        (fe_right_we),
    .fe_right_addr      (fe_right_addr),
    .fe_right_wdata     (fe_right_wdata),
    .fe_bank            (fe_bank),
    .fe_row_done        (fe_row_done),
    .fe_row_tag         (fe_row_tag),
    .bank_busy          (bank_busy),
    .solver_idle        (solver_idle),
    .bank_release       (bank_release),
    .row_ready          (row_ready),
    .row_bank           (row_bank),
    .row_tag            (row_tag),
    .solver_left_men    (cand_left_men),
    .solver_left_addr   (cand_left_addr),
    .solver_left_rdata  (cand_left_rdata),
    .solver_right_men   (cand_right_men),
    .solver_right_addr  (cand_right_addr),
    .solver_right_rdata (cand_right_rdata),
    .banks_empty        (banks_empty),
    .macro_hold         (macro_hold),
    .macro_bist_en      (macro_bist_en),
    .macro_bist_men     (macro_bist_men),
    .macro_bist_wen     (macro_bist_wen),
    .macro_bist_ren     (macro_bist_ren),
    .macro_bist_addr    (macro_bist_addr),
    .macro_bist_data    (macro_bist_data),
    .left_bank0_dout    (left_bank0_dout),
    .left_bank1_dout    (left_bank1_dout),
    .right_bank0_dout   (right_bank0_dout),
    .right_bank1_dout   (right_bank1_dout),
    .test_mode          (test_mode),
    .scan_en            (scan_en)
  );

  // working maps, port a reads and port b writes
  wire        ml_a_men;
  wire [8:0]  ml_a_addr;
  wire        ml_b_men;
  wire [8:0]  ml_b_addr;
  wire [15:0] ml_b_wdata;
  wire        mr_a_men;
  wire [8:0]  mr_a_addr;
  wire        mr_b_men;
  wire [8:0]  mr_b_addr;
  wire [15:0] mr_b_wdata;

  wire [15:0] bist_map_din = {16{macro_bist_data}};
  wire [15:0] unused_left_map_b;
  wire [15:0] unused_right_map_b;

  lrc_sram_2p512x16 u_left_map (
    .clk       (clk),
    .rst_n     (rst_n),
    .hold      (macro_hold),
    .a_men     (ml_a_men),
    .a_wen     (1'b0),
    .a_ren     (1'b1),
    .a_addr    (ml_a_addr),
    .a_din     (16'd0),
    .a_dout    (left_map_dout),
    .b_men     (ml_b_men),
    .b_wen     (1'b1),
    .b_ren     (1'b0),
    .b_addr    (ml_b_addr),
    .b_din     (ml_b_wdata),
    .b_dout    (unused_left_map_b),
    .bist_en   (macro_bist_en),
    .bist_men  (macro_bist_men),
    .bist_wen  (macro_bist_wen),
    .bist_ren  (macro_bist_ren),
    .bist_addr (macro_bist_addr),
    .bist_din  (bist_map_din),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  lrc_sram_2p512x16 u_right_map (
    .clk       (clk),
    .rst_n     (rst_n),
    .hold      (macro_hold),
    .a_men     (mr_a_men),
    .a_wen     (1'b0),
    .a_ren     (1'b1),
    .a_addr    (mr_a_addr),
    .a_din     (16'd0),
    .a_dout    (right_map_dout),
    .b_men     (mr_b_men),
    .b_wen     (1'b1),
    .b_ren     (1'b0),
    .b_addr    (mr_b_addr),
    .b_din     (mr_b_wdata),
    .b_dout    (unused_right_map_b),
    .bist_en   (macro_bist_en),
    .bist_men  (macro_bist_men),
    .bist_wen  (macro_bist_wen),
    .bist_ren  (macro_bist_ren),
    .bist_addr (macro_bist_addr),
    .bist_din  (bist_map_din),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  // solver
  wire        solver_done;
  wire [25:0] solver_summary;
  wire        solver_smw_rvalid;
  wire [7:0]  solver_smw_rdata;
  wire        solver_sme_rvalid;
  wire [6:0]  solver_sme_rdata;
  wire        map_valid;
  wire        map_ready;
  wire [63:0] map_data;
  wire [10:0] map_row;
  wire [10:0] map_col;
  wire        fifo_empty;

  lrc_solver #(
    .D (D)
  ) u_solver (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .stripe_id     (stripe_reg),
    .cmd_valid     (cmd_valid_reg),
    .cmd           (cmd_reg),
    .bounds        (bounds_reg),
    .done          (solver_done),
    .summary       (solver_summary),
    .cfg_passes    (passes_reg),
    .cfg_margin    (margin_reg),
    .cfg_tolerance (tolerance_reg),
    .row_ready     (row_ready),
    .row_bank      (row_bank),
    .row_tag       (row_tag),
    .bank_release  (bank_release),
    .solver_idle   (solver_idle),
    .cl_men        (cand_left_men),
    .cl_addr       (cand_left_addr),
    .cl_rdata      (cand_left_rdata),
    .cr_men        (cand_right_men),
    .cr_addr       (cand_right_addr),
    .cr_rdata      (cand_right_rdata),
    .ml_a_men      (ml_a_men),
    .ml_a_addr     (ml_a_addr),
    .ml_a_rdata    (left_map_dout),
    .ml_b_men      (ml_b_men),
    .ml_b_addr     (ml_b_addr),
    .ml_b_wdata    (ml_b_wdata),
    .mr_a_men      (mr_a_men),
    .mr_a_addr     (mr_a_addr),
    .mr_a_rdata    (right_map_dout),
    .mr_b_men      (mr_b_men),
    .mr_b_addr     (mr_b_addr),
    .mr_b_wdata    (mr_b_wdata),
    .smw_valid     (smw_valid_reg),
    .smw_op        (smw_op_reg),
    .smw_addr      (smw_addr_reg),
    .smw_e1        (smw_e1_reg),
    .smw_rvalid    (solver_smw_rvalid),
    .smw_rdata     (solver_smw_rdata),
    .sme_valid     (sme_valid_reg),
    .sme_op        (sme_op_reg),
    .sme_addr      (sme_addr_reg),
    .sme_cd        (sme_cd_reg),
    .sme_rvalid    (solver_sme_rvalid),
    .sme_rdata     (solver_sme_rdata),
    .ms_valid      (map_valid),
    .ms_ready      (map_ready),
    .ms_data       (map_data),
    .ms_row        (map_row),
    .ms_col        (map_col),
    .fifo_empty    (fifo_empty)
  );

  // map port
  lrc_port_skid #(
    .WIDTH (86)
  ) u_map_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (map_valid),
    .in_ready  (map_ready),
    .in_data   ({map_col, map_row, map_data}),
    .out_valid (ms_valid),
    .out_ready (ms_ready),
    .out_data  ({ms_col, ms_row, ms_data}),
    .scan_en   (scan_en)
  );

  // output port registers
  reg        row_ready_reg;
  reg        done_reg;
  reg [25:0] summary_reg;
  reg        smw_rvalid_reg;
  reg [7:0]  smw_rdata_reg;
  reg        sme_rvalid_reg;
  reg [6:0]  sme_rdata_reg;
  reg        idle_reg;

  wire stripe_idle = fe_idle & ~census_valid & banks_empty & solver_idle & fifo_empty & ~ms_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_ready_reg  <= 1'b0;
      done_reg       <= 1'b0;
      smw_rvalid_reg <= 1'b0;
      sme_rvalid_reg <= 1'b0;
      idle_reg       <= 1'b1;
    end else begin
      row_ready_reg  <= row_ready;
      done_reg       <= solver_done;
      smw_rvalid_reg <= solver_smw_rvalid;
      sme_rvalid_reg <= solver_sme_rvalid;
      idle_reg       <= stripe_idle;
    end
  end

  // summary and seam replies, clocked with any of their valids
  wire reply_load = solver_done | solver_smw_rvalid | solver_sme_rvalid;
  wire reply_clk;

  lrc_clock_gate u_reply_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (reply_load),
    .scan_en (scan_en),
    .gclk    (reply_clk)
  );

  always @(posedge reply_clk or negedge rst_n) begin
    if (!rst_n) begin
      summary_reg   <= 26'd0;
      smw_rdata_reg <= 8'd0;
      sme_rdata_reg <= 7'd0;
    end else begin
      summary_reg   <= solver_summary;
      smw_rdata_reg <= solver_smw_rdata;
      sme_rdata_reg <= solver_sme_rdata;
    end
  end

  assign sm_row_ready = row_ready_reg;
  assign sm_done      = done_reg;
  assign sm_summary   = summary_reg;
  assign smw_rvalid   = smw_rvalid_reg;
  assign smw_rdata    = smw_rdata_reg;
  assign sme_rvalid   = sme_rvalid_reg;
  assign sme_rdata    = sme_rdata_reg;
  assign idle         = idle_reg;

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

  property request_shut_without_request;
    @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
    !(sm_cmd_valid || smw_valid || sme_valid) |-> !request_load;
  endproperty

  property reply_shut_without_reply;
    @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
    !(solver_done || solver_smw_rvalid || solver_sme_rvalid) |-> !reply_load;
  endproperty

  request_gate_idle: assert property (request_shut_without_request);
  reply_gate_idle: assert property (reply_shut_without_reply);

endmodule
