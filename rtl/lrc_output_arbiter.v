module lrc_output_arbiter (
  input              clk,
  input              rst_n,
  input              scan_en,

  input      [3:0]   ms_valid,
  output     [3:0]   ms_ready,
  input      [255:0] ms_data,
  input      [43:0]  ms_row,
  input      [43:0]  ms_col,

  output reg         mo_valid,
  input              mo_ready,
  output reg [63:0]  mo_data,
  output reg [1:0]   mo_stripe,
  output reg [10:0]  mo_row,
  output reg [10:0]  mo_col,

  output             empty,
  output             active
);

  // one word per stripe keeps ms_ready on a flop. A stripe can then send
  // every second cycle, which is twice the rate of its output pass.
  reg  [3:0]  buffer_valid;
  wire [85:0] buffer_word [0:3];
  wire [3:0]  pop;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      buffer_valid <= 4'b0000;
    else
      buffer_valid <= (buffer_valid & ~pop) | (ms_valid & ~buffer_valid);
  end

  // one gated buffer a stripe, clocked as it takes a word
  wire [3:0] buffer_enable = ms_valid & ~buffer_valid;

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_buffer
      wire        buffer_clk;
      reg  [85:0] word;

      lrc_clock_gate u_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .enable  (buffer_enable[g]),
        .scan_en (scan_en),
        .gclk    (buffer_clk)
      );

      always @(posedge buffer_clk)
        word <= {ms_data[64*g +: 64], ms_row[11*g +: 11], ms_col[11*g +: 11]};

      assign buffer_word[g] = word;
    end
  endgenerate

  assign ms_ready = ~buffer_valid;

  // round robin from the stripe after the last grant
  reg  [1:0] last_grant;
  reg  [1:0] grant;
  reg        grant_valid;
  wire [3:0] request = buffer_valid;

  integer step;
  reg [1:0] candidate;

  always @(*) begin
    grant       = last_grant;
    grant_valid = 1'b0;
    for (step = 4; step >= 1; step = step - 1) begin
      candidate = last_grant + step[1:0];
      if (request[candidate]) begin
        grant       = candidate;
        grant_valid = 1'b1;
      end
    end
  end

  wire load = grant_valid & (~mo_valid | mo_ready);

  assign pop = load ? (4'b0001 << grant) : 4'b0000;

  // output register
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mo_valid   <= 1'b0;
      last_grant <= 2'd3;
    end else begin
      if (~mo_valid | mo_ready)
        mo_valid <= grant_valid;
      if (load)
        last_grant <= grant;
    end
  end

  // the output register is clocked while a buffer holds a word, so that the
  // gate's enable does not wait for mo_ready
  wire output_enable = |buffer_valid;
  wire output_clk;

  lrc_clock_gate u_output_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (output_enable),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always @(posedge output_clk) begin
    if (load) begin
      mo_data   <= buffer_word[grant][85:22];
      mo_row    <= buffer_word[grant][21:11];
      mo_col    <= buffer_word[grant][10:0];
      mo_stripe <= grant;
    end
  end

  assign empty  = ~|buffer_valid & ~mo_valid;
  assign active = |(ms_valid & ms_ready) | (mo_valid & mo_ready);

  // checks
  reg checking;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      checking <= 1'b0;
    else
      checking <= 1'b1;
  end

  reg reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    else
      reset_seen <= reset_seen;
  end

  property buffer_shut_without_word;
    @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
    (buffer_enable & ~(ms_valid & ms_ready)) == 4'b0000;
  endproperty

  property output_shut_when_empty;
    @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
    (buffer_valid == 4'b0000) |-> !output_enable;
  endproperty

  output_buffer_shut: assert property (buffer_shut_without_word);
  output_register_shut: assert property (output_shut_when_empty);

endmodule
