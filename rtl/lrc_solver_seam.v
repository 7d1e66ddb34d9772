module lrc_solver_seam (
    input clk,
    input branch_clk,
    input rst_n,
    input scan_en,
    input [6:0] margin,
    input tolerance,
    input west_valid,
    input west_op,
    input [8:0] west_addr,
    input [5:0] west_e1,
    output west_rvalid,
    output [7:0] west_rdata,
    input east_valid,
    input east_op,
    input [8:0] east_addr,
    input [5:0] east_cd,
    output east_rvalid,
    output [6:0] east_rdata,
    input [9:0] left_entry,
    input [25:0] left_cand,
    input [15:0] right_entry,
    input [5:0] right_e1,
    output left_we,
    output [8:0] left_addr,
    output [9:0] left_wdata,
    output right_we,
    output [8:0] right_addr,
    output [15:0] right_wdata,
    output busy
);

    localparam PENDING = 2'd0;
    localparam SEAM = 2'd2;
    localparam INVALID = 2'd3;

    // west accesses in flight
    reg [3:1] west_stage;
    reg [3:1] west_check;
    reg [8:0] west_addr1;
    reg [8:0] west_addr2;
    reg [8:0] west_addr3;
    reg [5:0] west_e1_1;
    reg [5:0] west_e1_2;
    reg [5:0] west_e1_3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            west_stage <= 3'd0;
            west_check <= 3'd0;
        end else begin
            west_stage <= {west_stage[2:1], west_valid};
            west_check <= {west_check[2:1], west_valid && west_op};
        end
    end

    // accesses in flight and checks not yet written
    reg write_we;
    reg old1_we;
    wire seam_open = west_valid || east_valid || (|west_stage) || write_we || old1_we;
    wire seam_clk;

    lrc_clock_gate u_seam_gate (
        .clk(branch_clk),
        .rst_n(rst_n),
        .enable(seam_open),
        .scan_en(scan_en),
        .gclk(seam_clk)
    );

    always @(posedge seam_clk) begin
        west_addr1 <= west_addr;
        west_addr2 <= west_addr1;
        west_addr3 <= west_addr2;
        west_e1_1 <= west_e1;
        west_e1_2 <= west_e1_1;
        west_e1_3 <= west_e1_2;
    end

    // checks not yet in the map
    // a check is written one cycle after its data returns, so the three checks before
    // an access can still be missing from or racing its read
    reg [8:0] write_addr;
    reg [9:0] write_entry;
    reg [8:0] old1_addr;
    reg [9:0] old1_entry;
    reg old2_we;
    reg [8:0] old2_addr;
    reg [9:0] old2_entry;

    wire match1 = write_we && write_addr == west_addr3;
    wire match2 = old1_we && old1_addr == west_addr3;
    wire match3 = old2_we && old2_addr == west_addr3;

    reg [9:0] entry;

    always @(*) begin
        if (match1) begin
            entry = write_entry;
        end else if (match2) begin
            entry = old1_entry;
        end else if (match3) begin
            entry = old2_entry;
        end else begin
            entry = left_entry;
        end
    end

    // left check
    wire [5:0] d = entry[5:0];
    wire [1:0] state = entry[7:6];
    wire second = entry[8];
    wire [5:0] distance = d >= west_e1_3 ? d - west_e1_3 : west_e1_3 - d;
    wire consistent = distance == 6'd0 || (tolerance && distance == 6'd1);
    wire across = {3'd0, d} > west_addr3;
    wire [6:0] c1 = left_cand[12:6];
    wire [6:0] c2 = left_cand[25:19];
    wire [7:0] limit = {1'b0, c1} + {1'b0, margin};
    wire fallback = !second && c2 != 7'd127 && {1'b0, c2} <= limit;

    reg [9:0] checked;

    always @(*) begin
        checked = entry;
        if (state == PENDING && across) begin
            if (consistent) begin
                checked = {entry[9:8], SEAM, d};
            end else if (fallback) begin
                checked = {1'b1, 1'b1, PENDING, left_cand[18:13]};
            end else begin
                checked = {1'b1, second, INVALID, d};
            end
        end
    end

    always @(posedge seam_clk) begin
        write_addr <= west_addr3;
        write_entry <= checked;
        old1_addr <= write_addr;
        old1_entry <= write_entry;
        old2_addr <= old1_addr;
        old2_entry <= old1_entry;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_we <= 1'b0;
            old1_we <= 1'b0;
            old2_we <= 1'b0;
        end else begin
            write_we <= west_check[3];
            old1_we <= write_we;
            old2_we <= old1_we;
        end
    end

    assign west_rvalid = west_stage[3] && !west_check[3];
    assign west_rdata = entry[7:0];
    assign left_we = write_we;
    assign left_addr = write_addr;
    assign left_wdata = write_entry;

    // east accesses
    // a claim reaches the map one cycle after its request, as early as the address of a read
    // would, so no later read can miss it
    reg [3:1] east_read;
    reg claim_we;
    reg [8:0] claim_addr;
    reg [5:0] claim_cd;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            east_read <= 3'd0;
            claim_we <= 1'b0;
        end else begin
            east_read <= {east_read[2:1], east_valid && !east_op};
            claim_we <= east_valid && east_op;
        end
    end

    always @(posedge seam_clk) begin
        claim_addr <= east_addr;
        claim_cd <= east_cd;
    end

    assign east_rvalid = east_read[3];
    assign east_rdata = {right_entry[14], right_e1};
    assign right_we = claim_we;
    assign right_addr = claim_addr;
    assign right_wdata = {2'b01, 8'd0, claim_cd};

    assign busy = (|west_stage) || write_we || (|east_read) || claim_we;

    wire unused_bits = ^{right_entry[15], right_entry[13:0], left_cand[5:0]};

endmodule
