module lrc_solver_update (
    input clk,
    input branch_clk,
    input rst_n,
    input scan_en,
    input confirm,
    input first_pass,
    input [6:0] margin,
    input tolerance,
    input [8:0] pixel,
    input [15:0] left_entry,
    input [25:0] left_cand,
    output [8:0] partner,
    output partner_map,
    output partner_cand,
    input read_valid,
    input check_valid,
    input decide_valid,
    input [15:0] right_entry,
    input [5:0] right_e1,
    output left_we,
    output [9:0] left_wdata,
    output right_we,
    output [8:0] right_addr,
    output [15:0] right_wdata
);

    localparam PENDING = 2'd0;
    localparam VALID = 2'd1;
    localparam INVALID = 2'd3;

    // left state at the read
    wire [5:0] read_d = first_pass ? left_cand[5:0] : left_entry[5:0];
    wire [1:0] read_state = first_pass ? PENDING : left_entry[7:6];
    wire read_second = first_pass ? 1'b0 : left_entry[8];
    wire read_mismatch = first_pass ? 1'b1 : left_entry[9];
    wire [9:0] difference = {1'b0, pixel} - {4'd0, read_d};

    assign partner = difference[8:0];

    // partner reads
    // Each read is made only where the decision can use its data: the candidate for a
    // pending pixel, the map entry also for a valid one, and neither for a partner west
    // of the stripe. A read left out keeps the macro's last data on its output.
    wire read_pending = read_state == PENDING;
    wire read_owner = read_state == VALID;

    assign partner_cand = !difference[9] && read_pending;
    assign partner_map = !difference[9] && (read_owner || (read_pending && !confirm));

    // prepare
    reg [5:0] check_d;
    reg [1:0] check_state;
    reg check_second;
    reg check_mismatch;
    reg check_current;
    reg check_west;
    reg [8:0] check_partner;
    reg [5:0] check_d2;
    reg [6:0] check_c1;
    reg [6:0] check_c2;

    wire check_clk;

    lrc_clock_gate u_check_gate (
        .clk(branch_clk),
        .rst_n(rst_n),
        .enable(read_valid),
        .scan_en(scan_en),
        .gclk(check_clk)
    );

    always @(posedge check_clk) begin
        check_d <= read_d;
        check_state <= read_state;
        check_second <= read_second;
        check_mismatch <= read_mismatch;
        check_current <= !first_pass && left_entry[15:10] == 6'd0;
        check_west <= difference[9];
        check_partner <= difference[8:0];
        check_d2 <= left_cand[18:13];
        check_c1 <= left_cand[12:6];
        check_c2 <= left_cand[25:19];
    end

    reg [5:0] decide_d;
    reg [8:0] decide_partner;
    reg decide_active;
    reg decide_pending;
    reg decide_near1;
    reg decide_near2;
    reg decide_current;
    reg [9:0] keep_entry;
    reg [9:0] taken_entry;
    reg [9:0] mismatch_entry;
    reg [9:0] occluded_entry;
    reg hold1_we;
    reg [8:0] hold1_addr;
    reg [5:0] hold1_cd;
    reg [5:0] hold2_cd;

    wire [7:0] limit = {1'b0, check_c1} + {1'b0, margin};
    wire fallback = !check_second && check_c2 != 7'd127 && {1'b0, check_c2} <= limit;
    wire check_pending = check_state == PENDING;
    wire check_active = check_valid && !check_west && (check_pending || check_state == VALID);

    wire decide_clk;

    lrc_clock_gate u_decide_gate (
        .clk(branch_clk),
        .rst_n(rst_n),
        .enable(check_valid),
        .scan_en(scan_en),
        .gclk(decide_clk)
    );

    always @(posedge decide_clk) begin
        decide_d <= check_d;
        decide_partner <= check_partner;
        decide_pending <= check_pending;
        decide_near1 <= check_partner == decide_partner;
        decide_near2 <= hold1_we && check_partner == hold1_addr;
        decide_current <= check_current;
        keep_entry <= {check_mismatch, check_second, check_state, check_d};
        taken_entry <= {check_mismatch, check_second, VALID, check_d};
        if (fallback) begin
            mismatch_entry <= {1'b1, 1'b1, PENDING, check_d2};
            occluded_entry <= {1'b0, 1'b1, PENDING, check_d2};
        end else begin
            mismatch_entry <= {1'b1, check_second, INVALID, check_d};
            occluded_entry <= {1'b0, check_second, INVALID, check_d};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decide_active <= 1'b0;
        end else begin
            decide_active <= check_active;
        end
    end

    // claim after bypass
    // the partner read missed the claim of the previous update and raced the one before it
    wire hit1 = decide_near1 && hold1_we;
    wire hit2 = decide_near2;
    wire claimed = hit1 || hit2 || right_entry[14];
    wire [5:0] claim_d = hit1 ? hold1_cd : (hit2 ? hold2_cd : right_entry[5:0]);

    // decision
    wire [5:0] own_distance = decide_d >= right_e1 ? decide_d - right_e1 : right_e1 - decide_d;
    wire [5:0] claim_distance = claim_d >= right_e1 ? claim_d - right_e1 : right_e1 - claim_d;
    wire consistent = own_distance == 6'd0 || (tolerance && own_distance == 6'd1);
    wire owner = claimed && claim_d == decide_d;
    wire better = own_distance < claim_distance;
    wire live = decide_valid && decide_active;
    wire take = live && decide_pending && !confirm && consistent && (!claimed || better);

    reg [9:0] next_entry;

    always @(*) begin
        next_entry = keep_entry;
        if (live) begin
            if (decide_pending) begin
                if (!consistent) begin
                    next_entry = mismatch_entry;
                end else if (confirm || (claimed && !better)) begin
                    next_entry = occluded_entry;
                end else begin
                    next_entry = taken_entry;
                end
            end else if (!owner) begin
                next_entry = occluded_entry;
            end
        end
    end

    // unchanged entries
    // A write is left out only when it would rewrite the entry read in this pass, which no
    // update in flight writes, since a pass writes each address once and in ascending order.
    // The first pass builds its entries from the candidates while the map may still hold the
    // last row's labels or the memory test's zeros, so each of its writes is made.
    // Every outcome of a live pending pixel and every loss of a claim changes the state field,
    // so the entry stays as read exactly where the update is not live or keeps its claim; this
    // form leaves the partner's candidate off the write enable.
    wire unchanged = !live || (!decide_pending && owner);

    assign left_we = !(decide_current && unchanged);
    assign left_wdata = next_entry;
    assign right_we = take;
    assign right_addr = decide_partner;
    assign right_wdata = {2'b01, 8'd0, decide_d};

    // claims in flight
    // hold2_cd takes the claim of hold1 in the cycle after it, so the gate stays open while hold1_we is set
    wire hold_open = decide_valid || hold1_we;
    wire hold_clk;

    lrc_clock_gate u_hold_gate (
        .clk(branch_clk),
        .rst_n(rst_n),
        .enable(hold_open),
        .scan_en(scan_en),
        .gclk(hold_clk)
    );

    always @(posedge hold_clk) begin
        hold1_addr <= decide_partner;
        hold1_cd <= decide_d;
        hold2_cd <= hold1_cd;
    end

    wire unused_right = ^{right_entry[15], right_entry[13:6]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold1_we <= 1'b0;
        end else begin
            hold1_we <= take;
        end
    end

endmodule
