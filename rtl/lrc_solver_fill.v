module lrc_solver_fill (
    input [8:0] entry,
    input [6:0] west,
    input [6:0] east_bound,
    output [7:0] result,
    output valid
);

    wire [6:0] east = entry[8] ? {1'b1, entry[5:0]} : east_bound;
    wire [5:0] lower = west[5:0] < east[5:0] ? west[5:0] : east[5:0];

    reg [5:0] fill;

    always @(*) begin
        if (west[6] && east[6]) begin
            fill = lower;
        end else if (west[6]) begin
            fill = west[5:0];
        end else begin
            fill = east[5:0];
        end
    end

    assign valid = entry[7:6] == 2'd0;
    assign result = valid ? entry[7:0] : ((west[6] || east[6]) ? {entry[7:6], fill} : 8'hc0);

endmodule
