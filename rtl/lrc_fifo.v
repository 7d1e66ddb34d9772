module lrc_fifo #(
  parameter WIDTH      = 8,
  parameter ADDR_WIDTH = 3
) (
  input                   clk,
  input                   rst_n,
  input                   push,
  input  [WIDTH-1:0]      push_data,
  output                  full,
  input                   pop,
  output [WIDTH-1:0]      pop_data,
  output                  empty
);

  localparam DEPTH = 1 << ADDR_WIDTH;

  reg [WIDTH-1:0]      storage [0:DEPTH-1];
  reg [ADDR_WIDTH-1:0] write_pointer;
  reg [ADDR_WIDTH-1:0] read_pointer;
  reg [ADDR_WIDTH:0]   fill;
  reg                  full_q;
  reg                  empty_q;

  wire do_push = push & ~full_q;
  wire do_pop  = pop & ~empty_q;

  reg [ADDR_WIDTH:0] fill_next;

  always @(*) begin
    fill_next = fill;
    if (do_push & ~do_pop)
      fill_next = fill + 1'b1;
    else if (do_pop & ~do_push)
      fill_next = fill - 1'b1;
  end

  // pointers and flags
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= {ADDR_WIDTH{1'b0}};
      read_pointer  <= {ADDR_WIDTH{1'b0}};
      fill          <= {(ADDR_WIDTH+1){1'b0}};
      full_q        <= 1'b0;
      empty_q       <= 1'b1;
    end else begin
      if (do_push)
        write_pointer <= write_pointer + 1'b1;
      if (do_pop)
        read_pointer <= read_pointer + 1'b1;
      fill    <= fill_next;
      full_q  <= (fill_next == DEPTH);
      empty_q <= (fill_next == 0);
    end
  end

  // storage
  always @(posedge clk) begin
    if (do_push)
      storage[write_pointer] <= push_data;
  end

  assign full     = full_q;
  assign empty    = empty_q;
  assign pop_data = storage[read_pointer];

endmodule
