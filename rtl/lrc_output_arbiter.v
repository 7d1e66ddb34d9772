module lrc_output_arbiter (
  input              clk,
  input              rst_n,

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
  reg  [85:0] buffer_word [0:3];
  wire [3:0]  pop;

  integer b;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      buffer_valid <= 4'b0000;
    else
      buffer_valid <= (buffer_valid & ~pop) | (ms_valid & ~buffer_valid);
  end

  always @(posedge clk) begin
    for (b = 0; b < 4; b = b + 1)
      if (ms_valid[b] & ~buffer_valid[b])
        buffer_word[b] <= {ms_data[64*b +: 64], ms_row[11*b +: 11], ms_col[11*b +: 11]};
  end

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

  always @(posedge clk) begin
    if (load) begin
      mo_data   <= buffer_word[grant][85:22];
      mo_row    <= buffer_word[grant][21:11];
      mo_col    <= buffer_word[grant][10:0];
      mo_stripe <= grant;
    end
  end

  assign empty  = ~|buffer_valid & ~mo_valid;
  assign active = |(ms_valid & ms_ready) | (mo_valid & mo_ready);

endmodule
