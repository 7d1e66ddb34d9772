module lrc_solver_output #(
    parameter ADDR_BITS = 3
) (
    input clk,
    input branch_clk,
    input rst_n,
    input scan_en,
    input gate_open,
    input start,
    input [27:0] bounds,
    input [1:0] stripe_id,
    input [10:0] row_tag,
    input word_issue,
    input [ADDR_BITS:0] free,
    output room,
    input entry_valid,
    input [8:0] pixel,
    input [8:0] left_entry,
    input [8:0] right_entry,
    output push,
    output [85:0] push_data
);

    // words reserved in the map fifo
    reg [ADDR_BITS:0] reserved;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved <= {(ADDR_BITS + 1){1'b0}};
        end else if (word_issue && !push) begin
            reserved <= reserved + 1'b1;
        end else if (push && !word_issue) begin
            reserved <= reserved - 1'b1;
        end
    end

    assign room = free > reserved;

    // bounds and nearest valid to the west
    reg [6:0] left_east_bound;
    reg [6:0] right_east_bound;
    reg [6:0] left_west;
    reg [6:0] right_west;

    wire [7:0] left_result;
    wire [7:0] right_result;
    wire left_valid;
    wire right_valid;

    lrc_solver_fill left_fill (
        .entry(left_entry),
        .west(left_west),
        .east_bound(left_east_bound),
        .result(left_result),
        .valid(left_valid)
    );

    lrc_solver_fill right_fill (
        .entry(right_entry),
        .west(right_west),
        .east_bound(right_east_bound),
        .result(right_result),
        .valid(right_valid)
    );

    wire fill_clk;

    lrc_clock_gate u_fill_gate (
        .clk(branch_clk),
        .rst_n(rst_n),
        .enable(gate_open),
        .scan_en(scan_en),
        .gclk(fill_clk)
    );

    always @(posedge fill_clk) begin
        if (start) begin
            left_west <= bounds[6:0];
            left_east_bound <= bounds[13:7];
            right_west <= bounds[20:14];
            right_east_bound <= bounds[27:21];
        end else if (entry_valid) begin
            if (left_valid) begin
                left_west <= {1'b1, left_entry[5:0]};
            end
            if (right_valid) begin
                right_west <= {1'b1, right_entry[5:0]};
            end
        end
    end

    // four columns a word
    reg [47:0] packed_entries;

    always @(posedge fill_clk) begin
        if (entry_valid) begin
            case (pixel[1:0])
                2'd0: packed_entries[15:0] <= {right_result, left_result};
                2'd1: packed_entries[31:16] <= {right_result, left_result};
                2'd2: packed_entries[47:32] <= {right_result, left_result};
                default: ;
            endcase
        end
    end

    wire [10:0] stripe_base = {stripe_id, 9'd0} - {4'd0, stripe_id, 5'd0};
    wire [10:0] column = stripe_base + {2'd0, pixel[8:2], 2'd0};

    assign push = entry_valid && pixel[1:0] == 2'd3;
    assign push_data = {column, row_tag, right_result, left_result, packed_entries};

endmodule
