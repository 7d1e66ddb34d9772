module lrc_top_seam_lane #(
  parameter D = 48
) (
  input            clk,
  input            rst_n,
  input            scan_en,
  input            tolerance,

  input            start,
  input            read_issue,
  input            check,
  input      [5:0] read_index,
  input            left_slot_valid,
  input      [5:0] left_slot,
  input            right_slot_valid,
  input      [5:0] right_slot,
  output           arrived,

  output reg       smw_valid,
  output reg       smw_op,
  output reg [8:0] smw_addr,
  output reg [5:0] smw_e1,
  input            smw_rvalid,
  input      [7:0] smw_rdata,

  output reg       sme_valid,
  output reg       sme_op,
  output reg [8:0] sme_addr,
  output reg [5:0] sme_cd,
  input            sme_rvalid,
  input      [6:0] sme_rdata
);

  localparam STRIPE = 480;
  localparam SPAN   = D - 1;
  localparam [8:0] BASE = STRIPE - SPAN;

  localparam [5:0] SPAN_LIMIT = SPAN;
  localparam [6:0] SPAN_REACH = SPAN;

  localparam [1:0] PENDING       = 2'd0;
  localparam [1:0] VALID         = 2'd1;
  localparam [1:0] VALID_BY_SEAM = 2'd2;

  // the east stripe's first left pixels and the west stripe's last right pixels
  reg [1:0] left_state    [0:SPAN-1];
  reg [5:0] left_d        [0:SPAN-1];
  reg       right_claimed [0:SPAN-1];
  reg [5:0] right_e1      [0:SPAN-1];
  reg [SPAN-1:0] left_valid_after;

  reg [5:0] left_count;
  reg [5:0] right_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_count  <= 6'd0;
      right_count <= 6'd0;
    end else if (start) begin
      left_count  <= 6'd0;
      right_count <= 6'd0;
    end else begin
      if (smw_rvalid)
        left_count <= left_count + 1'b1;
      if (sme_rvalid)
        right_count <= right_count + 1'b1;
    end
  end

  // arrays, each gated by its replies, which are its only write enable
  wire left_array_enable  = smw_rvalid;
  wire right_array_enable = sme_rvalid;
  wire left_array_clk;
  wire right_array_clk;

  lrc_clock_gate u_left_array_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (left_array_enable),
    .scan_en (scan_en),
    .gclk    (left_array_clk)
  );

  lrc_clock_gate u_right_array_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (right_array_enable),
    .scan_en (scan_en),
    .gclk    (right_array_clk)
  );

  always @(posedge left_array_clk) begin
    left_state[left_count] <= smw_rdata[7:6];
    left_d[left_count]     <= smw_rdata[5:0];
  end

  always @(posedge right_array_clk) begin
    right_claimed[right_count] <= sme_rdata[6];
    right_e1[right_count]      <= sme_rdata[5:0];
  end

  assign arrived = (left_count == SPAN_LIMIT) & (right_count == SPAN_LIMIT);

  // check pipeline, clocked from the check step until its last stage has
  // applied
  reg       l1_valid;
  reg       l2_valid;
  reg       r1_valid;
  reg       r2_valid;
  wire      check_enable = check | l1_valid | r1_valid | l2_valid;
  wire      check_clk;

  lrc_clock_gate u_check_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (check_enable),
    .scan_en (scan_en),
    .gclk    (check_clk)
  );

  // left checks, stage 1: pixel and partner index
  reg [5:0] l1_index;
  reg [1:0] l1_state;
  reg [5:0] l1_d;
  reg [5:0] l1_partner;
  reg       l1_need;

  // The slots run on past SPAN - 1 while no slot is valid, so every read
  // is bounded and returns zeros outside the arrays.
  wire       left_inside  = (left_slot < SPAN_LIMIT);
  wire [1:0] slot_state   = left_inside ? left_state[left_slot] : PENDING;
  wire [5:0] slot_d       = left_inside ? left_d[left_slot] : 6'd0;

  always @(posedge check_clk) begin
    l1_index   <= left_slot;
    l1_state   <= slot_state;
    l1_d       <= slot_d;
    l1_partner <= SPAN_LIMIT + left_slot - slot_d;
    l1_need    <= left_inside & (slot_state == PENDING) & (slot_d > left_slot) & (slot_d <= SPAN_LIMIT);
  end

  // stage 2: partner e1
  reg [5:0] l2_index;
  reg [1:0] l2_state;
  reg [5:0] l2_d;
  reg [5:0] l2_e1;
  reg       l2_need;

  always @(posedge check_clk) begin
    l2_index <= l1_index;
    l2_state <= l1_state;
    l2_d     <= l1_d;
    l2_e1    <= (l1_partner < SPAN_LIMIT) ? right_e1[l1_partner] : 6'd0;
    l2_need  <= l1_need;
  end

  wire [6:0] left_difference = {1'b0, l2_d} - {1'b0, l2_e1};
  wire       left_consistent = (left_difference == 7'd0)
                             | (tolerance & ((left_difference == 7'd1) | (left_difference == 7'h7f)));
  wire       l2_check        = l2_valid & l2_need;

  // right checks, stage 1: partner index in the east stripe
  reg [5:0] r1_index;
  reg [5:0] r1_e1;
  reg [5:0] r1_target;
  reg       r1_need;

  wire       right_inside = (right_slot < SPAN_LIMIT);
  wire       slot_claimed = right_inside ? right_claimed[right_slot] : 1'b0;
  wire [5:0] slot_e1      = right_inside ? right_e1[right_slot] : 6'd0;
  wire [6:0] slot_reach   = {1'b0, right_slot} + {1'b0, slot_e1};

  always @(posedge check_clk) begin
    r1_index  <= right_slot;
    r1_e1     <= slot_e1;
    r1_target <= slot_reach[5:0] - SPAN_LIMIT;
    r1_need   <= right_inside & ~slot_claimed & (slot_reach >= SPAN_REACH) & (slot_e1 <= SPAN_LIMIT);
  end

  // stage 2: partner state after the left checks
  reg [5:0] r2_index;
  reg [5:0] r2_e1;
  reg [5:0] r2_d;
  reg       r2_need;

  always @(posedge check_clk) begin
    r2_index <= r1_index;
    r2_e1    <= r1_e1;
    r2_d     <= (r1_target < SPAN_LIMIT) ? left_d[r1_target] : 6'd0;
    r2_need  <= r1_need & (r1_target < SPAN_LIMIT) & left_valid_after[r1_target];
  end

  wire [6:0] right_difference = {1'b0, r2_d} - {1'b0, r2_e1};
  wire       right_consistent = (right_difference == 7'd0)
                              | (tolerance & ((right_difference == 7'd1) | (right_difference == 7'h7f)));
  wire       claim            = r2_valid & r2_need & right_consistent;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
      l2_valid <= 1'b0;
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
    end else begin
      l1_valid <= left_slot_valid;
      l2_valid <= l1_valid;
      r1_valid <= right_slot_valid;
      r2_valid <= r1_valid;
    end
  end

  // a pixel counts as valid for the right checks once its own left check is applied
  always @(posedge check_clk) begin
    if (l2_valid)
      left_valid_after[l2_index] <= (l2_state == VALID) | (l2_state == VALID_BY_SEAM) | (l2_need & left_consistent);
  end

  // port registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smw_valid <= 1'b0;
      sme_valid <= 1'b0;
    end else begin
      smw_valid <= read_issue | l2_check;
      sme_valid <= read_issue | claim;
    end
  end

  wire port_enable = read_issue | l2_valid | r2_valid;
  wire port_clk;

  lrc_clock_gate u_port_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (port_enable),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always @(posedge port_clk) begin
    if (read_issue) begin
      smw_op   <= 1'b0;
      smw_addr <= {3'b000, read_index};
      smw_e1   <= 6'd0;
    end else if (l2_check) begin
      smw_op   <= 1'b1;
      smw_addr <= {3'b000, l2_index};
      smw_e1   <= l2_e1;
    end
  end

  always @(posedge port_clk) begin
    if (read_issue) begin
      sme_op   <= 1'b0;
      sme_addr <= BASE + {3'b000, read_index};
      sme_cd   <= 6'd0;
    end else if (claim) begin
      sme_op   <= 1'b1;
      sme_addr <= BASE + {3'b000, r2_index};
      sme_cd   <= r2_d;
    end
  end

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

  property left_array_shut_without_reply;
    @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
    !smw_rvalid |-> !left_array_enable;
  endproperty

  property right_array_shut_without_reply;
    @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
    !sme_rvalid |-> !right_array_enable;
  endproperty

  property check_shut_without_slot;
    @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
    !(left_slot_valid || right_slot_valid || l1_valid || r1_valid || l2_valid) |-> !check_enable;
  endproperty

  property port_shut_without_access;
    @(posedge clk) disable iff (!reset_seen || !rst_n || !checking)
    !(read_issue || l2_valid || r2_valid) |-> !port_enable;
  endproperty

  lane_left_array_shut: assert property (left_array_shut_without_reply);
  lane_right_array_shut: assert property (right_array_shut_without_reply);
  lane_check_shut: assert property (check_shut_without_slot);
  lane_port_shut: assert property (port_shut_without_access);

endmodule
