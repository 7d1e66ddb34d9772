module lrc_solver_label (
    input clk,
    input branch_clk,
    input rst_n,
    input scan_en,
    input gate_open,
    input start,
    input entry_valid,
    input [8:0] pixel,
    input [9:0] left_entry,
    input [15:0] right_entry,
    input [5:0] right_e1,
    output write_we,
    output [8:0] write_addr,
    output [8:0] left_wdata,
    output [15:0] right_wdata,
    output [25:0] summary
);

    localparam VALID = 2'd1;
    localparam SEAM = 2'd2;
    localparam OCCLUDED = 2'd1;
    localparam MISMATCH = 2'd2;

    // left label
    wire [1:0] left_state = left_entry[7:6];
    wire left_valid = left_state == VALID || left_state == SEAM;
    wire [1:0] left_reason = left_entry[9] ? MISMATCH : OCCLUDED;

    // right label
    wire right_valid = right_entry[14];

    // summary, also the nearest valid entry to the east
    reg left_any;
    reg [5:0] left_first;
    reg [5:0] left_last;
    reg right_any;
    reg [5:0] right_first;
    reg [5:0] right_last;

    wire label_clk;

    lrc_clock_gate u_label_gate (
        .clk(branch_clk),
        .rst_n(rst_n),
        .enable(gate_open),
        .scan_en(scan_en),
        .gclk(label_clk)
    );

    always @(posedge label_clk or negedge rst_n) begin
        if (!rst_n) begin
            left_any <= 1'b0;
            left_first <= 6'd0;
            left_last <= 6'd0;
            right_any <= 1'b0;
            right_first <= 6'd0;
            right_last <= 6'd0;
        end else if (start) begin
            left_any <= 1'b0;
            left_first <= 6'd0;
            left_last <= 6'd0;
            right_any <= 1'b0;
            right_first <= 6'd0;
            right_last <= 6'd0;
        end else if (entry_valid) begin
            // the pass runs east to west, so the first valid entry seen is the last of the stripe
            if (left_valid) begin
                left_any <= 1'b1;
                left_first <= left_entry[5:0];
                if (!left_any) begin
                    left_last <= left_entry[5:0];
                end
            end
            if (right_valid) begin
                right_any <= 1'b1;
                right_first <= right_e1;
                if (!right_any) begin
                    right_last <= right_e1;
                end
            end
        end
    end

    // labelled entries
    reg write_valid;
    reg [8:0] write_pixel;
    reg [8:0] left_label;
    reg [8:0] right_label;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= entry_valid;
        end
    end

    always @(posedge label_clk) begin
        write_pixel <= pixel;
        if (left_valid) begin
            left_label <= {1'b0, 2'd0, left_entry[5:0]};
        end else begin
            left_label <= {left_any, left_reason, left_first};
        end
        if (right_valid) begin
            right_label <= {1'b0, 2'd0, right_e1};
        end else begin
            right_label <= {right_any, OCCLUDED, right_first};
        end
    end

    assign write_we = write_valid;
    assign write_addr = write_pixel;
    assign left_wdata = left_label;
    assign right_wdata = {7'd0, right_label};
    assign summary = {right_last, right_first, right_any, left_last, left_first, left_any};

    wire unused_bits = ^{right_entry[15], right_entry[13:0], left_entry[8]};

endmodule
