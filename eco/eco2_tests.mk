# release 2.1 bench runs

ECO2_RTL_FILES = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(wildcard rtl/*.v))
ECO2_TB_FILES = $(ECO2_SRC)/tb/criffel_lrc_tb.sv
ECO2_BENCH_DIR ?= $(ECO2)/bench
ECO2_BENCH_RUNS ?= $(BENCH_RUNS) test=overrun
ECO2_BENCH_FAULT_RUNS ?= $(BENCH_FAULT_RUNS)

# RTL_PROBES lets the overrun run look inside the RTL for the cycle in which
# a set meets a clear; a netlist has other names, so its runs go without it
ECO2_PROBE_FLAGS = $(BENCH_VERILATOR_FLAGS) +define+RTL_PROBES

.PHONY: eco2-bench eco2-overrun-control eco2-netlist-sim

eco2-bench: eco2-sources
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO2_BENCH_DIR) BENCH_TB_FILES="$(ECO2_TB_FILES)" \
	  BENCH_DUT_FILES="$(ECO2_RTL_FILES) $(BENCH_MACRO_FILES) $(BENCH_CELL_FILES)" \
	  BENCH_RUNS="$(ECO2_BENCH_RUNS)" BENCH_FAULT_RUNS="$(ECO2_BENCH_FAULT_RUNS)" \
	  BENCH_VERILATOR_FLAGS="$(ECO2_PROBE_FLAGS)"
	@probe=$$(grep -m1 '^PROBE set and clear in cycle' "$(ECO2_BENCH_DIR)/test=overrun.log"); \
	if [ -n "$$probe" ]; then echo "eco2-bench: $$probe"; \
	else echo "eco2-bench FAIL: the overrun run did not put a clear in the cycle of a set"; exit 1; fi

# control: the overrun run on the frozen 2.0 RTL, which has no LINE_OVERRUN
ECO2_CONTROL_DIR ?= $(ECO2)/overrun_control

eco2-overrun-control: eco2-sources
	@$(MAKE) --no-print-directory bench-build BENCH_DIR=$(ECO2_CONTROL_DIR) BENCH_TB_FILES="$(ECO2_TB_FILES)" \
	  BENCH_VERILATOR_FLAGS="$(ECO2_PROBE_FLAGS)"
	@log=$(ECO2_CONTROL_DIR)/test=overrun.log; \
	$(ECO2_CONTROL_DIR)/obj/Vcriffel_lrc_tb +test=overrun +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	last=$$(grep -v -E '^- |^FIGURE |^$$' $$log | tail -n 1); \
	finding=$$(grep -m1 -E '^ERROR .*LINE_OVERRUN' $$log | cut -c1-140); \
	if [ ! -s $$log ]; then echo "eco2-overrun-control FAIL: no log"; exit 1; \
	elif [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	  echo "eco2-overrun-control FAIL: the overrun run passed on the 2.0 RTL"; exit 1; \
	elif [ -z "$$finding" ]; then \
	  echo "eco2-overrun-control FAIL: the run failed without a LINE_OVERRUN finding: $$(grep -m1 -E 'ERROR|BENCH FAIL|%Error' $$log)"; exit 1; \
	else echo "eco2-overrun-control: fails on the 2.0 RTL as expected: $$finding"; fi

# runs for the ECO's final netlist, as NAME:ARMED:PLUSARGS (see sim_runs)
ECO2_NETLIST_RUNS ?= \
  e_overrun:0:+test=overrun \
  e_mbist:0:+test=mbist \
  e_mbist_status:0:+test=mbist_status \
  e_status_stuck_s0_m3:1:+test=mbist_status,+mem_fault=stuck,+mem_fault_inst=@3,+mem_fault_when=bist,+mbist_expect=000008

# the ECO changes the top's wiring only, so the partition netlist stays
ECO2_TOP_NETLIST ?= build/criffel_lrc/flow/results/ihp-sg13g2/criffel_lrc/eco2/6_final.v
ECO2_STRIPE_NETLIST ?= $(MBIST_TOP_STRIPE_NETLIST)
ECO2_NETSIM_DIR ?= $(ECO2)/netsim

eco2-netlist-sim: eco2-sources
	@$(call netsim_prepare,$(ECO2_NETSIM_DIR),$(ECO2_TOP_NETLIST) $(ECO2_STRIPE_NETLIST))
	@$(PYTHON) scripts/netlist_macros.py --top criffel_lrc -o $(ECO2_NETSIM_DIR)/flags.txt \
	  $(addprefix --run ,$(ECO2_NETLIST_RUNS)) $(ECO2_TOP_NETLIST) $(ECO2_STRIPE_NETLIST) \
	  > $(ECO2_NETSIM_DIR)/runs.txt && test -s $(ECO2_NETSIM_DIR)/runs.txt
	@$(call SIM_FILELIST,$(ECO2_TB_FILES) $(ECO2_NETSIM_DIR)/cells.v $(ECO2_TOP_NETLIST) \
	  $(ECO2_STRIPE_NETLIST) $(NETSIM_FAULT_FILES),$(ECO2_NETSIM_DIR)/files.f)
	@failed=0; total_start=$$(date +%s.%N); \
	$(call sim_runs,criffel_lrc_tb,$(ECO2_NETSIM_DIR)/files.f,$(ECO2_NETSIM_DIR),$$(cat $(ECO2_NETSIM_DIR)/runs.txt)); \
	printf 'eco2-netlist-sim: all runs %.1f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed
