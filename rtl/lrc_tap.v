module lrc_tap (
  input             tck,
  input             rst_n,
  input             tms,
  input             tdi,
  output reg        tdo,

  output reg        mbist_start_req,
  input             mbist_start_ack,
  input             mbist_done,
  input             mbist_refused,
  input             mbist_running,
  input      [23:0] mbist_fail,
  input      [3:0]  idcode_version
);

  localparam [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam [3:0] RUN_TEST_IDLE    = 4'h1;
  localparam [3:0] SELECT_DR        = 4'h2;
  localparam [3:0] CAPTURE_DR       = 4'h3;
  localparam [3:0] SHIFT_DR         = 4'h4;
  localparam [3:0] EXIT1_DR         = 4'h5;
  localparam [3:0] PAUSE_DR         = 4'h6;
  localparam [3:0] EXIT2_DR         = 4'h7;
  localparam [3:0] UPDATE_DR        = 4'h8;
  localparam [3:0] SELECT_IR        = 4'h9;
  localparam [3:0] CAPTURE_IR       = 4'ha;
  localparam [3:0] SHIFT_IR         = 4'hb;
  localparam [3:0] EXIT1_IR         = 4'hc;
  localparam [3:0] PAUSE_IR         = 4'hd;
  localparam [3:0] EXIT2_IR         = 4'he;
  localparam [3:0] UPDATE_IR        = 4'hf;

  localparam [3:0] IDCODE       = 4'b0001;
  localparam [3:0] MBIST_START  = 4'b1000;
  localparam [3:0] MBIST_STATUS = 4'b1001;
  localparam [3:0] IR_CAPTURE   = 4'b0101;
  localparam [27:0] ID_VALUE    = 28'h4c52001;

  // controller
  reg [3:0] state;
  reg [3:0] state_next;

  always @(*) begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always @(posedge tck or negedge rst_n) begin
    if (!rst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // instruction register
  reg [3:0] ir_shift;
  reg [3:0] instruction;

  always @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift    <= IR_CAPTURE;
      instruction <= IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IDCODE;
        CAPTURE_IR:       ir_shift <= IR_CAPTURE;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ir_shift <= ir_shift;
      endcase
    end
  end

  // status from the core domain
  wire        ack_sync;
  wire [26:0] status_sync;

  lrc_sync #(
    .W (1)
  ) u_ack_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (mbist_start_ack),
    .q     (ack_sync)
  );

  lrc_sync #(
    .W (27)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     ({mbist_fail, mbist_running, mbist_refused, mbist_done}),
    .q     (status_sync)
  );

  wire        status_done = status_sync[0];
  wire        status_pass = status_done & ~|status_sync[26:3];
  wire [27:0] status_word = {status_sync[26:3], status_sync[2], status_sync[1], status_pass, status_done};

  // data registers share one shift register
  reg [31:0] dr_shift;

  always @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:       dr_shift <= {idcode_version, ID_VALUE};
        MBIST_STATUS: dr_shift <= {4'd0, status_word};
        default:      dr_shift <= 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
        MBIST_STATUS: dr_shift <= {4'd0, tdi, dr_shift[27:1]};
        default:      dr_shift <= {31'd0, tdi};
      endcase
    end
  end

  // start request, held until the core acknowledges it
  always @(posedge tck or negedge rst_n) begin
    if (!rst_n)
      mbist_start_req <= 1'b0;
    else if (ack_sync)
      mbist_start_req <= 1'b0;
    else if ((state == UPDATE_DR) & (instruction == MBIST_START) & dr_shift[0])
      mbist_start_req <= 1'b1;
  end

  // tdo on the falling edge
  always @(negedge tck or negedge rst_n) begin
    if (!rst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo <= dr_shift[0];
    else
      tdo <= 1'b0;
  end

endmodule
