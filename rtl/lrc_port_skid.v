module lrc_port_skid #(
  parameter WIDTH = 8
) (
  input              clk,
  input              rst_n,
  input              in_valid,
  output             in_ready,
  input  [WIDTH-1:0] in_data,
  output             out_valid,
  input              out_ready,
  output [WIDTH-1:0] out_data,
  input              scan_en
);

  reg             main_valid;
  reg [WIDTH-1:0] main_data;
  reg             skid_valid;
  reg [WIDTH-1:0] skid_data;
  reg             ready;

  wire take     = in_valid & ready;
  wire advance  = out_ready | ~main_valid;
  wire skid_set = take & ~advance;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready      <= 1'b0;
    end else begin
      if (advance) begin
        main_valid <= skid_valid | take;
      end
      skid_valid <= skid_set | (skid_valid & ~advance);
      ready      <= ~(skid_set | (skid_valid & ~advance));
    end
  end

  // data path
  // The main register is clocked when it takes a word, from the skid register
  // or the input. The skid register is clocked on every word taken, so that
  // out_ready, late from the port and of wide fan-out, reaches only the main
  // register's gate and not the skid's.
  wire main_load = advance & (skid_valid | take);
  wire skid_load = take;
  wire main_clk;
  wire skid_clk;

  lrc_clock_gate u_main_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (main_load),
    .scan_en (scan_en),
    .gclk    (main_clk)
  );

  lrc_clock_gate u_skid_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always @(posedge main_clk or negedge rst_n) begin
    if (!rst_n) begin
      main_data <= {WIDTH{1'b0}};
    end else begin
      main_data <= skid_valid ? skid_data : in_data;
    end
  end

  always @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= {WIDTH{1'b0}};
    end else begin
      skid_data <= in_data;
    end
  end

  assign in_ready  = ready;
  assign out_valid = main_valid;
  assign out_data  = main_data;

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

  // a word moves into the main register when it is free or its word leaves
  wire main_takes = (!main_valid || out_ready) && (skid_valid || (in_valid && ready));

  property main_shut_without_word;
    @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
    !main_takes |-> !main_load;
  endproperty

  property skid_shut_without_word;
    @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
    !(in_valid && ready) |-> !skid_load;
  endproperty

  main_gate_idle: assert property (main_shut_without_word);
  skid_gate_idle: assert property (skid_shut_without_word);

endmodule
