module lrc_solver #(
    parameter D = 48
) (
    input clk,
    input rst_n,
    input scan_en,
    input [1:0] stripe_id,
    input cmd_valid,
    input [2:0] cmd,
    input [27:0] bounds,
    output done,
    output [25:0] summary,
    input [1:0] cfg_passes,
    input [6:0] cfg_margin,
    input cfg_tolerance,
    input row_ready,
    input row_bank,
    input [10:0] row_tag,
    output bank_release,
    output solver_idle,
    output cl_men,
    output [8:0] cl_addr,
    input [31:0] cl_rdata,
    output cr_men,
    output [8:0] cr_addr,
    input [31:0] cr_rdata,
    output ml_a_men,
    output [8:0] ml_a_addr,
    input [15:0] ml_a_rdata,
    output ml_b_men,
    output [8:0] ml_b_addr,
    output [15:0] ml_b_wdata,
    output mr_a_men,
    output [8:0] mr_a_addr,
    input [15:0] mr_a_rdata,
    output mr_b_men,
    output [8:0] mr_b_addr,
    output [15:0] mr_b_wdata,
    input smw_valid,
    input smw_op,
    input [8:0] smw_addr,
    input [5:0] smw_e1,
    output smw_rvalid,
    output [7:0] smw_rdata,
    input sme_valid,
    input sme_op,
    input [8:0] sme_addr,
    input [5:0] sme_cd,
    output sme_rvalid,
    output [6:0] sme_rdata,
    output ms_valid,
    input ms_ready,
    output [63:0] ms_data,
    output [10:0] ms_row,
    output [10:0] ms_col,
    output fifo_empty
);

    localparam CLAIM = 3'd1;
    localparam CONFIRM = 3'd2;
    localparam LABEL = 3'd3;
    localparam OUTPUT = 3'd4;
    localparam [8:0] LAST = 9'd479;
    localparam FIFO_BITS = 3;

    wire seam_busy;
    wire room;

    // command
    reg [2:0] mode;
    reg waiting;
    reg first_pass;
    reg row_active;
    reg [10:0] row_number;
    reg [6:0] margin;
    reg tolerance;
    reg three_passes;
    reg [1:0] claim_count;
    reg done_pulse;
    reg release_pulse;

    reg scan_more;
    reg [8:0] scan_next;
    reg scan_issue;
    reg [4:1] stage_valid;
    reg [8:0] stage_pixel1;
    reg [8:0] stage_pixel2;
    reg [8:0] stage_pixel3;
    reg [8:0] stage_pixel4;

    reg init_on;
    reg [8:0] init_addr;

    wire known_cmd = cmd == CLAIM || cmd == CONFIRM || cmd == LABEL || cmd == OUTPUT;
    wire accept = cmd_valid && known_cmd && mode == 3'd0;
    wire new_row = accept && cmd == CLAIM && !row_active;
    wire can_start = !seam_busy && !init_on && !smw_valid && !sme_valid;
    wire begin_scan = (accept || waiting) && can_start;

    wire loop_mode = mode == CLAIM || mode == CONFIRM;
    wire label_mode = mode == LABEL;
    wire output_mode = mode == OUTPUT;

    wire issue = scan_more && (!output_mode || scan_next[1:0] != 2'd0 || room);
    wire [8:0] scan_end = label_mode ? 9'd0 : LAST;
    wire [8:0] scan_step = label_mode ? scan_next - 1'b1 : scan_next + 1'b1;

    wire finishing = mode != 3'd0 && !waiting && !scan_more && !scan_issue && stage_valid == 4'b1000;

    // solver branch, shut while there is no row and no command
    wire branch_open = cmd_valid || row_active || mode != 3'd0;
    wire solver_clk;

    lrc_clock_gate u_branch_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(branch_open),
        .scan_en(scan_en),
        .gclk(solver_clk)
    );

    // command
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode <= 3'd0;
            waiting <= 1'b0;
            row_active <= 1'b0;
            done_pulse <= 1'b0;
            scan_more <= 1'b0;
        end else begin
            done_pulse <= finishing;
            if (accept) begin
                mode <= cmd;
            end else if (finishing) begin
                mode <= 3'd0;
            end
            if (new_row) begin
                row_active <= 1'b1;
            end else if (finishing && output_mode) begin
                row_active <= 1'b0;
            end
            if (begin_scan) begin
                waiting <= 1'b0;
                scan_more <= 1'b1;
            end else if (accept) begin
                waiting <= 1'b1;
            end
            if (issue && scan_next == scan_end) begin
                scan_more <= 1'b0;
            end
        end
    end

    always @(posedge solver_clk or negedge rst_n) begin
        if (!rst_n) begin
            first_pass <= 1'b0;
            claim_count <= 2'd0;
            scan_next <= 9'd0;
        end else begin
            if (accept) begin
                first_pass <= new_row;
                scan_next <= cmd == LABEL ? LAST : 9'd0;
            end
            if (issue) begin
                scan_next <= scan_step;
            end
            if (new_row) begin
                claim_count <= 2'd1;
            end else if (accept && cmd == CLAIM) begin
                claim_count <= claim_count + 1'b1;
            end
        end
    end

    // row settings
    wire row_open = cmd_valid && !row_active;
    wire row_clk;

    lrc_clock_gate u_row_gate (
        .clk(solver_clk),
        .rst_n(rst_n),
        .enable(row_open),
        .scan_en(scan_en),
        .gclk(row_clk)
    );

    always @(posedge row_clk) begin
        if (new_row) begin
            row_number <= row_tag;
            margin <= cfg_margin;
            tolerance <= cfg_tolerance;
            three_passes <= cfg_passes == 2'd3;
        end
    end

    // right map clear after reset
    // the labelling pass leaves every claim of a row empty for the next row, but the first row
    // after reset would see whatever power-up or the memory test left in the map
    wire clear_clk;

    lrc_clock_gate u_clear_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(init_on),
        .scan_en(scan_en),
        .gclk(clear_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_on <= 1'b1;
        end else if (init_on && init_addr == LAST) begin
            init_on <= 1'b0;
        end
    end

    always @(posedge clear_clk or negedge rst_n) begin
        if (!rst_n) begin
            init_addr <= 9'd0;
        end else if (init_on) begin
            init_addr <= init_addr + 1'b1;
        end
    end

    // read ports
    reg left_map_read;
    reg left_cand_read;
    reg right_map_read;
    reg right_cand_read;
    reg [8:0] left_addr;
    reg [8:0] right_addr;

    wire read_left_map = !(mode == CLAIM && first_pass);
    wire read_right = label_mode || output_mode;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            left_map_read <= 1'b0;
            left_cand_read <= 1'b0;
            right_map_read <= 1'b0;
            right_cand_read <= 1'b0;
            scan_issue <= 1'b0;
        end else begin
            left_map_read <= (issue && read_left_map) || smw_valid;
            left_cand_read <= (issue && loop_mode) || (smw_valid && smw_op);
            right_map_read <= (issue && read_right) || (sme_valid && !sme_op);
            right_cand_read <= (issue && label_mode) || (sme_valid && !sme_op);
            scan_issue <= issue;
        end
    end

    wire address_open = scan_more || smw_valid || sme_valid;
    wire address_clk;

    lrc_clock_gate u_address_gate (
        .clk(solver_clk),
        .rst_n(rst_n),
        .enable(address_open),
        .scan_en(scan_en),
        .gclk(address_clk)
    );

    always @(posedge address_clk) begin
        if (issue) begin
            left_addr <= scan_next;
        end else if (smw_valid) begin
            left_addr <= smw_addr;
        end
        if (issue) begin
            right_addr <= scan_next;
        end else if (sme_valid) begin
            right_addr <= sme_addr;
        end
    end

    // scan pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 4'd0;
        end else begin
            stage_valid <= {stage_valid[3:1], scan_issue};
        end
    end

    wire stage_open = scan_issue || stage_valid[1] || stage_valid[2] || stage_valid[3];
    wire stage_clk;

    lrc_clock_gate u_stage_gate (
        .clk(solver_clk),
        .rst_n(rst_n),
        .enable(stage_open),
        .scan_en(scan_en),
        .gclk(stage_clk)
    );

    always @(posedge stage_clk) begin
        stage_pixel1 <= left_addr;
        stage_pixel2 <= stage_pixel1;
        stage_pixel3 <= stage_pixel2;
        stage_pixel4 <= stage_pixel3;
    end

    // claim and confirm passes
    wire [8:0] partner;
    wire partner_map;
    wire partner_cand;
    wire loop_left_we;
    wire [9:0] loop_left_wdata;
    wire loop_right_we;
    wire [8:0] loop_right_addr;
    wire [15:0] loop_right_wdata;
    wire loop_read = loop_mode && stage_valid[2];
    wire loop_write = loop_mode && stage_valid[4];

    lrc_solver_update update (
        .clk(clk),
        .branch_clk(solver_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .confirm(mode == CONFIRM),
        .first_pass(first_pass),
        .margin(margin),
        .tolerance(tolerance),
        .pixel(stage_pixel2),
        .left_entry(ml_a_rdata),
        .left_cand(cl_rdata[25:0]),
        .partner(partner),
        .partner_map(partner_map),
        .partner_cand(partner_cand),
        .read_valid(loop_read),
        .check_valid(loop_mode && stage_valid[3]),
        .decide_valid(loop_write),
        .right_entry(mr_a_rdata),
        .right_e1(cr_rdata[5:0]),
        .left_we(loop_left_we),
        .left_wdata(loop_left_wdata),
        .right_we(loop_right_we),
        .right_addr(loop_right_addr),
        .right_wdata(loop_right_wdata)
    );

    // seam accesses
    wire seam_left_we;
    wire [8:0] seam_left_addr;
    wire [9:0] seam_left_wdata;
    wire seam_right_we;
    wire [8:0] seam_right_addr;
    wire [15:0] seam_right_wdata;

    lrc_solver_seam seam (
        .clk(clk),
        .branch_clk(solver_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .margin(margin),
        .tolerance(tolerance),
        .west_valid(smw_valid),
        .west_op(smw_op),
        .west_addr(smw_addr),
        .west_e1(smw_e1),
        .west_rvalid(smw_rvalid),
        .west_rdata(smw_rdata),
        .east_valid(sme_valid),
        .east_op(sme_op),
        .east_addr(sme_addr),
        .east_cd(sme_cd),
        .east_rvalid(sme_rvalid),
        .east_rdata(sme_rdata),
        .left_entry(ml_a_rdata[9:0]),
        .left_cand(cl_rdata[25:0]),
        .right_entry(mr_a_rdata),
        .right_e1(cr_rdata[5:0]),
        .left_we(seam_left_we),
        .left_addr(seam_left_addr),
        .left_wdata(seam_left_wdata),
        .right_we(seam_right_we),
        .right_addr(seam_right_addr),
        .right_wdata(seam_right_wdata),
        .busy(seam_busy)
    );

    // labelling pass
    wire label_we;
    wire [8:0] label_addr;
    wire [8:0] label_left_wdata;
    wire [15:0] label_right_wdata;

    wire label_entry = label_mode && stage_valid[2];
    wire label_open = (cmd_valid && cmd == LABEL) || label_entry;

    lrc_solver_label label (
        .clk(clk),
        .branch_clk(solver_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .gate_open(label_open),
        .start(accept && cmd == LABEL),
        .entry_valid(label_entry),
        .pixel(stage_pixel2),
        .left_entry(ml_a_rdata[9:0]),
        .right_entry(mr_a_rdata),
        .right_e1(cr_rdata[5:0]),
        .write_we(label_we),
        .write_addr(label_addr),
        .left_wdata(label_left_wdata),
        .right_wdata(label_right_wdata),
        .summary(summary)
    );

    // output pass
    wire push;
    wire [85:0] push_data;
    wire [FIFO_BITS:0] free;
    wire [85:0] out_data;
    wire output_entry = output_mode && stage_valid[2];
    wire fill_open = (cmd_valid && cmd == OUTPUT) || output_entry;

    lrc_solver_output #(
        .ADDR_BITS(FIFO_BITS)
    ) out (
        .clk(clk),
        .branch_clk(solver_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .gate_open(fill_open),
        .start(accept && cmd == OUTPUT),
        .bounds(bounds),
        .stripe_id(stripe_id),
        .row_tag(row_number),
        .word_issue(issue && output_mode && scan_next[1:0] == 2'd0),
        .free(free),
        .room(room),
        .entry_valid(output_entry),
        .pixel(stage_pixel2),
        .left_entry(ml_a_rdata[8:0]),
        .right_entry(mr_a_rdata[8:0]),
        .push(push),
        .push_data(push_data)
    );

    lrc_map_fifo #(
        .WIDTH(86),
        .ADDR_BITS(FIFO_BITS)
    ) fifo (
        .clk(clk),
        .branch_clk(solver_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .push(push),
        .push_data(push_data),
        .out_valid(ms_valid),
        .out_ready(ms_ready),
        .out_data(out_data),
        .free(free),
        .empty(fifo_empty)
    );

    assign ms_col = out_data[85:75];
    assign ms_row = out_data[74:64];
    assign ms_data = out_data[63:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_pulse <= 1'b0;
        end else begin
            release_pulse <= output_entry && stage_pixel2 == LAST;
        end
    end

    // memory ports
    // the partner read and the loop writes leave the solver without a register, because the
    // loop has exactly four cycles from the left read to the writes
    assign cl_men = left_cand_read;
    assign cl_addr = left_addr;
    assign ml_a_men = left_map_read;
    assign ml_a_addr = left_addr;
    assign mr_a_men = right_map_read || (loop_read && partner_map);
    assign mr_a_addr = loop_read ? partner : right_addr;
    assign cr_men = right_cand_read || (loop_read && partner_cand);
    assign cr_addr = mr_a_addr;

    assign ml_b_men = (loop_write && loop_left_we) || label_we || seam_left_we;
    assign ml_b_addr = ({9{loop_write}} & stage_pixel4) | ({9{label_we}} & label_addr) | ({9{seam_left_we}} & seam_left_addr);
    assign ml_b_wdata = {6'd0, ({10{loop_write}} & loop_left_wdata) | ({10{label_we}} & {1'b0, label_left_wdata}) | ({10{seam_left_we}} & seam_left_wdata)};

    assign mr_b_men = loop_right_we || label_we || seam_right_we || init_on;
    assign mr_b_addr = ({9{loop_right_we}} & loop_right_addr) | ({9{label_we}} & label_addr) | ({9{seam_right_we}} & seam_right_addr) | ({9{init_on}} & init_addr);
    assign mr_b_wdata = ({16{loop_right_we}} & loop_right_wdata) | ({16{label_we}} & label_right_wdata) | ({16{seam_right_we}} & seam_right_wdata);

    assign done = done_pulse;
    assign bank_release = release_pulse;
    assign solver_idle = mode == 3'd0 && !row_active;

    wire unused_inputs = ^{row_bank, cl_rdata[31:26], cr_rdata[31:6]};

    // checks start after reset
    reg checking;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            checking <= 1'b0;
        end else begin
            checking <= 1'b1;
        end
    end

    // From a random start state rst_n and checking can both be high before any
    // reset has acted. reset_seen has an initial value instead of a reset, so
    // it is 0 there, and synthesis drops it because only the assertions read it.
    reg reset_seen = 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            reset_seen <= 1'b1;
        else
            reset_seen <= reset_seen;
    end

    // loop timing, on each update's own token from its issue to its decision
    // The left-map read of a later pass and the left candidate read are made with the issue, so
    // the token names the read; the partner reads and the writes may be left out.

    property loop_decision_distance;
        @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
        (loop_mode && $past(loop_mode && scan_issue, 4)) |->
            (loop_write && stage_pixel4 == $past(cl_addr, 4) && $past(cl_men, 4)
             && (first_pass || ($past(ml_a_men, 4) && $past(ml_a_addr, 4) == stage_pixel4)));
    endproperty

    property loop_writes_owned;
        @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
        (loop_mode && !waiting && (ml_b_men || mr_b_men)) |->
            (loop_write && $past(loop_mode && scan_issue, 4) && (!ml_b_men || ml_b_addr == stage_pixel4)
             && (!mr_b_men || (update.live && $past(loop_read && mr_a_men && cr_men, 2)
                               && $past(mr_a_addr, 2) == mr_b_addr)));
    endproperty

    // a decision that uses the partner's candidate or map entry had its read made, and no
    // suppressed read reaches a written entry
    property loop_partner_read;
        @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
        (loop_write && update.live) |->
            ((!update.decide_pending || ($past(cr_men, 2) && $past(cr_addr, 2) == update.decide_partner))
             && ((update.decide_pending && update.confirm)
                 || ($past(mr_a_men, 2) && $past(mr_a_addr, 2) == update.decide_partner)));
    endproperty

    loop_left_distance: assert property (loop_decision_distance);
    loop_every_write: assert property (loop_writes_owned);
    loop_suppressed_unused: assert property (loop_partner_read);

    // read data used only after its read
    // Labelling, output and the seam replies take their data two cycles after the read;
    // none may take what a suppressed read left on a macro's output.
    property reads_before_use;
        @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
        !((label_entry && !$past(ml_a_men && mr_a_men && cr_men, 2))
          || (output_entry && !$past(ml_a_men && mr_a_men, 2))
          || (seam.west_stage[3] && !($past(ml_a_men, 2) && (!seam.west_check[3] || $past(cl_men, 2))))
          || (seam.east_read[3] && !$past(mr_a_men && cr_men, 2))
          || (loop_write && update.live && update.decide_pending && !$past(cr_men, 2)));
    endproperty

    suppressed_read_unused: assert property (reads_before_use);

    // left writes left out
    // The first pass writes every entry. A later pass leaves out a write exactly when its data
    // equals the entry read for the same update, with no write to that address since the read.
    property first_pass_writes;
        @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
        (loop_write && first_pass) |-> (ml_b_men && ml_b_addr == stage_pixel4);
    endproperty

    property silent_write_unchanged;
        @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
        loop_write |->
            (!ml_b_men == (!first_pass && $past(ml_a_men, 4) && $past(ml_a_addr, 4) == stage_pixel4
                           && ml_b_wdata == $past(ml_a_rdata, 2)
                           && !($past(ml_b_men, 1) && $past(ml_b_addr, 1) == stage_pixel4)
                           && !($past(ml_b_men, 2) && $past(ml_b_addr, 2) == stage_pixel4)
                           && !($past(ml_b_men, 3) && $past(ml_b_addr, 3) == stage_pixel4)
                           && !($past(ml_b_men, 4) && $past(ml_b_addr, 4) == stage_pixel4)));
    endproperty

    first_pass_write: assert property (first_pass_writes);
    silent_write_equal: assert property (silent_write_unchanged);

    // command order
    property commands_when_free;
        @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
        cmd_valid |-> (known_cmd && mode == 3'd0);
    endproperty

    property row_starts_ready;
        @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
        (cmd_valid && !row_active) |-> (cmd == CLAIM && row_ready);
    endproperty

    property confirm_after_claims;
        @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
        (cmd_valid && cmd == CONFIRM) |-> (row_active && claim_count == (three_passes ? 2'd2 : 2'd1));
    endproperty

    property seam_between_commands;
        @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
        (smw_valid || sme_valid) |-> (mode == 3'd0 && row_active);
    endproperty

    property candidates_in_range;
        @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
        (loop_read && first_pass) |-> (cl_rdata[5:0] < D && cl_rdata[18:13] < D);
    endproperty

    // clock gates shut only without work
    property branch_without_work;
        @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
        !u_branch_gate.enable |-> !(cmd_valid || scan_more || scan_issue || stage_valid != 4'd0 || smw_valid || sme_valid
                                    || seam_busy || update.hold1_we || fifo.push);
    endproperty

    property scan_gates_without_work;
        @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
        !((!u_row_gate.enable && new_row)
          || (!u_address_gate.enable && (issue || smw_valid || sme_valid))
          || (!u_stage_gate.enable && (scan_issue || stage_valid[3:1] != 3'd0))
          || (!u_clear_gate.enable && init_on));
    endproperty

    property loop_gates_without_work;
        @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
        !((!update.u_check_gate.enable && loop_mode && stage_valid[2])
          || (!update.u_decide_gate.enable && loop_mode && stage_valid[3])
          || (!update.u_hold_gate.enable && (loop_write || update.hold1_we)));
    endproperty

    property pass_gates_without_work;
        @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
        !((!label.u_label_gate.enable && ((accept && cmd == LABEL) || (label_mode && stage_valid[2])))
          || (!out.u_fill_gate.enable && ((accept && cmd == OUTPUT) || (output_mode && stage_valid[2]))));
    endproperty

    property seam_gate_without_work;
        @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
        !seam.u_seam_gate.enable |-> !(smw_valid || seam.west_stage[2:1] != 2'd0 || seam.west_check[3] || seam.write_we
                                       || seam.old1_we || (sme_valid && sme_op));
    endproperty

    property slot_gates_without_work;
        @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
        fifo.push |-> (fifo.slot_open[fifo.write_ptr[FIFO_BITS-1:0]] && $onehot(fifo.slot_open));
    endproperty

    branch_shut_idle: assert property (branch_without_work);
    scan_gates_idle: assert property (scan_gates_without_work);
    loop_gates_idle: assert property (loop_gates_without_work);
    pass_gates_idle: assert property (pass_gates_without_work);
    seam_gate_idle: assert property (seam_gate_without_work);
    slot_gates_idle: assert property (slot_gates_without_work);

    command_free: assert property (commands_when_free);
    row_start: assert property (row_starts_ready);
    confirm_order: assert property (confirm_after_claims);
    seam_order: assert property (seam_between_commands);
    candidate_range: assert property (candidates_in_range);

endmodule
