# simulator runs: the bench in the simulator, memory faults, the final netlists, unit benches

FAULTS_DIR ?= build/faults
BENCHSIM_DIR ?= build/benchsim
SIM_PERIOD ?= 8

FAULT_MODEL_FILES = tb/models/sram_1p512x32_fault.v tb/models/sram_2p512x16_fault.v
SRAM_CORE_FILES = $(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
# the RTL with the fault models in the place of the kit's macro files
FAULT_DUT_FILES = $(wildcard rtl/*.v) $(SRAM_CORE_FILES) $(BENCH_CELL_FILES) $(FAULT_MODEL_FILES)
# the same with the two-port wrapper as it was before commit 2181248
PREFIX_WRAPPER = $(FAULTS_DIR)/prefix/lrc_sram_2p512x16.v
PREFIX_DUT_FILES = $(filter-out rtl/lrc_sram_2p512x16.v,$(FAULT_DUT_FILES)) $(PREFIX_WRAPPER)
# and with a controller that drains 5 cycles after the last read instead of 8,
# one short of what the last read's flag needs to reach its register
SHORT_DRAIN_CTRL = $(FAULTS_DIR)/short_drain/lrc_mbist_ctrl.v
SHORT_DRAIN_DUT_FILES = $(filter-out rtl/lrc_mbist_ctrl.v,$(FAULT_DUT_FILES)) $(SHORT_DRAIN_CTRL)

# $(call sim_runs,top,filelist,folder,runs)
# Each run is NAME:ARMED:PLUSARGS with the plusargs joined by commas (+ included).
# ARMED is the number of fault models the log must show armed (MEMFAULT lines).
# A run passes when the simulator exits 0, the log's last line is BENCH PASS,
# no line says BENCH FAIL and ARMED matches. One line a run; failed=1 on a miss.
sim_runs = for run in $(4); do \
	  name=$${run%%:*}; rest=$${run\#*:}; armed=$${rest%%:*}; args=$$(echo "$${rest\#*:}" | sed 's/,/ /g'); \
	  mkdir -p $(3)/$$name; rm -f $(3)/$$name/sim.log; \
	  start=$$(date +%s.%N); \
	  $(call SIM_RUN,$(1),$(2),$(3)/$$name,$$args); status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  log=$(3)/$$name/sim.log; \
	  if [ ! -s $$log ]; then verdict="no log"; \
	  elif [ $$status -ne 0 ]; then verdict="exit $$status: $$(grep -m1 -E 'ERROR|Error|FATAL|BENCH FAIL' $$log)"; \
	  elif grep -q 'BENCH FAIL' $$log; then verdict="$$(grep -m1 -E 'ERROR|BENCH FAIL' $$log)"; \
	  elif [ "$$(grep -v -E '^- |^FIGURE |^$$' $$log | tail -n 1)" != "BENCH PASS" ]; then verdict="no BENCH PASS at the end"; \
	  elif [ "$$armed" != "-" ] && [ "$$(grep -c '^MEMFAULT ' $$log)" != "$$armed" ]; then \
	    verdict="$$(grep -c '^MEMFAULT ' $$log) fault models armed, $$armed expected"; \
	  else verdict=pass; fi; \
	  if [ "$$verdict" = pass ]; then \
	    printf '%-28s pass %6.1f s  %s\n' "$$name" $$seconds "$$args"; \
	  else \
	    printf '%-28s FAIL %6.1f s  %s  %s\n' "$$name" $$seconds "$$args" "$$verdict"; failed=1; \
	  fi; \
	done

# $(call sim_fail_runs,top,filelist,folder,runs,pattern)
# A control: each run NAME:PLUSARGS must not pass, and its log must hold a line
# matching the extended regular expression PATTERN (what the bench says it found).
sim_fail_runs = for run in $(4); do \
	  name=$${run%%:*}; args=$$(echo "$${run\#*:}" | sed 's/,/ /g'); \
	  mkdir -p $(3)/$$name; rm -f $(3)/$$name/sim.log; \
	  start=$$(date +%s.%N); \
	  $(call SIM_RUN,$(1),$(2),$(3)/$$name,$$args); status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  log=$(3)/$$name/sim.log; \
	  if [ ! -s $$log ]; then verdict="no log"; \
	  elif [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $$log && \
	       [ "$$(grep -v -E '^- |^FIGURE |^$$' $$log | tail -n 1)" = "BENCH PASS" ]; then verdict="passed"; \
	  elif ! grep -q -E '$(5)' $$log; then verdict="failed without the expected finding"; \
	  else verdict=ok; fi; \
	  if [ "$$verdict" = ok ]; then \
	    printf '%-28s fails as expected %6.1f s  %s\n' "$$name" $$seconds "$$(grep -m1 -E '$(5)' $$log | cut -c1-110)"; \
	  else \
	    printf '%-28s FAIL %6.1f s  %s  %s\n' "$$name" $$seconds "$$args" "$$verdict"; failed=1; \
	  fi; \
	done

# the ten bench runs in the simulator

.PHONY: bench-sim

bench-sim:
	@mkdir -p $(BENCHSIM_DIR)
	@$(call SIM_FILELIST,$(BENCH_TB_FILES) $(BENCH_DUT_FILES),$(BENCHSIM_DIR)/files.f)
	@failed=0; total_start=$$(date +%s.%N); \
	runs=$$(for run in $(BENCH_RUNS); do \
	  echo "$$(echo $$run | sed 's/test=//; s/,/_/g; s/=//g'):-:+$$(echo $$run | sed 's/,/,+/g'),+period_ns=$(SIM_PERIOD)"; done); \
	$(call sim_runs,criffel_lrc_tb,$(BENCHSIM_DIR)/files.f,$(BENCHSIM_DIR),$$runs); \
	printf 'bench-sim: all runs %.1f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed

# memory faults

# the fault models' own bench: which march finds which fault (tb/models/fault_models_tb.sv)
FAULT_MODEL_RUNS = \
  m_none:0:+expect=0 \
  m_none_port_a:0:+expect=0,+ports=a \
  m_stuck:2:+expect=3,+first_element=1,+mem_fault=stuck,+mem_fault_inst=u_ram \
  m_stuck_2p_port_b:1:+expect=2,+mem_fault=stuck,+mem_fault_inst=u_ram2p,+mem_fault_port=b \
  m_stuck_2p_port_a:1:+expect=2,+mem_fault=stuck,+mem_fault_inst=u_ram2p,+mem_fault_port=a \
  m_addr_b:1:+expect=2,+mem_fault=addr,+mem_fault_inst=u_ram2p \
  m_addr_b_march_port_a:1:+expect=0,+mem_fault=addr,+mem_fault_inst=u_ram2p,+ports=a \
  m_addr_a:2:+expect=3,+mem_fault=addr,+mem_fault_inst=u_ram,+mem_fault_port=a,+mem_fault_bit=0,+mem_fault_value=1 \
  m_cfid:2:+expect=3,+first_element=3,+mem_fault=cfid,+mem_fault_inst=u_ram \
  m_cfid_ascending:2:+expect=0,+mem_fault=cfid,+mem_fault_inst=u_ram,+march=ascending \
  m_cfid_low_aggr_ascending:2:+expect=3,+mem_fault=cfid,+mem_fault_inst=u_ram,+march=ascending,+mem_fault_word=301,+mem_fault_aggr=300 \
  m_cfid_down_last_read:2:+expect=3,+first_element=5,+mem_fault=cfid,+mem_fault_inst=u_ram,+mem_fault_edge=down,+mem_fault_word=511,+mem_fault_aggr=510

# partition: tb/lrc_stripe_tb.sv's march expects bist_fail == 1 << N for +fault=N
# (0 left bank 0, 1 left bank 1, 2 right bank 0, 3 right bank 1, 4 left map, 5 right map)
STRIPE_FAULT_RUNS = \
  p_none:0:+test=mbist \
  p_none_unmatched:0:+test=mbist,+mem_fault=stuck,+mem_fault_inst=no_such_instance \
  p_stuck_m0:1:+test=mbist,+fault=0,+mem_fault=stuck,+mem_fault_inst=u_left_bank0,+mem_fault_word=0,+mem_fault_bit=0 \
  p_stuck_m1:1:+test=mbist,+fault=1,+mem_fault=stuck,+mem_fault_inst=u_left_bank1,+mem_fault_word=511,+mem_fault_bit=31 \
  p_stuck_m2:1:+test=mbist,+fault=2,+mem_fault=stuck,+mem_fault_inst=u_right_bank0 \
  p_stuck_m3:1:+test=mbist,+fault=3,+mem_fault=stuck,+mem_fault_inst=u_right_bank1,+mem_fault_word=137,+mem_fault_bit=16 \
  p_stuck_m4:1:+test=mbist,+fault=4,+mem_fault=stuck,+mem_fault_inst=u_left_map \
  p_stuck_m5:1:+test=mbist,+fault=5,+mem_fault=stuck,+mem_fault_inst=u_right_map,+mem_fault_word=511,+mem_fault_bit=15 \
  p_stuck_m4_port_b:1:+test=mbist,+fault=4,+mem_fault=stuck,+mem_fault_inst=u_left_map,+mem_fault_port=b,+mem_fault_word=42,+mem_fault_bit=7 \
  p_stuck_m5_port_a:1:+test=mbist,+fault=5,+mem_fault=stuck,+mem_fault_inst=u_right_map,+mem_fault_port=a,+mem_fault_bit=0 \
  p_addr_b_m4:1:+test=mbist,+fault=4,+mem_fault=addr,+mem_fault_inst=u_left_map,+mem_fault_bit=4,+mem_fault_value=0 \
  p_addr_b_m4_bit0:1:+test=mbist,+fault=4,+mem_fault=addr,+mem_fault_inst=u_left_map,+mem_fault_bit=0,+mem_fault_value=1 \
  p_addr_b_m5:1:+test=mbist,+fault=5,+mem_fault=addr,+mem_fault_inst=u_right_map,+mem_fault_bit=8,+mem_fault_value=1 \
  p_cfid_m1:1:+test=mbist,+fault=1,+mem_fault=cfid,+mem_fault_inst=u_left_bank1 \
  p_cfid_m2:1:+test=mbist,+fault=2,+mem_fault=cfid,+mem_fault_inst=u_right_bank0,+mem_fault_word=0,+mem_fault_aggr=511,+mem_fault_bit=31 \
  p_cfid_m4:1:+test=mbist,+fault=4,+mem_fault=cfid,+mem_fault_inst=u_left_map,+mem_fault_word=299,+mem_fault_aggr=300,+mem_fault_bit=0 \
  p_cfid_m5:1:+test=mbist,+fault=5,+mem_fault=cfid,+mem_fault_inst=u_right_map,+mem_fault_word=17,+mem_fault_aggr=480,+mem_fault_bit=15 \
  p_cfid_down_m0_last_read:1:+test=mbist,+fault=0,+mem_fault=cfid,+mem_fault_inst=u_left_bank0,+mem_fault_edge=down,+mem_fault_word=511,+mem_fault_aggr=510

# top level: the march through the TAP, with the flag word expected in
# MBIST_STATUS[27:4] (flag 6k + m for macro m of stripe k). The faults act in
# BIST mode only, so that the rows the bench sends around the tests still match.
TOP_FAULT_RUNS = \
  t_none:0:+test=mbist \
  t_none_expect_zero:0:+test=mbist,+mbist_expect=000000 \
  t_stuck_s0_m3:1:+test=mbist,+mem_fault=stuck,+mem_fault_inst=u_stripe0.u_cand_banks.u_right_bank1,+mem_fault_when=bist,+mbist_expect=000008 \
  t_stuck_s1_m0:1:+test=mbist,+mem_fault=stuck,+mem_fault_inst=u_stripe1.u_cand_banks.u_left_bank0,+mem_fault_when=bist,+mbist_expect=000040 \
  t_addr_b_s2_m5:1:+test=mbist,+mem_fault=addr,+mem_fault_inst=u_stripe2.u_right_map,+mem_fault_when=bist,+mbist_expect=020000 \
  t_cfid_s3_m4:1:+test=mbist,+mem_fault=cfid,+mem_fault_inst=u_stripe3.u_left_map,+mem_fault_when=bist,+mbist_expect=400000 \
  t_cfid_down_s1_m5_last_read:1:+test=mbist,+mem_fault=cfid,+mem_fault_inst=u_stripe1.u_right_map,+mem_fault_edge=down,+mem_fault_word=511,+mem_fault_aggr=510,+mem_fault_when=bist,+mbist_expect=000800 \
  t_status:0:+test=mbist_status \
  t_status_stuck_s1_m0:1:+test=mbist_status,+mem_fault=stuck,+mem_fault_inst=u_stripe1.u_cand_banks.u_left_bank0,+mem_fault_when=bist,+mbist_expect=000040 \
  t_status_stuck_s0_m3:1:+test=mbist_status,+mem_fault=stuck,+mem_fault_inst=u_stripe0.u_cand_banks.u_right_bank1,+mem_fault_when=bist,+mbist_expect=000008 \
  t_status_addr_b_s2_m5:1:+test=mbist_status,+mem_fault=addr,+mem_fault_inst=u_stripe2.u_right_map,+mem_fault_when=bist,+mbist_expect=020000 \
  t_status_cfid_s3_m4:1:+test=mbist_status,+mem_fault=cfid,+mem_fault_inst=u_stripe3.u_left_map,+mem_fault_when=bist,+mbist_expect=400000

.PHONY: mbist-faults mbist-faults-controls

mbist-faults:
	@mkdir -p $(FAULTS_DIR)
	@$(call SIM_FILELIST,tb/models/fault_models_tb.sv $(FAULT_MODEL_FILES) $(SRAM_CORE_FILES),$(FAULTS_DIR)/models.f)
	@$(call SIM_FILELIST,tb/lrc_stripe_tb.sv $(FAULT_DUT_FILES),$(FAULTS_DIR)/stripe.f)
	@$(call SIM_FILELIST,tb/criffel_lrc_tb.sv $(FAULT_DUT_FILES),$(FAULTS_DIR)/top.f)
	@failed=0; total_start=$$(date +%s.%N); \
	$(call sim_runs,fault_models_tb,$(FAULTS_DIR)/models.f,$(FAULTS_DIR),$(FAULT_MODEL_RUNS)); \
	$(call sim_runs,lrc_stripe_tb,$(FAULTS_DIR)/stripe.f,$(FAULTS_DIR),$(STRIPE_FAULT_RUNS)); \
	$(call sim_runs,criffel_lrc_tb,$(FAULTS_DIR)/top.f,$(FAULTS_DIR),$(TOP_FAULT_RUNS)); \
	printf 'mbist-faults: all runs %.1f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed

# controls: runs that must fail, and the models without a fault against the kit
PREFIX_PASS_RUNS = \
  c_prefix_none:0:+test=mbist \
  c_prefix_stuck_m4:1:+test=mbist,+fault=4,+mem_fault=stuck,+mem_fault_inst=u_left_map
PREFIX_FAIL_RUNS = \
  c_prefix_addr_b_m4:+test=mbist,+fault=4,+mem_fault=addr,+mem_fault_inst=u_left_map,+mem_fault_bit=4,+mem_fault_value=0 \
  c_prefix_addr_b_m5:+test=mbist,+fault=5,+mem_fault=addr,+mem_fault_inst=u_right_map,+mem_fault_bit=8,+mem_fault_value=1
STRIPE_FAIL_RUNS = \
  c_stripe_other_macro:+test=mbist,+fault=3,+mem_fault=stuck,+mem_fault_inst=u_right_map
TOP_FAIL_RUNS = \
  c_top_wrong_expect:+test=mbist,+mem_fault=cfid,+mem_fault_inst=u_stripe3.u_left_map,+mem_fault_when=bist,+mbist_expect=800000 \
  c_top_expect_no_fault:+test=mbist,+mbist_expect=000040 \
  c_top_fault_no_expect:+test=mbist,+mem_fault=stuck,+mem_fault_inst=u_stripe1.u_cand_banks.u_left_bank0,+mem_fault_when=bist
SHORT_DRAIN_FAIL_RUNS = \
  c_top_short_drain:+test=mbist,+mem_fault=cfid,+mem_fault_inst=u_stripe1.u_right_map,+mem_fault_edge=down,+mem_fault_word=511,+mem_fault_aggr=510,+mem_fault_when=bist,+mbist_expect=000800
# the same runs with the kit's macro files and with the models unarmed: same logs
KIT_SAME_STRIPE = mbist rows
KIT_SAME_TOP = workload mbist

mbist-faults-controls:
	@mkdir -p $(FAULTS_DIR)/prefix
	@git show 42587c7:rtl/lrc_sram_2p512x16.v | \
	  sed 's/^  input  \[15:0\] bist_din$$/  input  [15:0] bist_din,\n  input         test_mode,\n  input         scan_en/' > $(PREFIX_WRAPPER)
	@grep -q 'input         scan_en' $(PREFIX_WRAPPER) || { echo "the earlier wrapper got no test ports"; exit 1; }
	@mkdir -p $(dir $(SHORT_DRAIN_CTRL))
	@sed "s/DRAIN_CYCLES = 5'd8;/DRAIN_CYCLES = 5'd5;/" rtl/lrc_mbist_ctrl.v > $(SHORT_DRAIN_CTRL)
	@grep -q "DRAIN_CYCLES = 5'd5;" $(SHORT_DRAIN_CTRL) || { echo "short-drain copy of the controller not made"; exit 1; }
	@$(call SIM_FILELIST,tb/criffel_lrc_tb.sv $(SHORT_DRAIN_DUT_FILES),$(FAULTS_DIR)/top_short_drain.f)
	@$(call SIM_FILELIST,tb/lrc_stripe_tb.sv $(PREFIX_DUT_FILES),$(FAULTS_DIR)/stripe_prefix.f)
	@$(call SIM_FILELIST,tb/lrc_stripe_tb.sv $(FAULT_DUT_FILES),$(FAULTS_DIR)/stripe.f)
	@$(call SIM_FILELIST,tb/criffel_lrc_tb.sv $(FAULT_DUT_FILES),$(FAULTS_DIR)/top.f)
	@$(call SIM_FILELIST,tb/lrc_stripe_tb.sv $(BENCH_DUT_FILES),$(FAULTS_DIR)/stripe_kit.f)
	@$(call SIM_FILELIST,tb/criffel_lrc_tb.sv $(BENCH_DUT_FILES),$(FAULTS_DIR)/top_kit.f)
	@failed=0; total_start=$$(date +%s.%N); \
	$(call sim_runs,lrc_stripe_tb,$(FAULTS_DIR)/stripe_prefix.f,$(FAULTS_DIR),$(PREFIX_PASS_RUNS)); \
	$(call sim_fail_runs,lrc_stripe_tb,$(FAULTS_DIR)/stripe_prefix.f,$(FAULTS_DIR),$(PREFIX_FAIL_RUNS),march with a fault in macro [45]: bist_fail 000000); \
	$(call sim_fail_runs,lrc_stripe_tb,$(FAULTS_DIR)/stripe.f,$(FAULTS_DIR),$(STRIPE_FAIL_RUNS),march with a fault in macro 3: bist_fail 100000); \
	$(call sim_fail_runs,criffel_lrc_tb,$(FAULTS_DIR)/top.f,$(FAULTS_DIR),$(TOP_FAIL_RUNS),MBIST status 0x[0-9a-f]+ at the end|outside the expected); \
	$(call sim_fail_runs,criffel_lrc_tb,$(FAULTS_DIR)/top_short_drain.f,$(FAULTS_DIR),$(SHORT_DRAIN_FAIL_RUNS),MBIST status 0x0000003 at the end); \
	for test in $(KIT_SAME_STRIPE); do \
	  for side in kit models; do \
	    files=$(FAULTS_DIR)/stripe.f; [ $$side = kit ] && files=$(FAULTS_DIR)/stripe_kit.f; \
	    mkdir -p $(FAULTS_DIR)/c_same_stripe_$${test}_$$side; \
	    $(call SIM_RUN,lrc_stripe_tb,$$files,$(FAULTS_DIR)/c_same_stripe_$${test}_$$side,+test=$$test); \
	  done; \
	  if [ -s $(FAULTS_DIR)/c_same_stripe_$${test}_kit/sim.log ] && \
	     grep -q '^BENCH PASS' $(FAULTS_DIR)/c_same_stripe_$${test}_kit/sim.log && \
	     cmp -s $(FAULTS_DIR)/c_same_stripe_$${test}_kit/sim.log $(FAULTS_DIR)/c_same_stripe_$${test}_models/sim.log; then \
	    printf '%-28s same log with the kit and with the unarmed models\n' c_same_stripe_$$test; \
	  else printf '%-28s FAIL the logs differ or fail\n' c_same_stripe_$$test; failed=1; fi; \
	done; \
	for test in $(KIT_SAME_TOP); do \
	  for side in kit models; do \
	    files=$(FAULTS_DIR)/top.f; [ $$side = kit ] && files=$(FAULTS_DIR)/top_kit.f; \
	    mkdir -p $(FAULTS_DIR)/c_same_top_$${test}_$$side; \
	    $(call SIM_RUN,criffel_lrc_tb,$$files,$(FAULTS_DIR)/c_same_top_$${test}_$$side,+test=$$test +period_ns=$(SIM_PERIOD)); \
	  done; \
	  if [ -s $(FAULTS_DIR)/c_same_top_$${test}_kit/sim.log ] && \
	     grep -q '^BENCH PASS' $(FAULTS_DIR)/c_same_top_$${test}_kit/sim.log && \
	     cmp -s $(FAULTS_DIR)/c_same_top_$${test}_kit/sim.log $(FAULTS_DIR)/c_same_top_$${test}_models/sim.log; then \
	    printf '%-28s same log with the kit and with the unarmed models\n' c_same_top_$$test; \
	  else printf '%-28s FAIL the logs differ or fail\n' c_same_top_$$test; failed=1; fi; \
	done; \
	printf 'mbist-faults-controls: all runs %.1f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed

# final netlists in the simulator
# Cells are modelled from the kit's Liberty, as for the scan shift runs, and
# the macros by the kit's behavioural files or by the fault models. A fault
# run names its macro as @FLAG (flag 6k + m for macro m of stripe k, m alone
# in the partition), which scripts/netlist_macros.py finds in the netlist.

NETSIM_DIR ?= build/netsim
MBIST_STRIPE_NETLIST ?= $(SCAN_STRIPE_NETLIST)
MBIST_TOP_NETLIST ?= $(SCAN_TOP_NETLIST)
MBIST_TOP_STRIPE_NETLIST ?= $(SCAN_TOP_STRIPE_NETLIST)
NETSIM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
NETSIM_MACRO_FILES ?= $(foreach macro,$(NETSIM_MACROS),$(SRAM_DIR)/$(macro).v) $(SRAM_CORE_FILES)
NETSIM_FAULT_FILES = $(FAULT_MODEL_FILES) $(SRAM_CORE_FILES)
NETSIM_STRIPE_TB = tb/lrc_stripe_tb.sv

# $(call netsim_prepare,folder,netlists) checks the netlists and writes folder/cells.v
netsim_prepare = mkdir -p $(1) && \
	{ test -n "$(strip $(2))" || { echo "netsim: no netlist given"; exit 1; }; } && \
	for netlist in $(2); do \
	  test -s $$netlist || { echo "netsim: no netlist $$netlist; run the layout flow to the finish first"; exit 1; }; \
	done && \
	$(PYTHON) scripts/liberty_models.py --lib $(SCAN_CELL_LIB) $(addprefix --provided ,$(NETSIM_MACROS)) \
	  -o $(1)/cells.v $(2)

NETSIM_STRIPE_RUNS = stripe_mbist:0:+test=mbist
NETSIM_TOP_RUNS = top_mbist:0:+test=mbist top_mbist_status:0:+test=mbist_status top_overrun:0:+test=overrun

.PHONY: lrc_stripe-mbist-sim criffel_lrc-mbist-sim mbist-faults-netlist

lrc_stripe-mbist-sim:
	@$(call netsim_prepare,$(NETSIM_DIR)/lrc_stripe,$(MBIST_STRIPE_NETLIST))
	@$(call SIM_FILELIST,$(NETSIM_STRIPE_TB) $(NETSIM_DIR)/lrc_stripe/cells.v $(MBIST_STRIPE_NETLIST) \
	  $(NETSIM_MACRO_FILES),$(NETSIM_DIR)/lrc_stripe/files.f)
	@failed=0; \
	$(call sim_runs,lrc_stripe_tb,$(NETSIM_DIR)/lrc_stripe/files.f,$(NETSIM_DIR)/lrc_stripe,$(NETSIM_STRIPE_RUNS)); \
	exit $$failed

criffel_lrc-mbist-sim:
	@$(call netsim_prepare,$(NETSIM_DIR)/criffel_lrc,$(MBIST_TOP_NETLIST) $(MBIST_TOP_STRIPE_NETLIST))
	@$(call SIM_FILELIST,tb/criffel_lrc_tb.sv $(NETSIM_DIR)/criffel_lrc/cells.v $(MBIST_TOP_NETLIST) \
	  $(MBIST_TOP_STRIPE_NETLIST) $(NETSIM_MACRO_FILES),$(NETSIM_DIR)/criffel_lrc/files.f)
	@failed=0; \
	$(call sim_runs,criffel_lrc_tb,$(NETSIM_DIR)/criffel_lrc/files.f,$(NETSIM_DIR)/criffel_lrc,$(NETSIM_TOP_RUNS)); \
	exit $$failed

# memory faults on the final netlists, with the pass rules of the RTL runs
NETLIST_STRIPE_FAULT_RUNS = \
  np_none:0:+test=mbist \
  np_stuck_m0:1:+test=mbist,+fault=0,+mem_fault=stuck,+mem_fault_inst=@0,+mem_fault_word=0,+mem_fault_bit=0 \
  np_addr_m1:1:+test=mbist,+fault=1,+mem_fault=addr,+mem_fault_inst=@1,+mem_fault_bit=8,+mem_fault_value=1 \
  np_cfid_m2:1:+test=mbist,+fault=2,+mem_fault=cfid,+mem_fault_inst=@2,+mem_fault_word=0,+mem_fault_aggr=511,+mem_fault_bit=31 \
  np_stuck_m3:1:+test=mbist,+fault=3,+mem_fault=stuck,+mem_fault_inst=@3,+mem_fault_word=137,+mem_fault_bit=16 \
  np_addr_b_m4:1:+test=mbist,+fault=4,+mem_fault=addr,+mem_fault_inst=@4,+mem_fault_bit=4,+mem_fault_value=0 \
  np_cfid_m5:1:+test=mbist,+fault=5,+mem_fault=cfid,+mem_fault_inst=@5,+mem_fault_word=17,+mem_fault_aggr=480,+mem_fault_bit=15
NETLIST_TOP_FAULT_RUNS = \
  nt_none:0:+test=mbist \
  nt_stuck_s0_m3:1:+test=mbist,+mem_fault=stuck,+mem_fault_inst=@3,+mem_fault_when=bist,+mbist_expect=000008 \
  nt_addr_s1_m1:1:+test=mbist,+mem_fault=addr,+mem_fault_inst=@7,+mem_fault_when=bist,+mbist_expect=000080 \
  nt_cfid_s3_m2:1:+test=mbist,+mem_fault=cfid,+mem_fault_inst=@20,+mem_fault_when=bist,+mbist_expect=100000 \
  nt_stuck_b_s2_m5:1:+test=mbist,+mem_fault=stuck,+mem_fault_inst=@17,+mem_fault_port=b,+mem_fault_when=bist,+mbist_expect=020000 \
  nt_addr_b_s3_m4:1:+test=mbist,+mem_fault=addr,+mem_fault_inst=@22,+mem_fault_when=bist,+mbist_expect=400000 \
  nt_cfid_down_s1_m5_last_read:1:+test=mbist,+mem_fault=cfid,+mem_fault_inst=@11,+mem_fault_edge=down,+mem_fault_word=511,+mem_fault_aggr=510,+mem_fault_when=bist,+mbist_expect=000800 \
  nt_status_stuck_s1_m0:1:+test=mbist_status,+mem_fault=stuck,+mem_fault_inst=@6,+mem_fault_when=bist,+mbist_expect=000040

mbist-faults-netlist:
	@$(call netsim_prepare,$(NETSIM_DIR)/faults_stripe,$(MBIST_STRIPE_NETLIST))
	@$(call netsim_prepare,$(NETSIM_DIR)/faults_top,$(MBIST_TOP_NETLIST) $(MBIST_TOP_STRIPE_NETLIST))
	@$(PYTHON) scripts/netlist_macros.py --top lrc_stripe -o $(NETSIM_DIR)/faults_stripe/flags.txt \
	  $(addprefix --run ,$(NETLIST_STRIPE_FAULT_RUNS)) $(MBIST_STRIPE_NETLIST) > $(NETSIM_DIR)/faults_stripe/runs.txt && \
	  test -s $(NETSIM_DIR)/faults_stripe/runs.txt
	@$(PYTHON) scripts/netlist_macros.py --top criffel_lrc -o $(NETSIM_DIR)/faults_top/flags.txt \
	  $(addprefix --run ,$(NETLIST_TOP_FAULT_RUNS)) $(MBIST_TOP_NETLIST) $(MBIST_TOP_STRIPE_NETLIST) \
	  > $(NETSIM_DIR)/faults_top/runs.txt && test -s $(NETSIM_DIR)/faults_top/runs.txt
	@$(call SIM_FILELIST,$(NETSIM_STRIPE_TB) $(NETSIM_DIR)/faults_stripe/cells.v $(MBIST_STRIPE_NETLIST) \
	  $(NETSIM_FAULT_FILES),$(NETSIM_DIR)/faults_stripe/files.f)
	@$(call SIM_FILELIST,tb/criffel_lrc_tb.sv $(NETSIM_DIR)/faults_top/cells.v $(MBIST_TOP_NETLIST) \
	  $(MBIST_TOP_STRIPE_NETLIST) $(NETSIM_FAULT_FILES),$(NETSIM_DIR)/faults_top/files.f)
	@failed=0; total_start=$$(date +%s.%N); \
	$(call sim_runs,lrc_stripe_tb,$(NETSIM_DIR)/faults_stripe/files.f,$(NETSIM_DIR)/faults_stripe,$$(cat $(NETSIM_DIR)/faults_stripe/runs.txt)); \
	$(call sim_runs,criffel_lrc_tb,$(NETSIM_DIR)/faults_top/files.f,$(NETSIM_DIR)/faults_top,$$(cat $(NETSIM_DIR)/faults_top/runs.txt)); \
	printf 'mbist-faults-netlist: all runs %.1f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed

# unit testbenches of the front end and the solver

UNIT_DIR ?= build/unitsim
UNIT_BENCHES = lrc_front_end_tb lrc_solver_tb

.PHONY: unit

unit:
	@mkdir -p $(UNIT_DIR)
	@failed=0; total_start=$$(date +%s.%N); \
	for bench in $(UNIT_BENCHES); do \
	  $(call SIM_FILELIST,tb/$$bench.sv $(BENCH_DUT_FILES),$(UNIT_DIR)/$$bench.f); \
	  $(call sim_runs,$$bench,$(UNIT_DIR)/$$bench.f,$(UNIT_DIR),$$bench:-:); \
	done; \
	printf 'unit: all runs %.1f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed
