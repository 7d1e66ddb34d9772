module lrc_power_monitor (
  input        clk,
  input        hold,
  input  [3:0] bank_men,
  input  [3:0] bank_wen,
  input  [3:0] bank_ren,
  input  [3:0] bank_bist_men,
  input  [1:0] map_a_men,
  input  [1:0] map_b_men,
  input  [1:0] map_a_bist_men,
  input  [1:0] map_b_bist_men,
  input        solve_bank,
  input        cl_men,
  input        cr_men,
  input        ml_a_men,
  input        mr_a_men,
  input        loop_read,
  input        loop_write,
  input        first_pass,
  input        live,
  input        decide_pending,
  input        confirm,
  input        consistent,
  input        claimed,
  input        better,
  input        owner,
  input        hit,
  input        label_entry,
  input        label_right_valid
);

  // macros: left bank 0 and 1, right bank 0 and 1, left map, right map
  localparam MACROS = 6;
  string names [MACROS] = '{"u_cand_banks.u_left_bank0", "u_cand_banks.u_left_bank1",
                            "u_cand_banks.u_right_bank0", "u_cand_banks.u_right_bank1",
                            "u_left_map", "u_right_map"};

  // counting window, +power_from_ns and +power_to_ns, as the power check's
  realtime from_ns;
  realtime to_ns;

  longint cycles;
  longint enable [MACROS];
  longint write_enable [MACROS];
  longint reads [MACROS];
  longint writes [MACROS];
  longint unused [MACROS];
  longint bist [MACROS];
  longint idle_wen [MACROS];
  longint port_reads [4];

  initial begin
    if (!$value$plusargs("power_from_ns=%f", from_ns))
      from_ns = 0.0;
    if (!$value$plusargs("power_to_ns=%f", to_ns))
      to_ns = 1.0e30;
    cycles = 0;
    for (int m = 0; m < MACROS; m++) begin
      enable[m] = 0;
      write_enable[m] = 0;
      reads[m] = 0;
      writes[m] = 0;
      unused[m] = 0;
      bist[m] = 0;
      idle_wen[m] = 0;
    end
    for (int p = 0; p < 4; p++)
      port_reads[p] = 0;
  end

  // dropped reads
  // A read counts as used unless the solver is seen to drop its data. In a
  // claim or confirm pass the solver leaves out the partner reads of stage 2
  // (right map, right candidates) that it knows it will drop: both for a
  // partner west of the stripe or an entry already invalid or valid by seam,
  // the right candidate also for a pixel no longer pending, and the right map
  // entry for a pending pixel in the confirm pass. A read left out is no read
  // and is not judged. Of the partner reads made, the right map entry is
  // still dropped when a claim in flight overrides it or a mismatch ignores
  // it. The left candidate of a later pass only feeds the fallback fields of
  // a mismatch or occlusion. The labelling pass drops the right candidate of
  // an invalid right entry. Every other read feeds a written entry, a left
  // entry compared for a write left out, an output word or a seam reply.
  logic [2:1] cand_read_made = '0;
  logic [2:1] map_read_made = '0;

  always @(posedge clk) begin
    cand_read_made <= {cand_read_made[1], loop_read && cr_men};
    map_read_made <= {map_read_made[1], loop_read && mr_a_men};
  end

  wire fallback_entry = live && ((decide_pending && (!consistent || confirm || (claimed && !better)))
                                 || (!decide_pending && !owner));
  wire left_cand_dropped = !first_pass && !fallback_entry;
  wire right_cand_dropped = cand_read_made[2] && !(live && decide_pending);
  wire right_map_dropped = map_read_made[2] && !(live && !hit && (decide_pending ? (!confirm && consistent) : 1'b1));

  always @(posedge clk) if ($realtime > from_ns && $realtime <= to_ns) begin
    cycles <= cycles + 1;

    // pins
    for (int b = 0; b < 4; b++) begin
      if (bank_men[b]) begin
        enable[b] <= enable[b] + 1;
        if (bank_wen[b]) writes[b] <= writes[b] + 1;
        if (bank_ren[b]) reads[b] <= reads[b] + 1;
      end else if (bank_wen[b]) begin
        idle_wen[b] <= idle_wen[b] + 1;
      end
      if (bank_bist_men[b]) bist[b] <= bist[b] + 1;
    end
    for (int k = 0; k < 2; k++) begin
      if (map_a_men[k]) begin
        enable[4 + k] <= enable[4 + k] + 1;
        reads[4 + k] <= reads[4 + k] + 1;
      end
      if (map_b_men[k]) begin
        write_enable[4 + k] <= write_enable[4 + k] + 1;
        writes[4 + k] <= writes[4 + k] + 1;
      end
      if (map_a_bist_men[k] || map_b_bist_men[k]) bist[4 + k] <= bist[4 + k] + 1;
    end

    // solver ports, held apart from the pins as a cross-check
    if (!hold) begin
      if (cl_men) port_reads[0] <= port_reads[0] + 1;
      if (cr_men) port_reads[1] <= port_reads[1] + 1;
      if (ml_a_men) port_reads[2] <= port_reads[2] + 1;
      if (mr_a_men) port_reads[3] <= port_reads[3] + 1;
    end

    // dropped reads, judged when the data has arrived
    if (loop_write) begin
      if (left_cand_dropped) unused[solve_bank] <= unused[solve_bank] + 1;
      if (right_cand_dropped) unused[2 + solve_bank] <= unused[2 + solve_bank] + 1;
      if (right_map_dropped) unused[5] <= unused[5] + 1;
    end
    if (label_entry && !label_right_valid)
      unused[2 + solve_bank] <= unused[2 + solve_bank] + 1;
  end

  final begin
    for (int m = 0; m < MACROS; m++)
      $display("POWER_MONITOR instance=%m macro=%s cycles=%0d enable=%0d write_enable=%0d reads=%0d writes=%0d used=%0d bist=%0d idle_wen=%0d",
               names[m], cycles, enable[m], write_enable[m], reads[m], writes[m],
               reads[m] - unused[m], bist[m], idle_wen[m]);
    $display("POWER_MONITOR instance=%m ports cl=%0d cr=%0d ml=%0d mr=%0d pins cl=%0d cr=%0d ml=%0d mr=%0d",
             port_reads[0], port_reads[1], port_reads[2], port_reads[3],
             reads[0] + reads[1], reads[2] + reads[3], reads[4], reads[5]);
  end

endmodule

bind lrc_stripe lrc_power_monitor power_monitor (
  .clk               (core_clk),
  .hold              (macro_hold),
  .bank_men          ({u_cand_banks.u_right_bank1.macro_men, u_cand_banks.u_right_bank0.macro_men,
                       u_cand_banks.u_left_bank1.macro_men, u_cand_banks.u_left_bank0.macro_men}),
  .bank_wen          ({u_cand_banks.u_right_bank1.macro_wen, u_cand_banks.u_right_bank0.macro_wen,
                       u_cand_banks.u_left_bank1.macro_wen, u_cand_banks.u_left_bank0.macro_wen}),
  .bank_ren          ({u_cand_banks.u_right_bank1.macro_ren, u_cand_banks.u_right_bank0.macro_ren,
                       u_cand_banks.u_left_bank1.macro_ren, u_cand_banks.u_left_bank0.macro_ren}),
  .bank_bist_men     ({u_cand_banks.u_right_bank1.macro_bist_men, u_cand_banks.u_right_bank0.macro_bist_men,
                       u_cand_banks.u_left_bank1.macro_bist_men, u_cand_banks.u_left_bank0.macro_bist_men}),
  .map_a_men         ({u_right_map.macro_a_men, u_left_map.macro_a_men}),
  .map_b_men         ({u_right_map.macro_b_men, u_left_map.macro_b_men}),
  .map_a_bist_men    ({u_right_map.macro_a_bist_men, u_left_map.macro_a_bist_men}),
  .map_b_bist_men    ({u_right_map.macro_b_bist_men, u_left_map.macro_b_bist_men}),
  .solve_bank        (u_cand_banks.solve_bank),
  .cl_men            (u_solver.cl_men),
  .cr_men            (u_solver.cr_men),
  .ml_a_men          (u_solver.ml_a_men),
  .mr_a_men          (u_solver.mr_a_men),
  .loop_read         (u_solver.loop_read),
  .loop_write        (u_solver.loop_write),
  .first_pass        (u_solver.first_pass),
  .live              (u_solver.update.live),
  .decide_pending    (u_solver.update.decide_pending),
  .confirm           (u_solver.update.confirm),
  .consistent        (u_solver.update.consistent),
  .claimed           (u_solver.update.claimed),
  .better            (u_solver.update.better),
  .owner             (u_solver.update.owner),
  .hit               (u_solver.update.hit1 || u_solver.update.hit2),
  .label_entry       (u_solver.label.entry_valid),
  .label_right_valid (u_solver.label.right_valid)
);
