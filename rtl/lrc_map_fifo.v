module lrc_map_fifo #(
    parameter WIDTH = 86,
    parameter ADDR_BITS = 3
) (
    input clk,
    input rst_n,
    input push,
    input [WIDTH-1:0] push_data,
    output out_valid,
    input out_ready,
    output [WIDTH-1:0] out_data,
    output [ADDR_BITS:0] free,
    output empty
);

    localparam [ADDR_BITS:0] DEPTH = 1 << ADDR_BITS;

    reg [WIDTH-1:0] slot [0:DEPTH-1];
    reg [ADDR_BITS:0] write_ptr;
    reg [ADDR_BITS:0] read_ptr;

    wire [ADDR_BITS:0] count = write_ptr - read_ptr;
    wire pop = out_valid && out_ready;

    always @(posedge clk) begin
        if (push) begin
            slot[write_ptr[ADDR_BITS-1:0]] <= push_data;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= {(ADDR_BITS + 1){1'b0}};
            read_ptr <= {(ADDR_BITS + 1){1'b0}};
        end else begin
            // no overflow
            if (push && !pop) begin
                assert (count != DEPTH);
            end
            if (push) begin
                write_ptr <= write_ptr + 1'b1;
            end
            if (pop) begin
                read_ptr <= read_ptr + 1'b1;
            end
        end
    end

    assign empty = write_ptr == read_ptr;
    assign out_valid = !empty;
    assign out_data = slot[read_ptr[ADDR_BITS-1:0]];
    assign free = DEPTH - count;

endmodule
