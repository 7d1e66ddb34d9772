module lrc_fifo #(
  parameter WIDTH      = 8,
  parameter ADDR_WIDTH = 3
) (
  input                   clk,
  input                   rst_n,
  input                   scan_en,
  input                   push_hint,
  input                   push,
  input  [WIDTH-1:0]      push_data,
  output                  full,
  input                   pop,
  output [WIDTH-1:0]      pop_data,
  output                  empty
);

  localparam DEPTH = 1 << ADDR_WIDTH;

  wire [DEPTH*WIDTH-1:0] storage;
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

  // storage, one gated entry each
  // push_hint is high in every cycle of a push and comes from registers, so
  // each entry's gate opens from the write pointer without the order check
  wire [DEPTH-1:0] entry_enable;

  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      wire             entry_clk;
      reg  [WIDTH-1:0] entry;

      assign entry_enable[e] = push_hint & ~full_q & (write_pointer == e);

      lrc_clock_gate u_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .enable  (entry_enable[e]),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        if (do_push & (write_pointer == e))
          entry <= push_data;
      end

      assign storage[WIDTH*e +: WIDTH] = entry;
    end
  endgenerate

  assign full     = full_q;
  assign empty    = empty_q;
  assign pop_data = storage[WIDTH*read_pointer +: WIDTH];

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

  property entry_shut_without_write;
    @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
    (!push_hint || full_q) |-> (entry_enable == {DEPTH{1'b0}});
  endproperty

  property entry_open_on_write;
    @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
    do_push |-> (entry_enable == ({{(DEPTH-1){1'b0}}, 1'b1} << write_pointer));
  endproperty

  fifo_entry_shut: assert property (entry_shut_without_write);
  fifo_entry_open: assert property (entry_open_on_write);

endmodule
