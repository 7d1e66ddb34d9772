{
 "top": "criffel_lrc",
 "files": [
  "rtl/criffel_lrc.v",
  "rtl/lrc_cand_banks.v",
  "rtl/lrc_census_demux.v",
  "rtl/lrc_census_window.v",
  "rtl/lrc_clock_gate.v",
  "rtl/lrc_compare_tree.v",
  "rtl/lrc_cost_lane.v",
  "rtl/lrc_fe_pair_merge.v",
  "rtl/lrc_fifo.v",
  "rtl/lrc_front_end.v",
  "rtl/lrc_left_wta.v",
  "rtl/lrc_map_fifo.v",
  "rtl/lrc_mbist_collar.v",
  "rtl/lrc_mbist_ctrl.v",
  "rtl/lrc_output_arbiter.v",
  "rtl/lrc_port_skid.v",
  "rtl/lrc_reg_file.v",
  "rtl/lrc_reg_port.v",
  "rtl/lrc_reset_sync.v",
  "rtl/lrc_revision.v",
  "rtl/lrc_right_minima.v",
  "rtl/lrc_seam_resolver.v",
  "rtl/lrc_solver.v",
  "rtl/lrc_solver_fill.v",
  "rtl/lrc_solver_label.v",
  "rtl/lrc_solver_output.v",
  "rtl/lrc_solver_seam.v",
  "rtl/lrc_solver_update.v",
  "rtl/lrc_sram_1p512x32.v",
  "rtl/lrc_sram_2p512x16.v",
  "rtl/lrc_sram_observe.v",
  "rtl/lrc_stripe.v",
  "rtl/lrc_sync.v",
  "rtl/lrc_tap.v",
  "rtl/lrc_top_idle.v",
  "rtl/lrc_top_seam_lane.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 8,
   "target_ns": 8
  },
  {
   "port": "cfg_clk",
   "period_ns": 20,
   "target_ns": 20
  },
  {
   "port": "tck",
   "period_ns": 50,
   "target_ns": 50
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "criffel_lrc_tb",
  "files": [
   "tb/criffel_lrc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=slant",
   "+test=seams",
   "+test=stalls +seed=1",
   "+test=order",
   "+test=regs",
   "+test=config",
   "+test=resets",
   "+test=mbist +mem_fault=stuck +mem_fault_inst=u_stripe0.u_cand_banks.u_right_bank1 +mem_fault_when=bist +mbist_expect=000008",
   "+test=mbist_status",
   "+test=mbist_status +mem_fault=cfid +mem_fault_inst=u_stripe3.u_left_map +mem_fault_when=bist +mbist_expect=400000",
   "+test=overrun"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/lrc_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x32_c2_bm_bist",
  "RM_IHPSG13_2P_512x16_c2_bm_bist",
  "lrc_stripe"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/criffel_lrc/config.mk",
  "sdc": [
   "constraints/criffel_lrc_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_row_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
