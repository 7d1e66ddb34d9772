# release 1.1: STATUS.MBIST_FAIL in the simulator, on the patched RTL and on a final top netlist

ECO1_TOP_NETLIST ?= build/criffel_lrc/flow/results/ihp-sg13g2/criffel_lrc/eco1/6_final.v
ECO1_SIM_DIR ?= $(ECO1)/sim
ECO1_NETSIM_DIR ?= $(ECO1)/netsim
ECO1_BENCH = $(ECO1_SRC)/tb/criffel_lrc_tb.sv

# the bench's two runs, then a flag in each other stripe and one set by the last read
# (flag 6k + m for macro m of stripe k)
ECO1_RTL_RUNS = \
  e_mbist_status:0:+test=mbist_status \
  e_mbist_status_stuck_s1_m0:1:+test=mbist_status,+mem_fault=stuck,+mem_fault_inst=u_stripe1.u_cand_banks.u_left_bank0,+mem_fault_when=bist,+mbist_expect=000040 \
  e_mbist_status_stuck_s0_m3:1:+test=mbist_status,+mem_fault=stuck,+mem_fault_inst=u_stripe0.u_cand_banks.u_right_bank1,+mem_fault_when=bist,+mbist_expect=000008 \
  e_mbist_status_addr_b_s2_m5:1:+test=mbist_status,+mem_fault=addr,+mem_fault_inst=u_stripe2.u_right_map,+mem_fault_when=bist,+mbist_expect=020000 \
  e_mbist_status_cfid_s3_m4:1:+test=mbist_status,+mem_fault=cfid,+mem_fault_inst=u_stripe3.u_left_map,+mem_fault_when=bist,+mbist_expect=400000 \
  e_mbist_status_cfid_down_s1_m5_last_read:1:+test=mbist_status,+mem_fault=cfid,+mem_fault_inst=u_stripe1.u_right_map,+mem_fault_edge=down,+mem_fault_word=511,+mem_fault_aggr=510,+mem_fault_when=bist,+mbist_expect=000800
ECO1_BASE_FAIL_RUNS = \
  c_base_mbist_status_stuck_s1_m0:+test=mbist_status,+mem_fault=stuck,+mem_fault_inst=u_stripe1.u_cand_banks.u_left_bank0,+mem_fault_when=bist,+mbist_expect=000040
ECO1_NETSIM_RUNS = \
  n_mbist:0:+test=mbist \
  n_mbist_status:0:+test=mbist_status
ECO1_FAULT_RUN = n_mbist_status_stuck_s1_m0
ECO1_FAULT_ARGS = +test=mbist_status,+mem_fault=stuck,+mem_fault_inst=@6,+mem_fault_when=bist,+mbist_expect=000040

.PHONY: eco1-mbist-rtl eco1-mbist-sim eco1-mbist-fault

# the runs above on the patched RTL, and the bench's fault run on the 1.0 RTL, which must fail on bit 10
eco1-mbist-rtl: eco1-sources
	@mkdir -p $(ECO1_SIM_DIR)
	@$(call SIM_FILELIST,$(ECO1_BENCH) $(ECO1_RTL_FILES) $(ECO1_MODEL_FILES),$(ECO1_SIM_DIR)/eco1.f)
	@$(call SIM_FILELIST,$(ECO1_BENCH) $(FAULT_DUT_FILES),$(ECO1_SIM_DIR)/base.f)
	@failed=0; \
	$(call sim_runs,criffel_lrc_tb,$(ECO1_SIM_DIR)/eco1.f,$(ECO1_SIM_DIR),$(ECO1_RTL_RUNS)); \
	$(call sim_fail_runs,criffel_lrc_tb,$(ECO1_SIM_DIR)/base.f,$(ECO1_SIM_DIR),$(ECO1_BASE_FAIL_RUNS),ERROR.*STATUS\[10\]); \
	if [ $$failed = 0 ]; then echo "eco1-mbist-rtl: pass"; else echo "eco1-mbist-rtl: FAIL"; fi; \
	exit $$failed

# march C- through the TAP on the netlist, with the kit's macro models
eco1-mbist-sim: eco1-sources
	@$(call netsim_prepare,$(ECO1_NETSIM_DIR)/mbist,$(ECO1_TOP_NETLIST) $(MBIST_TOP_STRIPE_NETLIST))
	@$(call SIM_FILELIST,$(ECO1_BENCH) $(ECO1_NETSIM_DIR)/mbist/cells.v $(ECO1_TOP_NETLIST) \
	  $(MBIST_TOP_STRIPE_NETLIST) $(NETSIM_MACRO_FILES),$(ECO1_NETSIM_DIR)/mbist/files.f)
	@failed=0; \
	$(call sim_runs,criffel_lrc_tb,$(ECO1_NETSIM_DIR)/mbist/files.f,$(ECO1_NETSIM_DIR)/mbist,$(ECO1_NETSIM_RUNS)); \
	if [ $$failed = 0 ]; then echo "eco1-mbist-sim: pass on $(ECO1_TOP_NETLIST)"; \
	else echo "eco1-mbist-sim: FAIL on $(ECO1_TOP_NETLIST)"; fi; \
	exit $$failed

# one stuck bit on the netlist: the TAP's flag word and STATUS[10] must both show it
eco1-mbist-fault: eco1-sources
	@$(call netsim_prepare,$(ECO1_NETSIM_DIR)/fault,$(ECO1_TOP_NETLIST) $(MBIST_TOP_STRIPE_NETLIST))
	@$(PYTHON) scripts/netlist_macros.py --top criffel_lrc -o $(ECO1_NETSIM_DIR)/fault/flags.txt \
	  --run $(ECO1_FAULT_RUN):1:$(ECO1_FAULT_ARGS) $(ECO1_TOP_NETLIST) $(MBIST_TOP_STRIPE_NETLIST) \
	  > $(ECO1_NETSIM_DIR)/fault/runs.txt && test -s $(ECO1_NETSIM_DIR)/fault/runs.txt
	@$(call SIM_FILELIST,$(ECO1_BENCH) $(ECO1_NETSIM_DIR)/fault/cells.v $(ECO1_TOP_NETLIST) \
	  $(MBIST_TOP_STRIPE_NETLIST) $(NETSIM_FAULT_FILES),$(ECO1_NETSIM_DIR)/fault/files.f)
	@failed=0; \
	$(call sim_runs,criffel_lrc_tb,$(ECO1_NETSIM_DIR)/fault/files.f,$(ECO1_NETSIM_DIR)/fault,$$(cat $(ECO1_NETSIM_DIR)/fault/runs.txt)); \
	result=$$(grep -m1 '^MBIST fail flags' $(ECO1_NETSIM_DIR)/fault/$(ECO1_FAULT_RUN)/sim.log); \
	case "$$result" in \
	  *"flags 0x000040 pass 0,"*"STATUS[10] MBIST_FAIL 1") ;; \
	  "") result="no result line"; failed=1 ;; \
	  *) failed=1 ;; \
	esac; \
	if [ $$failed = 0 ]; then verdict=pass; else verdict=FAIL; fi; \
	echo "eco1-mbist-fault: $$verdict on $(ECO1_TOP_NETLIST): $$result"; \
	exit $$failed
