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
  output [WIDTH-1:0] out_data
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
  // the skid register follows the input while it is empty, so that out_ready, late
  // from the port and of wide fan-out, drives only the main register enables
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_data <= {WIDTH{1'b0}};
      skid_data <= {WIDTH{1'b0}};
    end else begin
      if (advance) begin
        main_data <= skid_valid ? skid_data : in_data;
      end
      if (ready) begin
        skid_data <= in_data;
      end
    end
  end

  assign in_ready  = ready;
  assign out_valid = main_valid;
  assign out_data  = main_data;

endmodule
