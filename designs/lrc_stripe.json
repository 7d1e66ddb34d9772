{
 "top": "lrc_stripe",
 "files": [
  "rtl/lrc_cand_banks.v",
  "rtl/lrc_census_window.v",
  "rtl/lrc_clock_gate.v",
  "rtl/lrc_compare_tree.v",
  "rtl/lrc_cost_lane.v",
  "rtl/lrc_fe_pair_merge.v",
  "rtl/lrc_front_end.v",
  "rtl/lrc_left_wta.v",
  "rtl/lrc_map_fifo.v",
  "rtl/lrc_mbist_collar.v",
  "rtl/lrc_port_skid.v",
  "rtl/lrc_right_minima.v",
  "rtl/lrc_solver.v",
  "rtl/lrc_solver_fill.v",
  "rtl/lrc_solver_label.v",
  "rtl/lrc_solver_output.v",
  "rtl/lrc_solver_seam.v",
  "rtl/lrc_solver_update.v",
  "rtl/lrc_sram_1p512x32.v",
  "rtl/lrc_sram_2p512x16.v",
  "rtl/lrc_sram_observe.v",
  "rtl/lrc_stripe.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 8,
   "target_ns": 8
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "lrc_stripe_tb",
  "files": [
   "tb/lrc_stripe_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=mbist",
   "+test=rows",
   "+test=bist_enable",
   "+test=seam",
   "+test=sampling",
   "+test=cases +stripe=0 +tag=2045 +cases=borders,scene,random_mix,decoy_m0",
   "+test=cases +stripe=1 +tag=37 +cases=slant,seams_t0,noise_wide,random_p1",
   "+test=cases +stripe=2 +tag=1000 +cases=borders,seams,decoy,random_m0",
   "+test=cases +stripe=3 +tag=2046 +cases=borders,noise,slant_p2,smooth"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/lrc_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x32_c2_bm_bist",
  "RM_IHPSG13_2P_512x16_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/lrc_stripe/config.mk",
  "sdc": [
   "constraints/lrc_stripe_func.sdc"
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