module lrc_map_fifo #(
    parameter WIDTH = 86,
    parameter ADDR_BITS = 3
) (
    input clk,
    input branch_clk,
    input rst_n,
    input scan_en,
    input push,
    input [WIDTH-1:0] push_data,
    output out_valid,
    input out_ready,
    output [WIDTH-1:0] out_data,
    output [ADDR_BITS:0] free,
    output empty
);

    localparam [ADDR_BITS:0] DEPTH = 1 << ADDR_BITS;

    reg [ADDR_BITS:0] write_ptr;
    reg [ADDR_BITS:0] read_ptr;

    wire [ADDR_BITS:0] count = write_ptr - read_ptr;
    wire pop = out_valid && out_ready;

    // one gate a slot, open for its write
    wire [DEPTH-1:0] slot_open;
    wire [WIDTH*DEPTH-1:0] slots;

    genvar k;
    generate
        for (k = 0; k < DEPTH; k = k + 1) begin : entry
            reg [WIDTH-1:0] slot;
            wire slot_clk;

            assign slot_open[k] = push && write_ptr[ADDR_BITS-1:0] == k;

            lrc_clock_gate u_slot_gate (
                .clk(branch_clk),
                .rst_n(rst_n),
                .enable(slot_open[k]),
                .scan_en(scan_en),
                .gclk(slot_clk)
            );

            always @(posedge slot_clk) begin
                slot <= push_data;
            end

            assign slots[k*WIDTH +: WIDTH] = slot;
        end
    endgenerate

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
    assign out_data = slots[read_ptr[ADDR_BITS-1:0]*WIDTH +: WIDTH];
    assign free = DEPTH - count;

endmodule
