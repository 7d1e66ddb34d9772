`timescale 1ns / 1ps

module lrc_solver_tb;

    localparam int W = 480;
    localparam int D = 48;
    localparam int PENDING = 0;
    localparam int VALID = 1;
    localparam int SEAM = 2;
    localparam int INVALID = 3;

    // random numbers
    int unsigned rng = 32'h1234_5678;

    function automatic int unsigned next_random();
        rng = rng ^ (rng << 13);
        rng = rng ^ (rng >> 17);
        rng = rng ^ (rng << 5);
        return rng;
    endfunction

    function automatic int pick(int low, int high);
        if (high <= low) begin
            return low;
        end
        return low + int'(next_random() % (high - low + 1));
    endfunction

    function automatic bit chance(int percent);
        return pick(0, 99) < percent;
    endfunction

    function automatic int distance(int a, int b);
        return a > b ? a - b : b - a;
    endfunction

    function automatic int clip(int value, int low, int high);
        if (value < low) begin
            return low;
        end
        if (value > high) begin
            return high;
        end
        return value;
    endfunction

    // clock and counters
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    longint cycle = 0;
    int errors = 0;
    int checks = 0;

    // the clock stops at the end so the simulation ends on the verdict
    bit running = 1'b1;

    initial begin
        while (running) begin
            #4 clk = ~clk;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // solver ports
    logic [1:0] stripe_id = 2'd1;
    logic cmd_valid = 1'b0;
    logic [2:0] cmd = 3'd0;
    logic [27:0] bounds = 28'd0;
    wire done;
    wire [25:0] summary;
    logic [1:0] cfg_passes = 2'd3;
    logic [6:0] cfg_margin = 7'd8;
    logic cfg_tolerance = 1'b1;
    logic row_ready = 1'b0;
    logic row_bank = 1'b0;
    logic [10:0] row_tag = 11'd0;
    wire bank_release;
    wire solver_idle;
    wire cl_men;
    wire [8:0] cl_addr;
    logic [31:0] cl_rdata;
    wire cr_men;
    wire [8:0] cr_addr;
    logic [31:0] cr_rdata;
    wire ml_a_men;
    wire [8:0] ml_a_addr;
    logic [15:0] ml_a_rdata;
    wire ml_b_men;
    wire [8:0] ml_b_addr;
    wire [15:0] ml_b_wdata;
    wire mr_a_men;
    wire [8:0] mr_a_addr;
    logic [15:0] mr_a_rdata;
    wire mr_b_men;
    wire [8:0] mr_b_addr;
    wire [15:0] mr_b_wdata;
    logic smw_valid = 1'b0;
    logic smw_op = 1'b0;
    logic [8:0] smw_addr = 9'd0;
    logic [5:0] smw_e1 = 6'd0;
    wire smw_rvalid;
    wire [7:0] smw_rdata;
    logic sme_valid = 1'b0;
    logic sme_op = 1'b0;
    logic [8:0] sme_addr = 9'd0;
    logic [5:0] sme_cd = 6'd0;
    wire sme_rvalid;
    wire [6:0] sme_rdata;
    wire ms_valid;
    logic ms_ready = 1'b1;
    wire [63:0] ms_data;
    wire [10:0] ms_row;
    wire [10:0] ms_col;
    wire fifo_empty;

    lrc_solver #(
        .D(D)
    ) dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .stripe_id(stripe_id),
        .cmd_valid(cmd_valid),
        .cmd(cmd),
        .bounds(bounds),
        .done(done),
        .summary(summary),
        .cfg_passes(cfg_passes),
        .cfg_margin(cfg_margin),
        .cfg_tolerance(cfg_tolerance),
        .row_ready(row_ready),
        .row_bank(row_bank),
        .row_tag(row_tag),
        .bank_release(bank_release),
        .solver_idle(solver_idle),
        .cl_men(cl_men),
        .cl_addr(cl_addr),
        .cl_rdata(cl_rdata),
        .cr_men(cr_men),
        .cr_addr(cr_addr),
        .cr_rdata(cr_rdata),
        .ml_a_men(ml_a_men),
        .ml_a_addr(ml_a_addr),
        .ml_a_rdata(ml_a_rdata),
        .ml_b_men(ml_b_men),
        .ml_b_addr(ml_b_addr),
        .ml_b_wdata(ml_b_wdata),
        .mr_a_men(mr_a_men),
        .mr_a_addr(mr_a_addr),
        .mr_a_rdata(mr_a_rdata),
        .mr_b_men(mr_b_men),
        .mr_b_addr(mr_b_addr),
        .mr_b_wdata(mr_b_wdata),
        .smw_valid(smw_valid),
        .smw_op(smw_op),
        .smw_addr(smw_addr),
        .smw_e1(smw_e1),
        .smw_rvalid(smw_rvalid),
        .smw_rdata(smw_rdata),
        .sme_valid(sme_valid),
        .sme_op(sme_op),
        .sme_addr(sme_addr),
        .sme_cd(sme_cd),
        .sme_rvalid(sme_rvalid),
        .sme_rdata(sme_rdata),
        .ms_valid(ms_valid),
        .ms_ready(ms_ready),
        .ms_data(ms_data),
        .ms_row(ms_row),
        .ms_col(ms_col),
        .fifo_empty(fifo_empty)
    );

    // memories with the wrapper timing, read data two cycles after the request
    logic [31:0] cl_mem [512];
    logic [31:0] cr_mem [512];
    logic [15:0] ml_mem [512];
    logic [15:0] mr_mem [512];
    logic [31:0] cl_q;
    logic [31:0] cr_q;
    logic [15:0] ml_q;
    logic [15:0] mr_q;
    int left_races = 0;
    int right_races = 0;

    always @(posedge clk) begin
        cl_rdata <= cl_q;
        cr_rdata <= cr_q;
        ml_a_rdata <= ml_q;
        mr_a_rdata <= mr_q;
        if (cl_men) begin
            cl_q <= cl_mem[cl_addr];
        end
        if (cr_men) begin
            cr_q <= cr_mem[cr_addr];
        end
        // a read and a write of one address on the same edge return garbage
        if (ml_a_men) begin
            if (ml_b_men && ml_b_addr == ml_a_addr) begin
                ml_q <= 16'(next_random());
                left_races <= left_races + 1;
            end else begin
                ml_q <= ml_mem[ml_a_addr];
            end
        end
        if (mr_a_men) begin
            if (mr_b_men && mr_b_addr == mr_a_addr) begin
                mr_q <= 16'(next_random());
                right_races <= right_races + 1;
            end else begin
                mr_q <= mr_mem[mr_a_addr];
            end
        end
        if (ml_b_men) begin
            ml_mem[ml_b_addr] <= ml_b_wdata;
        end
        if (mr_b_men) begin
            mr_mem[mr_b_addr] <= mr_b_wdata;
        end
    end

    // reference state of one row
    int d1 [W];
    int c1 [W];
    int d2 [W];
    int c2 [W];
    int e1 [W];
    int west_e1 [W];
    int state [W];
    int disparity [W];
    bit second [W];
    bit mismatch [W];
    bit claimed [W];
    int claim_d [W];
    int row_margin;
    int row_tolerance;
    int row_passes;

    // coverage
    int taken = 0;
    int stolen = 0;
    int lost = 0;
    int fallbacks = 0;
    int seam_valid = 0;
    int seam_failed = 0;
    int east_claims = 0;
    int unfilled = 0;
    int edge_runs = 0;
    int dead_rows = 0;

    task automatic fail(int x, bit reason);
        if (!second[x] && c2[x] != 127 && c2[x] <= c1[x] + row_margin) begin
            state[x] = PENDING;
            disparity[x] = d2[x];
            second[x] = 1;
            fallbacks++;
        end else begin
            state[x] = INVALID;
        end
        mismatch[x] = reason;
    endtask

    task automatic reference_pass(bit confirm);
        for (int x = 0; x < W; x++) begin
            int r;
            int own_distance;
            if (state[x] == INVALID || state[x] == SEAM || disparity[x] > x) begin
                continue;
            end
            r = x - disparity[x];
            own_distance = distance(disparity[x], e1[r]);
            if (state[x] == VALID) begin
                if (!(claimed[r] && claim_d[r] == disparity[x])) begin
                    lost++;
                    fail(x, 0);
                end
            end else if (own_distance > row_tolerance) begin
                fail(x, 1);
            end else if (confirm) begin
                fail(x, 0);
            end else if (!claimed[r] || own_distance < distance(claim_d[r], e1[r])) begin
                if (claimed[r]) begin
                    stolen++;
                end
                taken++;
                claimed[r] = 1;
                claim_d[r] = disparity[x];
                state[x] = VALID;
            end else begin
                fail(x, 0);
            end
        end
    endtask

    task automatic reference_check(int x, int e);
        if (state[x] == PENDING && disparity[x] > x) begin
            if (distance(disparity[x], e) <= row_tolerance) begin
                state[x] = SEAM;
                seam_valid++;
            end else begin
                seam_failed++;
                fail(x, 1);
            end
        end
    endtask

    function automatic bit left_valid(int x);
        return state[x] == VALID || state[x] == SEAM;
    endfunction

    function automatic logic [25:0] reference_summary();
        logic [25:0] s = 26'd0;
        for (int x = W - 1; x >= 0; x--) begin
            if (left_valid(x)) begin
                if (!s[0]) begin
                    s[12:7] = 6'(disparity[x]);
                end
                s[0] = 1'b1;
                s[6:1] = 6'(disparity[x]);
            end
            if (claimed[x]) begin
                if (!s[13]) begin
                    s[25:20] = 6'(e1[x]);
                end
                s[13] = 1'b1;
                s[19:14] = 6'(e1[x]);
            end
        end
        return s;
    endfunction

    // fill of an invalid entry from the nearest valid entries of the same map
    function automatic logic [7:0] reference_entry(bit right, int x, int label, logic [27:0] b);
        int west = -1;
        int east = -1;
        int value;
        for (int i = x - 1; i >= 0; i--) begin
            if (right ? claimed[i] : left_valid(i)) begin
                west = right ? e1[i] : disparity[i];
                break;
            end
        end
        for (int i = x + 1; i < W; i++) begin
            if (right ? claimed[i] : left_valid(i)) begin
                east = right ? e1[i] : disparity[i];
                break;
            end
        end
        if (west < 0 && (right ? b[20] : b[6])) begin
            west = right ? int'(b[19:14]) : int'(b[5:0]);
        end
        if (east < 0 && (right ? b[27] : b[13])) begin
            east = right ? int'(b[26:21]) : int'(b[12:7]);
        end
        if (west < 0 && east < 0) begin
            unfilled++;
            return 8'hc0;
        end
        if (west < 0) begin
            value = east;
        end else if (east < 0) begin
            value = west;
        end else begin
            value = west < east ? west : east;
        end
        return {2'(label), 6'(value)};
    endfunction

    // expected map words
    typedef struct packed {
        logic [10:0] col;
        logic [10:0] row;
        logic [63:0] data;
    } word_t;

    word_t expected_words [$];
    int corrupt_word = -1;
    int words_expected = 0;
    int words_seen = 0;

    task automatic expect_words(logic [27:0] b, int tag);
        for (int base = 0; base < W; base += 4) begin
            word_t w;
            w.col = 11'(480 * int'(stripe_id) + base);
            w.row = 11'(tag);
            for (int k = 0; k < 4; k++) begin
                int x = base + k;
                logic [7:0] left;
                logic [7:0] right;
                if (left_valid(x)) begin
                    left = {2'd0, 6'(disparity[x])};
                end else begin
                    left = reference_entry(1'b0, x, mismatch[x] ? 2 : 1, b);
                end
                if (claimed[x]) begin
                    right = {2'd0, 6'(e1[x])};
                end else begin
                    right = reference_entry(1'b1, x, 1, b);
                end
                w.data[16 * k +: 16] = {right, left};
            end
            if (words_expected == corrupt_word) begin
                w.data[0] = !w.data[0];
            end
            words_expected++;
            expected_words.push_back(w);
        end
    endtask

    always @(posedge clk) begin
        if (rst_n && ms_valid && ms_ready) begin
            word_t w;
            checks++;
            words_seen++;
            if (expected_words.size() == 0) begin
                errors++;
                $display("ERROR cycle %0d: unexpected map word col %0d", cycle, ms_col);
            end else begin
                w = expected_words.pop_front();
                if ({ms_col, ms_row, ms_data} !== w) begin
                    errors++;
                    $display("ERROR cycle %0d: map word col %0d row %0d data %h, expected col %0d row %0d data %h",
                             cycle, ms_col, ms_row, ms_data, w.col, w.row, w.data);
                end
            end
        end
    end

    // map consumer
    int ready_mode = 0;
    int stall = 0;

    always @(posedge clk) begin
        if (ready_mode == 0) begin
            ms_ready <= 1'b1;
        end else if (ready_mode == 1) begin
            ms_ready <= chance(50);
        end else begin
            if (stall > 0) begin
                stall <= stall - 1;
                ms_ready <= 1'b0;
            end else begin
                ms_ready <= 1'b1;
                if (chance(3)) begin
                    stall <= pick(20, 200);
                end
            end
        end
    end

    // seam read responses
    typedef struct packed {
        longint due;
        logic [7:0] data;
    } reply_t;

    reply_t west_replies [$];
    reply_t east_replies [$];

    always @(posedge clk) begin
        if (rst_n && smw_rvalid) begin
            reply_t r;
            checks++;
            if (west_replies.size() == 0) begin
                errors++;
                $display("ERROR cycle %0d: unexpected west read data", cycle);
            end else begin
                r = west_replies.pop_front();
                if (r.due != cycle || r.data !== smw_rdata) begin
                    errors++;
                    $display("ERROR cycle %0d: west read %h, expected %h in cycle %0d", cycle, smw_rdata, r.data, r.due);
                end
            end
        end
        if (rst_n && sme_rvalid) begin
            reply_t r;
            checks++;
            if (east_replies.size() == 0) begin
                errors++;
                $display("ERROR cycle %0d: unexpected east read data", cycle);
            end else begin
                r = east_replies.pop_front();
                if (r.due != cycle || r.data[6:0] !== sme_rdata) begin
                    errors++;
                    $display("ERROR cycle %0d: east read %h, expected %h in cycle %0d", cycle, sme_rdata, r.data[6:0], r.due);
                end
            end
        end
    end

    // no unknown control or request
    always @(posedge clk) begin
        if (rst_n) begin
            if ($isunknown({done, ms_valid, smw_rvalid, sme_rvalid, bank_release, solver_idle, fifo_empty,
                            cl_men, cr_men, ml_a_men, ml_b_men, mr_a_men, mr_b_men})
                || (cl_men && $isunknown(cl_addr)) || (cr_men && $isunknown(cr_addr))
                || (ml_a_men && $isunknown(ml_a_addr)) || (mr_a_men && $isunknown(mr_a_addr))
                || (ml_b_men && $isunknown({ml_b_addr, ml_b_wdata}))
                || (mr_b_men && $isunknown({mr_b_addr, mr_b_wdata}))) begin
                errors++;
                $display("ERROR cycle %0d: unknown value on a control or request", cycle);
            end
        end
    end

    // give up on a broken design
    longint cycle_limit = 64'd1000000;

    always @(posedge clk) begin
        if (running && (errors >= 20 || cycle > cycle_limit)) begin
            $display("ERROR: stopped after %0d cycles with %0d errors", cycle, errors);
            $display("BENCH FAIL");
            running = 1'b0;
        end
    end

    // release and idle
    longint command_cycle = 0;
    int last_command = 0;

    int releases = 0;

    longint last_read_cycle = -1;

    always @(posedge clk) begin
        if (rst_n && ml_a_men && ml_a_addr == 9'd479 && last_command == 4) begin
            last_read_cycle <= cycle;
        end
        if (rst_n && bank_release) begin
            releases++;
            checks++;
            // the read data of the last entry is back two cycles after its request
            if (last_read_cycle < command_cycle || cycle - last_read_cycle < 2) begin
                errors++;
                $display("ERROR cycle %0d: bank released before the last entry was read", cycle);
            end
        end
    end

    // command timing
    int command_cycles_min [5];
    int command_cycles_max [5];

    always @(posedge clk) begin
        if (rst_n && cmd_valid) begin
            command_cycle <= cycle;
            last_command <= int'(cmd);
        end
        if (rst_n && done) begin
            if (int'(cycle - command_cycle) < command_cycles_min[last_command]) begin
                command_cycles_min[last_command] <= int'(cycle - command_cycle);
            end
            if (int'(cycle - command_cycle) > command_cycles_max[last_command]) begin
                command_cycles_max[last_command] <= int'(cycle - command_cycle);
            end
        end
    end

    task automatic run_command(int code);
        int waited = 0;
        @(negedge clk);
        cmd_valid = 1'b1;
        cmd = 3'(code);
        @(negedge clk);
        cmd_valid = 1'b0;
        cmd = 3'd0;
        while (!done) begin
            @(negedge clk);
            waited++;
            if (waited > 20000) begin
                errors++;
                $display("ERROR: command %0d never finished", code);
                break;
            end
        end
    endtask

    // seam accesses, issued like the seam resolver would, plus bursts on a few addresses
    task automatic seam_step(int kind);
        int west_count = pick(40, 120);
        int east_count = pick(40, 120);
        int west_sweep = 0;
        int east_sweep = W - D;
        int west_gap = 0;
        int east_gap = 0;
        int pool [3];
        int east_pool [3];
        for (int i = 0; i < 3; i++) begin
            pool[i] = pick(0, D - 1);
            east_pool[i] = pick(W - D, W - 1);
        end
        while (west_count > 0 || east_count > 0) begin
            @(negedge clk);
            smw_valid = 1'b0;
            sme_valid = 1'b0;
            if (west_count > 0 && west_gap > 0) begin
                west_gap--;
            end else if (west_count > 0) begin
                int x;
                bit check;
                int e;
                if (west_sweep < D && chance(60)) begin
                    x = west_sweep;
                    west_sweep++;
                    check = state[x] == PENDING && disparity[x] > x && chance(85);
                end else begin
                    x = chance(80) ? pool[pick(0, 2)] : pick(0, W - 1);
                    check = chance(50);
                end
                if (kind == 1 || (kind == 2 && x < 24)) begin
                    e = disparity[x] + 5;
                end else begin
                    e = chance(60) ? west_e1[x] : pick(0, D - 1);
                end
                smw_valid = 1'b1;
                smw_op = check;
                smw_addr = 9'(x);
                smw_e1 = 6'(e);
                if (check) begin
                    reference_check(x, e);
                end else begin
                    reply_t r;
                    r.due = cycle + 3;
                    r.data = {2'(state[x]), 6'(disparity[x])};
                    west_replies.push_back(r);
                end
                west_count--;
                west_gap = chance(60) ? 0 : pick(1, 3);
            end
            if (east_count > 0 && east_gap > 0) begin
                east_gap--;
            end else if (east_count > 0) begin
                int r;
                bit claim;
                int cd;
                if (east_sweep < W && chance(60)) begin
                    r = east_sweep;
                    east_sweep++;
                    claim = kind == 0 && !claimed[r] && chance(40);
                end else begin
                    r = chance(80) ? east_pool[pick(0, 2)] : pick(0, W - 1);
                    claim = kind == 0 && chance(40);
                end
                cd = pick(W - r, D - 1);
                if (W - r > D - 1) begin
                    cd = pick(0, D - 1);
                end
                sme_valid = 1'b1;
                sme_op = claim;
                sme_addr = 9'(r);
                sme_cd = 6'(cd);
                if (claim) begin
                    claimed[r] = 1;
                    claim_d[r] = cd;
                    east_claims++;
                end else begin
                    reply_t reply;
                    reply.due = cycle + 3;
                    reply.data = {1'b0, 1'(claimed[r]), 6'(e1[r])};
                    east_replies.push_back(reply);
                end
                east_count--;
                east_gap = chance(60) ? 0 : pick(1, 3);
            end
        end
        @(negedge clk);
        smw_valid = 1'b0;
        sme_valid = 1'b0;
        repeat (pick(0, 3)) @(negedge clk);
    endtask

    // candidate rows
    function automatic int highest(int x);
        int column = 480 * int'(stripe_id) + x;
        return column < D - 1 ? column : D - 1;
    endfunction

    task automatic candidates(int x, int d, bit lonely);
        d1[x] = clip(d, 0, highest(x));
        c1[x] = pick(0, 100);
        if (highest(x) == 0) begin
            d2[x] = d1[x];
            c2[x] = 127;
        end else begin
            d2[x] = pick(0, highest(x));
            if (d2[x] == d1[x]) begin
                d2[x] = d1[x] == 0 ? 1 : d1[x] - 1;
            end
            c2[x] = lonely || chance(20) ? 127 : clip(c1[x] + pick(0, 16), c1[x], 120);
        end
    endtask

    task automatic set_e1(int x, int d, int noise);
        if (x - d >= 0) begin
            e1[x - d] = clip(d + noise, 0, D - 1);
        end
    endtask

    task automatic make_row(int kind);
        int x = 0;
        for (int i = 0; i < W; i++) begin
            e1[i] = pick(0, D - 1);
            west_e1[i] = pick(0, D - 1);
        end
        while (x < W) begin
            int segment = pick(0, 5);
            int length;
            int d0;
            if (x < D && chance(40)) begin
                segment = 5;
            end
            if (kind == 1) begin
                segment = 6;
            end
            if (kind == 2 && (x < 24 || x >= W - 24)) begin
                segment = 6;
            end
            case (segment)
                0: begin
                    length = pick(4, 20);
                    d0 = pick(0, D - 1);
                    for (int i = x; i < x + length && i < W; i++) begin
                        candidates(i, d0, 1'b0);
                        set_e1(i, d1[i], chance(80) ? 0 : pick(-1, 1));
                    end
                end
                1: begin
                    // slant of one per column, so every pixel of the run has the same partner
                    length = pick(2, 6);
                    d0 = pick(0, D - 1 - length);
                    for (int i = x; i < x + length && i < W; i++) begin
                        candidates(i, d0 + i - x, 1'b0);
                    end
                    set_e1(x, d1[x], pick(0, length - 1) + pick(-1, 1));
                end
                2: begin
                    // slant of two every second column
                    length = pick(3, 7);
                    d0 = pick(0, D - 1 - length);
                    for (int i = x; i < x + length && i < W; i++) begin
                        candidates(i, ((i - x) % 2 == 0) ? d0 + i - x : pick(0, D - 1), 1'b0);
                    end
                    set_e1(x, d1[x], pick(0, length - 1) + pick(-1, 1));
                end
                3: begin
                    length = pick(1, 10);
                    for (int i = x; i < x + length && i < W; i++) begin
                        candidates(i, pick(0, D - 1), 1'b0);
                    end
                end
                4: begin
                    length = pick(2, 12);
                    for (int i = x; i < x + length && i < W; i++) begin
                        candidates(i, pick(0, D - 1), 1'b0);
                        set_e1(i, d1[i], chance(50) ? 0 : pick(-2, 2));
                        if (x - d2[i] >= 0 && chance(50)) begin
                            set_e1(i, d2[i], pick(-1, 1));
                        end
                    end
                end
                5: begin
                    // pixels whose partner lies in the west stripe
                    length = pick(1, 6);
                    for (int i = x; i < x + length && i < W; i++) begin
                        candidates(i, pick(i + 1, D - 1), 1'b0);
                        west_e1[i] = clip(d1[i] + (chance(70) ? 0 : pick(-3, 3)), 0, D - 1);
                    end
                end
                default: begin
                    // no pixel of the run can become valid
                    length = pick(4, 30);
                    for (int i = x; i < x + length && i < W; i++) begin
                        candidates(i, pick(0, D - 1), 1'b1);
                    end
                end
            endcase
            x += length;
        end
        if (kind == 1) begin
            // every partner inconsistent and no second candidate
            for (int i = 0; i < W; i++) begin
                d1[i] = clip(d1[i], 0, 30);
                c2[i] = 127;
                e1[i] = 40;
            end
        end
        if (kind == 2) begin
            // the same for runs at both edges of both maps
            for (int i = 0; i < W; i++) begin
                if (i < 24 || i >= W - 24) begin
                    d1[i] = clip(d1[i], 0, 30);
                    c2[i] = 127;
                    if (i - d1[i] >= 0) begin
                        e1[i - d1[i]] = 40;
                    end
                end else if (i < 24 + D) begin
                    d1[i] = clip(d1[i], 0, i - 24);
                    d2[i] = clip(d2[i], 0, i - 24);
                end
            end
        end
        for (int i = 0; i < W; i++) begin
            cl_mem[i] = {6'd0, 7'(c2[i]), 6'(d2[i]), 7'(c1[i]), 6'(d1[i])};
            cr_mem[i] = {6'd0, 7'(pick(0, 120)), 6'(pick(0, D - 1)), 7'(pick(0, 120)), 6'(e1[i])};
        end
    endtask

    // one row
    task automatic run_row(int kind, int tag);
        logic [27:0] b;
        logic [25:0] expected;
        int row_start_releases = releases;
        make_row(kind);
        if (kind == 1) begin
            dead_rows++;
        end
        if (kind == 2) begin
            edge_runs++;
        end
        while (!solver_idle) begin
            @(negedge clk);
        end
        @(negedge clk);
        row_tag = 11'(tag);
        row_bank = !row_bank;
        row_ready = 1'b1;
        cfg_passes = 2'(pick(0, 3));
        cfg_margin = chance(10) ? 7'd127 : 7'(pick(0, 14));
        cfg_tolerance = chance(75);
        @(negedge clk);
        row_passes = cfg_passes == 2'd3 ? 3 : 2;
        row_margin = int'(cfg_margin);
        row_tolerance = int'(cfg_tolerance);
        for (int x = 0; x < W; x++) begin
            state[x] = PENDING;
            disparity[x] = d1[x];
            second[x] = 0;
            mismatch[x] = 1;
            claimed[x] = 0;
            claim_d[x] = 0;
        end
        for (int p = 1; p <= row_passes; p++) begin
            run_command(p == row_passes ? 2 : 1);
            row_ready = 1'b0;
            // settings of a running row must be ignored
            cfg_passes = 2'(pick(0, 3));
            cfg_margin = 7'(pick(0, 127));
            cfg_tolerance = chance(50);
            reference_pass(p == row_passes);
            seam_step(kind);
        end
        run_command(3);
        expected = reference_summary();
        checks++;
        if (summary !== expected) begin
            errors++;
            $display("ERROR row %0d: summary %h, expected %h", tag, summary, expected);
        end
        b = {1'(chance(70)), 6'(pick(0, D - 1)), 1'(chance(70)), 6'(pick(0, D - 1)),
             1'(chance(70)), 6'(pick(0, D - 1)), 1'(chance(70)), 6'(pick(0, D - 1))};
        if (kind == 1 && chance(60)) begin
            b = 28'd0;
        end
        if (kind == 2) begin
            b[6] = 1'b0;
            b[20] = 1'b0;
        end
        bounds = b;
        expect_words(b, tag);
        run_command(4);
        bounds = 28'd0;
        checks++;
        if (releases != row_start_releases + 1) begin
            errors++;
            $display("ERROR row %0d: %0d bank releases", tag, releases - row_start_releases);
        end
        @(negedge clk);
        checks++;
        if (!solver_idle) begin
            errors++;
            $display("ERROR row %0d: solver not idle after the output pass", tag);
        end
    endtask

    // solver idle is high only before the first command of a row
    bit in_row = 1'b0;

    always @(posedge clk) begin
        if (rst_n && cmd_valid) begin
            checks++;
            if (solver_idle !== !in_row) begin
                errors++;
                $display("ERROR cycle %0d: solver idle %0d at command %0d", cycle, solver_idle, cmd);
            end
            in_row <= 1'b1;
        end
        if (rst_n && done && cmd == 3'd0 && last_command == 4) begin
            in_row <= 1'b0;
        end
    end

    // coverage of the bypass paths
    int loop_near1 = 0;
    int loop_near2 = 0;
    int seam_matches = 0;
    int silent_writes = 0;
    int partner_cand_skipped = 0;
    int partner_map_skipped = 0;

    always @(posedge clk) begin
        if (dut.update.live && dut.update.hit1) begin
            loop_near1++;
        end
        if (dut.update.live && dut.update.hit2) begin
            loop_near2++;
        end
        if (dut.seam.west_stage[3] && (dut.seam.match1 || dut.seam.match2 || dut.seam.match3)) begin
            seam_matches++;
        end
        if (rst_n && dut.loop_write && !ml_b_men) begin
            silent_writes++;
        end
        if (rst_n && dut.loop_read && !cr_men) begin
            partner_cand_skipped++;
        end
        if (rst_n && dut.loop_read && !mr_a_men) begin
            partner_map_skipped++;
        end
    end

    initial begin
        static int rows = 16;
        static int seed = 1;
        static int stripe = 1;
        static int tag = 0;
        void'($value$plusargs("rows=%d", rows));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("stripe=%d", stripe));
        void'($value$plusargs("corrupt=%d", corrupt_word));
        rng = 32'h9e37_79b9 ^ (32'(seed) * 32'h85eb_ca6b);
        stripe_id = 2'(stripe);
        cycle_limit = 64'(rows) * 64'd12000 + 64'd20000;
        for (int i = 0; i < 5; i++) begin
            command_cycles_min[i] = 1 << 30;
            command_cycles_max[i] = 0;
        end
        for (int i = 0; i < 512; i++) begin
            ml_mem[i] = 16'(next_random());
            mr_mem[i] = 16'(next_random());
            cl_mem[i] = next_random();
            cr_mem[i] = next_random();
        end
        cl_q = 32'd0;
        cr_q = 32'd0;
        ml_q = 16'd0;
        mr_q = 16'd0;
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        // the first row may arrive before the right map is cleared
        repeat (pick(2, 40)) @(negedge clk);
        for (int row = 0; row < rows; row++) begin
            int kind;
            kind = 0;
            if (row % 7 == 3) begin
                kind = 1;
            end else if (row % 5 == 2) begin
                kind = 2;
            end
            ready_mode = row < 2 ? 0 : pick(0, 2);
            run_row(kind, tag);
            tag = chance(15) ? 0 : tag + 1;
        end
        ready_mode = 0;
        while (expected_words.size() != 0 || !fifo_empty) begin
            @(negedge clk);
        end
        repeat (10) @(negedge clk);
        checks++;
        if (words_seen != words_expected) begin
            errors++;
            $display("ERROR: %0d map words, expected %0d", words_seen, words_expected);
        end
        $display("coverage taken %0d stolen %0d lost %0d fallbacks %0d seam_valid %0d seam_failed %0d east_claims %0d",
                 taken, stolen, lost, fallbacks, seam_valid, seam_failed, east_claims);
        $display("coverage unfilled %0d edge_rows %0d dead_rows %0d loop_bypass1 %0d loop_bypass2 %0d seam_bypass %0d races %0d %0d",
                 unfilled, edge_runs, dead_rows, loop_near1, loop_near2, seam_matches, left_races, right_races);
        $display("coverage silent_writes %0d partner_reads_skipped %0d %0d",
                 silent_writes, partner_cand_skipped, partner_map_skipped);
        $display("cycles claim %0d..%0d confirm %0d..%0d label %0d..%0d output %0d..%0d",
                 command_cycles_min[1], command_cycles_max[1], command_cycles_min[2], command_cycles_max[2],
                 command_cycles_min[3], command_cycles_max[3], command_cycles_min[4], command_cycles_max[4]);
        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        running = 1'b0;
    end

endmodule
