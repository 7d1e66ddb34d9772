module criffel_lrc (
  input         core_clk,
  input         cfg_clk,
  input         core_rst_n,
  input         cfg_rst_n,

  input         cin_valid,
  output        cin_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [63:0] cin_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  [10:0] cin_row,
  input  [10:0] cin_col,

  output        mo_valid,
  input         mo_ready,
  output [63:0] mo_data,
  output [1:0]  mo_stripe,
  output [10:0] mo_row,
  output [10:0] mo_col,

  input         reg_req,
  output        reg_ack,
  input         reg_we,
  input  [15:0] reg_addr,
  input  [31:0] reg_wdata,
  output [31:0] reg_rdata,

  input         tck,
  input         tms,
  input         tdi,
  output        tdo,
  input         trst_n,

  input         test_mode,
  input         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [39:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [39:0] scan_out
);

  // resets
  wire core_rst_sync_n;
  wire cfg_rst_sync_n;
  wire tap_rst_n;

  lrc_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  lrc_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_sync_n)
  );

  lrc_reset_sync u_tap_reset (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (tap_rst_n)
  );

  // one distribution register for the top and one for each partition
  reg  [4:0] core_reset_tree;
  wire [4:0] core_reset_n = test_mode ? {5{core_rst_n}} : core_reset_tree;
  wire       rst_n        = core_reset_n[4];

  always @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n)
      core_reset_tree <= 5'b00000;
    else
      core_reset_tree <= 5'b11111;
  end

  // partition buses
  wire [3:0]   cs_valid;
  wire [3:0]   cs_ready;
  wire [191:0] cs_data;
  wire [43:0]  cs_row;
  wire [43:0]  cs_col;

  wire [3:0]   ms_valid;
  wire [3:0]   ms_ready;
  wire [255:0] ms_data;
  wire [43:0]  ms_row;
  wire [43:0]  ms_col;

  wire [3:0]   sm_row_ready;
  wire         sm_cmd_valid;
  wire [2:0]   sm_cmd;
  wire [111:0] sm_bounds;
  wire [3:0]   sm_done;
  wire [103:0] sm_summary;

  wire [3:0]   smw_valid;
  wire [3:0]   smw_op;
  wire [35:0]  smw_addr;
  wire [23:0]  smw_e1;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [3:0]   smw_rvalid;
  wire [31:0]  smw_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  wire [3:0]   sme_valid;
  wire [3:0]   sme_op;
  wire [35:0]  sme_addr;
  wire [23:0]  sme_cd;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [3:0]   sme_rvalid;
  wire [27:0]  sme_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  wire [1:0]   cfg_passes;
  wire [6:0]   cfg_margin;
  wire         cfg_tolerance;
  wire [3:0]   stripe_idle;

  wire         bist_en;
  wire         bist_men;
  wire         bist_wen;
  wire         bist_ren;
  wire [8:0]   bist_addr;
  wire         bist_data;
  wire         bist_clear;
  wire [23:0]  bist_fail;

  // census input
  wire       mbist_stop;
  wire       mbist_stopping;
  wire       order_error;
  wire [1:0] order_error_stripe;
  wire       census_empty;
  wire       census_active;

  lrc_census_demux u_census (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .run                (~mbist_stopping),
    .cin_valid          (cin_valid),
    .cin_ready          (cin_ready),
    .cin_data           (cin_data[49:0]),
    .cin_row            (cin_row),
    .cin_col            (cin_col),
    .cs_valid           (cs_valid),
    .cs_ready           (cs_ready),
    .cs_data            (cs_data),
    .cs_row             (cs_row),
    .cs_col             (cs_col),
    .order_error        (order_error),
    .order_error_stripe (order_error_stripe),
    .empty              (census_empty),
    .active             (census_active)
  );

  // map output
  wire output_empty;
  wire output_active;

  lrc_output_arbiter u_output (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .ms_valid  (ms_valid),
    .ms_ready  (ms_ready),
    .ms_data   (ms_data),
    .ms_row    (ms_row),
    .ms_col    (ms_col),
    .mo_valid  (mo_valid),
    .mo_ready  (mo_ready),
    .mo_data   (mo_data),
    .mo_stripe (mo_stripe),
    .mo_row    (mo_row),
    .mo_col    (mo_col),
    .empty     (output_empty),
    .active    (output_active)
  );

  // solver commands and seams
  wire [1:0]  config_passes;
  wire [6:0]  config_margin;
  wire        config_tolerance;
  wire        solver_idle;
  wire [15:0] row_count;
  wire [15:0] row_cycles;
  wire        row_overrun;

  lrc_seam_resolver u_seam (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .run              (~mbist_stop),
    .config_passes    (config_passes),
    .config_margin    (config_margin),
    .config_tolerance (config_tolerance),
    .cfg_passes       (cfg_passes),
    .cfg_margin       (cfg_margin),
    .cfg_tolerance    (cfg_tolerance),
    .sm_row_ready     (sm_row_ready),
    .sm_cmd_valid     (sm_cmd_valid),
    .sm_cmd           (sm_cmd),
    .sm_bounds        (sm_bounds),
    .sm_done          (sm_done),
    .sm_summary       (sm_summary),
    .west_valid       (smw_valid[3:1]),
    .west_op          (smw_op[3:1]),
    .west_addr        (smw_addr[35:9]),
    .west_e1          (smw_e1[23:6]),
    .west_rvalid      (smw_rvalid[3:1]),
    .west_rdata       (smw_rdata[31:8]),
    .east_valid       (sme_valid[2:0]),
    .east_op          (sme_op[2:0]),
    .east_addr        (sme_addr[26:0]),
    .east_cd          (sme_cd[17:0]),
    .east_rvalid      (sme_rvalid[2:0]),
    .east_rdata       (sme_rdata[20:0]),
    .idle             (solver_idle),
    .row_count        (row_count),
    .row_cycles       (row_cycles),
    .row_overrun      (row_overrun)
  );

  // the image edges have no seam
  assign smw_valid[0]    = 1'b0;
  assign smw_op[0]       = 1'b0;
  assign smw_addr[8:0]   = 9'd0;
  assign smw_e1[5:0]     = 6'd0;
  assign sme_valid[3]    = 1'b0;
  assign sme_op[3]       = 1'b0;
  assign sme_addr[35:27] = 9'd0;
  assign sme_cd[23:18]   = 6'd0;

  // idle
  wire idle;

  lrc_top_idle u_idle (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .stripe_idle  (stripe_idle),
    .census_empty (census_empty),
    .output_empty (output_empty),
    .solver_idle  (solver_idle),
    .activity     (census_active | output_active | (cin_valid & cin_ready)),
    .idle         (idle)
  );

  // revision
  wire [7:0] id_release;
  wire [3:0] idcode_version;

  lrc_revision u_revision (
    .id_release     (id_release),
    .idcode_version (idcode_version)
  );

  // register port
  wire        xfer_req;
  wire        xfer_we;
  wire [15:0] xfer_addr;
  wire [31:0] xfer_wdata;
  wire        xfer_ack;
  wire [31:0] xfer_rdata;
  wire        mbist_running;
  wire        mbist_done;
  wire        mbist_refused;
  wire [23:0] mbist_fail;

  lrc_reg_port u_reg_port (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_sync_n),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .xfer_req   (xfer_req),
    .xfer_we    (xfer_we),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata)
  );

  lrc_reg_file u_reg_file (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .xfer_req           (xfer_req),
    .xfer_we            (xfer_we),
    .xfer_addr          (xfer_addr),
    .xfer_wdata         (xfer_wdata),
    .xfer_ack           (xfer_ack),
    .xfer_rdata         (xfer_rdata),
    .order_error        (order_error),
    .order_error_stripe (order_error_stripe),
    .idle               (idle),
    .mbist_running      (mbist_running),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .row_count          (row_count),
    .row_cycles         (row_cycles),
    .row_overrun        (row_overrun),
    .id_release         (id_release),
    .config_passes      (config_passes),
    .config_margin      (config_margin),
    .config_tolerance   (config_tolerance)
  );

  // memory test
  wire mbist_start_req;
  wire mbist_start_ack;

  // a census word taken at the edge of a start refuses it, as a row in
  // flight does
  lrc_mbist_ctrl u_mbist (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .start_req  (mbist_start_req),
    .start_ack  (mbist_start_ack),
    .idle       (idle & ~(cin_valid & cin_ready)),
    .stop       (mbist_stop),
    .stopping   (mbist_stopping),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail),
    .running    (mbist_running),
    .done       (mbist_done),
    .refused    (mbist_refused),
    .fail_flags (mbist_fail)
  );

  lrc_tap u_tap (
    .tck             (tck),
    .rst_n           (tap_rst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .mbist_start_req (mbist_start_req),
    .mbist_start_ack (mbist_start_ack),
    .mbist_done      (mbist_done),
    .mbist_refused   (mbist_refused),
    .mbist_running   (mbist_running),
    .mbist_fail      (mbist_fail),
    .idcode_version  (idcode_version)
  );

  // partitions
  lrc_stripe u_stripe0 (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n[0]),
    .stripe_id     (2'd0),
    .cs_valid      (cs_valid[0]),
    .cs_ready      (cs_ready[0]),
    .cs_data       (cs_data[47:0]),
    .cs_row        (cs_row[10:0]),
    .cs_col        (cs_col[10:0]),
    .ms_valid      (ms_valid[0]),
    .ms_ready      (ms_ready[0]),
    .ms_data       (ms_data[63:0]),
    .ms_row        (ms_row[10:0]),
    .ms_col        (ms_col[10:0]),
    .sm_row_ready  (sm_row_ready[0]),
    .sm_cmd_valid  (sm_cmd_valid),
    .sm_cmd        (sm_cmd),
    .sm_bounds     (sm_bounds[27:0]),
    .sm_done       (sm_done[0]),
    .sm_summary    (sm_summary[25:0]),
    .smw_valid     (smw_valid[0]),
    .smw_op        (smw_op[0]),
    .smw_addr      (smw_addr[8:0]),
    .smw_e1        (smw_e1[5:0]),
    .smw_rvalid    (smw_rvalid[0]),
    .smw_rdata     (smw_rdata[7:0]),
    .sme_valid     (sme_valid[0]),
    .sme_op        (sme_op[0]),
    .sme_addr      (sme_addr[8:0]),
    .sme_cd        (sme_cd[5:0]),
    .sme_rvalid    (sme_rvalid[0]),
    .sme_rdata     (sme_rdata[6:0]),
    .cfg_passes    (cfg_passes),
    .cfg_margin    (cfg_margin),
    .cfg_tolerance (cfg_tolerance),
    .idle          (stripe_idle[0]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[5:0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

  lrc_stripe u_stripe1 (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n[1]),
    .stripe_id     (2'd1),
    .cs_valid      (cs_valid[1]),
    .cs_ready      (cs_ready[1]),
    .cs_data       (cs_data[95:48]),
    .cs_row        (cs_row[21:11]),
    .cs_col        (cs_col[21:11]),
    .ms_valid      (ms_valid[1]),
    .ms_ready      (ms_ready[1]),
    .ms_data       (ms_data[127:64]),
    .ms_row        (ms_row[21:11]),
    .ms_col        (ms_col[21:11]),
    .sm_row_ready  (sm_row_ready[1]),
    .sm_cmd_valid  (sm_cmd_valid),
    .sm_cmd        (sm_cmd),
    .sm_bounds     (sm_bounds[55:28]),
    .sm_done       (sm_done[1]),
    .sm_summary    (sm_summary[51:26]),
    .smw_valid     (smw_valid[1]),
    .smw_op        (smw_op[1]),
    .smw_addr      (smw_addr[17:9]),
    .smw_e1        (smw_e1[11:6]),
    .smw_rvalid    (smw_rvalid[1]),
    .smw_rdata     (smw_rdata[15:8]),
    .sme_valid     (sme_valid[1]),
    .sme_op        (sme_op[1]),
    .sme_addr      (sme_addr[17:9]),
    .sme_cd        (sme_cd[11:6]),
    .sme_rvalid    (sme_rvalid[1]),
    .sme_rdata     (sme_rdata[13:7]),
    .cfg_passes    (cfg_passes),
    .cfg_margin    (cfg_margin),
    .cfg_tolerance (cfg_tolerance),
    .idle          (stripe_idle[1]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[11:6]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16])
  );

  lrc_stripe u_stripe2 (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n[2]),
    .stripe_id     (2'd2),
    .cs_valid      (cs_valid[2]),
    .cs_ready      (cs_ready[2]),
    .cs_data       (cs_data[143:96]),
    .cs_row        (cs_row[32:22]),
    .cs_col        (cs_col[32:22]),
    .ms_valid      (ms_valid[2]),
    .ms_ready      (ms_ready[2]),
    .ms_data       (ms_data[191:128]),
    .ms_row        (ms_row[32:22]),
    .ms_col        (ms_col[32:22]),
    .sm_row_ready  (sm_row_ready[2]),
    .sm_cmd_valid  (sm_cmd_valid),
    .sm_cmd        (sm_cmd),
    .sm_bounds     (sm_bounds[83:56]),
    .sm_done       (sm_done[2]),
    .sm_summary    (sm_summary[77:52]),
    .smw_valid     (smw_valid[2]),
    .smw_op        (smw_op[2]),
    .smw_addr      (smw_addr[26:18]),
    .smw_e1        (smw_e1[17:12]),
    .smw_rvalid    (smw_rvalid[2]),
    .smw_rdata     (smw_rdata[23:16]),
    .sme_valid     (sme_valid[2]),
    .sme_op        (sme_op[2]),
    .sme_addr      (sme_addr[26:18]),
    .sme_cd        (sme_cd[17:12]),
    .sme_rvalid    (sme_rvalid[2]),
    .sme_rdata     (sme_rdata[20:14]),
    .cfg_passes    (cfg_passes),
    .cfg_margin    (cfg_margin),
    .cfg_tolerance (cfg_tolerance),
    .idle          (stripe_idle[2]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[17:12]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24])
  );

  lrc_stripe u_stripe3 (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n[3]),
    .stripe_id     (2'd3),
    .cs_valid      (cs_valid[3]),
    .cs_ready      (cs_ready[3]),
    .cs_data       (cs_data[191:144]),
    .cs_row        (cs_row[43:33]),
    .cs_col        (cs_col[43:33]),
    .ms_valid      (ms_valid[3]),
    .ms_ready      (ms_ready[3]),
    .ms_data       (ms_data[255:192]),
    .ms_row        (ms_row[43:33]),
    .ms_col        (ms_col[43:33]),
    .sm_row_ready  (sm_row_ready[3]),
    .sm_cmd_valid  (sm_cmd_valid),
    .sm_cmd        (sm_cmd),
    .sm_bounds     (sm_bounds[111:84]),
    .sm_done       (sm_done[3]),
    .sm_summary    (sm_summary[103:78]),
    .smw_valid     (smw_valid[3]),
    .smw_op        (smw_op[3]),
    .smw_addr      (smw_addr[35:27]),
    .smw_e1        (smw_e1[23:18]),
    .smw_rvalid    (smw_rvalid[3]),
    .smw_rdata     (smw_rdata[31:24]),
    .sme_valid     (sme_valid[3]),
    .sme_op        (sme_op[3]),
    .sme_addr      (sme_addr[35:27]),
    .sme_cd        (sme_cd[23:18]),
    .sme_rvalid    (sme_rvalid[3]),
    .sme_rdata     (sme_rdata[27:21]),
    .cfg_passes    (cfg_passes),
    .cfg_margin    (cfg_margin),
    .cfg_tolerance (cfg_tolerance),
    .idle          (stripe_idle[3]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[23:18]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[39:32]),
    .scan_out      (scan_out[39:32])
  );

  // the top's own chains are stitched in layout
  assign scan_out[7:0] = 8'd0;

endmodule
