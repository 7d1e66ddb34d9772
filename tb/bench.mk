BENCH_DIR ?= build/bench
BENCH_OBJ ?= $(BENCH_DIR)/obj
BENCH_BIN = $(BENCH_OBJ)/Vcriffel_lrc_tb
BENCH_PERIOD ?= 8
BENCH_JOBS ?= 4

# one entry per run, plusargs joined by commas
# paced and idle stand here and not in the design file's sign-off runs, whose
# twelve places are all taken by runs that catch faults of their own
BENCH_RUNS ?= test=workload test=slant test=seams test=stalls,seed=1 test=stalls,seed=2 \
              test=order test=regs test=config test=resets test=mbist test=mbist_status \
              test=overrun test=paced test=idle

# runs that arm a memory fault, which only the fault models can do, one in
# each stripe (flag 6k + m for macro m of stripe k), and the design file's
# mbist run with its fault in stripe 0
BENCH_FAULT_RUNS ?= \
  test=mbist_status,mem_fault=stuck,mem_fault_inst=u_stripe1.u_cand_banks.u_left_bank0,mem_fault_when=bist,mbist_expect=000040 \
  test=mbist_status,mem_fault=stuck,mem_fault_inst=u_stripe0.u_cand_banks.u_right_bank1,mem_fault_when=bist,mbist_expect=000008 \
  test=mbist_status,mem_fault=addr,mem_fault_inst=u_stripe2.u_right_map,mem_fault_when=bist,mbist_expect=020000 \
  test=mbist_status,mem_fault=cfid,mem_fault_inst=u_stripe3.u_left_map,mem_fault_when=bist,mbist_expect=400000 \
  test=mbist,mem_fault=stuck,mem_fault_inst=u_stripe0.u_cand_banks.u_right_bank1,mem_fault_when=bist,mbist_expect=000008

SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MACROS := $(sort $(shell grep -ho 'RM_IHPSG13_[0-9A-Za-z_]*' rtl/*.v 2>/dev/null))
BENCH_MACRO_FILES = $(foreach macro,$(BENCH_MACROS),$(SRAM_DIR)/$(macro).v) \
                    $(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_CELL_FILES = $(if $(shell grep -l -E 'sg13g2_(slgcp_1|tiehi|tielo)' rtl/*.v 2>/dev/null),tb/criffel_lrc_cells.sv)
BENCH_DUT_FILES ?= $(wildcard rtl/*.v) $(BENCH_MACRO_FILES) $(BENCH_CELL_FILES)
BENCH_TB_FILES = tb/criffel_lrc_tb.sv

# The bench binary takes the fault models in the place of the kit's macro
# files. Unarmed they pass every pin through to the kit's behavioural cores.
BENCH_FAULT_MODELS = tb/models/sram_1p512x32_fault.v tb/models/sram_2p512x16_fault.v \
                     $(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     $(SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_BUILD_FILES ?= $(filter-out $(BENCH_MACRO_FILES),$(BENCH_DUT_FILES)) $(BENCH_FAULT_MODELS)

# RTL_PROBES lets the overrun run look inside the RTL for the cycle in which
# a set of LINE_OVERRUN meets a clear; netlists and sign-off go without it
BENCH_VERILATOR_FLAGS = --binary --timing -j $(BENCH_JOBS) --top-module criffel_lrc_tb \
                        --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                        +define+FUNCTIONAL +define+RTL_PROBES

.PHONY: cases bench bench-build bench-starts xcheck mbist-census

# MBIST starts swept across a row's first census words, a bench of its own
MBIST_CENSUS_DIR ?= $(BENCH_DIR)/mbist_census
MBIST_CENSUS_BIN = $(MBIST_CENSUS_DIR)/obj/Vmbist_census_tb
MBIST_CENSUS_FLAGS = --binary --timing -j $(BENCH_JOBS) --top-module mbist_census_tb \
                     --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL

$(MBIST_CENSUS_BIN): tb/mbist_census_tb.sv $(BENCH_DUT_FILES)
	@mkdir -p $(MBIST_CENSUS_DIR)/obj
	verilator $(MBIST_CENSUS_FLAGS) --Mdir $(MBIST_CENSUS_DIR)/obj tb/mbist_census_tb.sv $(BENCH_DUT_FILES) \
	  > $(MBIST_CENSUS_DIR)/build.log 2>&1 || (tail -40 $(MBIST_CENSUS_DIR)/build.log; exit 1)

# passes only on a last line of BENCH PASS
mbist-census: $(MBIST_CENSUS_BIN)
	@$(MBIST_CENSUS_BIN) +period_ns=$(BENCH_PERIOD) > $(MBIST_CENSUS_DIR)/run.log 2>&1; \
	last=$$(grep -v -E '^- |^$$' $(MBIST_CENSUS_DIR)/run.log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ]; then echo "mbist-census: pass, $$(grep -m1 '^starts:' $(MBIST_CENSUS_DIR)/run.log)"; \
	else echo "mbist-census FAIL: $$(grep -m1 -E 'ERROR|BENCH FAIL|%Error' $(MBIST_CENSUS_DIR)/run.log)"; exit 1; fi

cases:
	cd model && python3 -m unittest -q test_lrc_model
	python3 model/gen_cases.py

$(BENCH_BIN): $(BENCH_TB_FILES) $(BENCH_BUILD_FILES)
	@mkdir -p $(BENCH_OBJ)
	verilator $(BENCH_VERILATOR_FLAGS) --Mdir $(BENCH_OBJ) $(BENCH_TB_FILES) $(BENCH_BUILD_FILES) \
	  > $(BENCH_OBJ)/build.log 2>&1 || (tail -40 $(BENCH_OBJ)/build.log; exit 1)

bench-build: $(BENCH_BIN)

# every run starts from the project root and must end on BENCH PASS, and the
# MBIST start sweep runs after them
bench: $(BENCH_BIN) $(MBIST_CENSUS_BIN)
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS) $(BENCH_FAULT_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD)"; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$args > $(BENCH_DIR)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v -E '^- |^FIGURE |^$$' $(BENCH_DIR)/$$run.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$run.log; then \
	    printf '%-26s pass %6.1f s\n' "$$run" $$seconds; \
	  else \
	    printf '%-26s FAIL %6.1f s  %s\n' "$$run" $$seconds "$$(grep -m1 -E 'ERROR|BENCH FAIL|%Error|Assertion' $(BENCH_DIR)/$$run.log)"; \
	    failed=1; \
	  fi; \
	done; \
	printf 'all runs %.1f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	probe=$$(grep -m1 '^PROBE set and clear in cycle' "$(BENCH_DIR)/test=overrun.log" 2>/dev/null); \
	if [ -n "$$probe" ]; then echo "overrun probe: $$probe"; \
	else echo "overrun probe FAIL: the overrun run did not put a clear in the cycle of a set"; failed=1; fi; \
	$(MAKE) --no-print-directory mbist-census || failed=1; \
	exit $$failed

# every run again from ten random start states and from all ones
BENCH_STARTS ?= 1 2 3 4 5 6 7 8 9 10

bench-starts: $(BENCH_BIN)
	@failed=0; \
	for start in $(BENCH_STARTS) ones; do \
	  if [ $$start = ones ]; then init="+verilator+rand+reset+1"; \
	  else init="+verilator+rand+reset+2 +verilator+seed+$$start"; fi; \
	  mkdir -p $(BENCH_DIR)/starts/$$start; passed=0; \
	  for run in $(BENCH_RUNS) $(BENCH_FAULT_RUNS); do \
	    log=$(BENCH_DIR)/starts/$$start/$$run.log; \
	    $(BENCH_BIN) $$init +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	    last=$$(grep -v -E '^- |^FIGURE |^$$' $$log | tail -n 1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' $$log; then \
	      passed=$$((passed + 1)); \
	    else \
	      failed=1; \
	      echo "start $$start $$run: FAIL $$(grep -m1 -E 'ERROR|BENCH FAIL|%Error' $$log | cut -c1-120)"; \
	    fi; \
	  done; \
	  printf 'start %-5s %2d of %d runs pass\n' $$start $$passed $(words $(BENCH_RUNS) $(BENCH_FAULT_RUNS)); \
	done; \
	exit $$failed

-include tools/sim.mk

XCHECK_FILES = tb/xcheck_tb.sv $(BENCH_DUT_FILES)

xcheck:
	@mkdir -p $(BENCH_DIR)/xcheck
	$(call SIM_FOUR_STATE,xcheck_tb,$(XCHECK_FILES),$(BENCH_DIR)/xcheck)

# assertion control
# The partition bench is built with the observe gate open in every mode, and
# the run must stop on the observe registers' hold assertion.
OBSERVE_CONTROL_DIR ?= $(BENCH_DIR)/observe_control
OBSERVE_CONTROL_DEFINE ?= OBSERVE_GATE_OPEN
OBSERVE_CONTROL_RUN ?= +test=bist_enable
OBSERVE_CONTROL_FLAGS = --binary --timing -j $(BENCH_JOBS) --top-module lrc_stripe_tb \
                        --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                        +define+FUNCTIONAL +define+$(OBSERVE_CONTROL_DEFINE)

.PHONY: observe-assert-control

observe-assert-control:
	@rm -rf $(OBSERVE_CONTROL_DIR); mkdir -p $(OBSERVE_CONTROL_DIR)
	@verilator $(OBSERVE_CONTROL_FLAGS) --Mdir $(OBSERVE_CONTROL_DIR) tb/lrc_stripe_tb.sv $(BENCH_DUT_FILES) \
	  > $(OBSERVE_CONTROL_DIR)/build.log 2>&1 || { tail -40 $(OBSERVE_CONTROL_DIR)/build.log; exit 1; }
	@$(OBSERVE_CONTROL_DIR)/Vlrc_stripe_tb $(OBSERVE_CONTROL_RUN) +period_ns=$(BENCH_PERIOD) \
	  > $(OBSERVE_CONTROL_DIR)/run.log 2>&1; \
	fired=$$(grep -m1 'Assertion failed in .*u_observe\.observe_held' $(OBSERVE_CONTROL_DIR)/run.log); \
	if [ -n "$$fired" ]; then \
	  echo "observe-assert-control: $(OBSERVE_CONTROL_DEFINE) fires the hold assertion: $$fired"; \
	else \
	  echo "observe-assert-control FAIL: $(OBSERVE_CONTROL_DEFINE) ran without the hold assertion firing"; \
	  tail -5 $(OBSERVE_CONTROL_DIR)/run.log; exit 1; \
	fi

# controls of the bench's own checks
# The overrun run on a copy of the RTL whose LINE_OVERRUN is never set must
# fail on a LINE_OVERRUN finding. The copy's register file loses the flag's set
# term by an edit that must match.
OVERRUN_CONTROL_DIR ?= $(BENCH_DIR)/overrun_control
OVERRUN_CONTROL_RTL = $(OVERRUN_CONTROL_DIR)/rtl
OVERRUN_SET_LINE = overrun_flag <= row_overrun | (overrun_flag & ~clear_overrun);
OVERRUN_UNSET_LINE = overrun_flag <= overrun_flag & ~clear_overrun;

.PHONY: overrun-control paced-control bench-controls

overrun-control:
	@rm -rf $(OVERRUN_CONTROL_RTL); mkdir -p $(OVERRUN_CONTROL_RTL)
	@cp rtl/*.v $(OVERRUN_CONTROL_RTL)/
	@grep -qF '$(OVERRUN_SET_LINE)' rtl/lrc_reg_file.v || \
	  { echo "overrun-control FAIL: the register file has no set term to remove"; exit 1; }
	@python3 -c 'import sys; f, old, new = sys.argv[1:]; text = open(f).read(); \
	  assert text.count(old) == 1, "set term not found once"; open(f, "w").write(text.replace(old, new))' \
	  $(OVERRUN_CONTROL_RTL)/lrc_reg_file.v '$(OVERRUN_SET_LINE)' '$(OVERRUN_UNSET_LINE)'
	@grep -qF '$(OVERRUN_UNSET_LINE)' $(OVERRUN_CONTROL_RTL)/lrc_reg_file.v && \
	  ! grep -q 'row_overrun |' $(OVERRUN_CONTROL_RTL)/lrc_reg_file.v || \
	  { echo "overrun-control FAIL: the copy still sets the flag"; exit 1; }
	@$(MAKE) --no-print-directory bench-build BENCH_DIR=$(OVERRUN_CONTROL_DIR) \
	  BENCH_DUT_FILES="$(patsubst rtl/%,$(OVERRUN_CONTROL_RTL)/%,$(wildcard rtl/*.v)) $(BENCH_MACRO_FILES) $(BENCH_CELL_FILES)"
	@log=$(OVERRUN_CONTROL_DIR)/test=overrun.log; \
	$(OVERRUN_CONTROL_DIR)/obj/Vcriffel_lrc_tb +test=overrun +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	last=$$(grep -v -E '^- |^FIGURE |^$$' $$log | tail -n 1); \
	finding=$$(grep -m1 -E '^ERROR .*LINE_OVERRUN' $$log | cut -c1-140); \
	if [ ! -s $$log ]; then echo "overrun-control FAIL: no log"; exit 1; \
	elif [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	  echo "overrun-control FAIL: the overrun run passed without the flag's set term"; exit 1; \
	elif [ -z "$$finding" ]; then \
	  echo "overrun-control FAIL: the run failed without a LINE_OVERRUN finding: $$(grep -m1 -E 'ERROR|BENCH FAIL|%Error' $$log)"; exit 1; \
	else echo "overrun-control: fails without the set term as expected: $$finding"; fi

# The paced run with its rows one cycle early must fail on its pacing check.
PACED_CONTROL_GAP ?= 3706

paced-control: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/paced_control
	@log=$(BENCH_DIR)/paced_control/run.log; \
	$(BENCH_BIN) +test=paced +paced_gap=$(PACED_CONTROL_GAP) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	last=$$(grep -v -E '^- |^FIGURE |^$$' $$log | tail -n 1); \
	finding=$$(grep -m1 -E "^ERROR .*first census word came $(PACED_CONTROL_GAP) cycles" $$log | cut -c1-140); \
	if [ ! -s $$log ]; then echo "paced-control FAIL: no log"; exit 1; \
	elif [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	  echo "paced-control FAIL: the paced run passed with a gap of $(PACED_CONTROL_GAP)"; exit 1; \
	elif [ -z "$$finding" ]; then \
	  echo "paced-control FAIL: the run failed without a pacing finding: $$(grep -m1 -E 'ERROR|BENCH FAIL|%Error' $$log)"; exit 1; \
	else echo "paced-control: a gap of $(PACED_CONTROL_GAP) fails as expected: $$finding"; fi

# The top's clock gates: each edit holds one gate open (or, for the write
# check, shut) on a copy of the RTL, and the workload run on that copy must
# stop on the named assertion. An edit is file@line@replacement@assertion, and
# must match its line once. The copies are built without C++ optimization,
# which takes about a minute against seven, and only one run is made on each.
TOP_GATE_CONTROL_DIR ?= $(BENCH_DIR)/top_gate_controls
TOP_GATE_CONTROL_RUN ?= +test=workload
TOP_GATE_CONTROL_OPT = OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0

define TOP_GATE_CONTROL_EDITS
lrc_fifo.v@assign entry_enable[e] = push_hint & ~full_q & (write_pointer == e);@assign entry_enable[e] = 1'b1;@fifo_entry_shut
lrc_fifo.v@assign entry_enable[e] = push_hint & ~full_q & (write_pointer == e);@assign entry_enable[e] = 1'b0;@fifo_entry_open
lrc_census_demux.v@wire input_enable = accept_in | skid_valid;@wire input_enable = 1'b1;@census_input_shut
lrc_census_demux.v@wire order_enable = main_valid;@wire order_enable = 1'b1;@census_order_shut
lrc_census_demux.v@assign boundary_enable[k] = pop | push_hint;@assign boundary_enable[k] = 1'b1;@census_boundary_shut
lrc_top_seam_lane.v@wire left_array_enable  = smw_rvalid;@wire left_array_enable  = 1'b1;@lane_left_array_shut
lrc_top_seam_lane.v@wire right_array_enable = sme_rvalid;@wire right_array_enable = 1'b1;@lane_right_array_shut
lrc_top_seam_lane.v@wire      check_enable = check | l1_valid | r1_valid | l2_valid;@wire      check_enable = 1'b1;@lane_check_shut
lrc_top_seam_lane.v@wire port_enable = read_issue | l2_valid | r2_valid;@wire port_enable = 1'b1;@lane_port_shut
lrc_seam_resolver.v@wire bounds_enable = (state == SUMMARY);@wire bounds_enable = 1'b1;@seam_bounds_shut
lrc_seam_resolver.v@wire statistics_enable = (state == WAIT_DONE) & (sm_cmd == CMD_OUTPUT);@wire statistics_enable = 1'b1;@seam_statistics_shut
lrc_output_arbiter.v@wire [3:0] buffer_enable = ms_valid & ~buffer_valid;@wire [3:0] buffer_enable = 4'b1111;@output_buffer_shut
lrc_output_arbiter.v@wire output_enable = |buffer_valid;@wire output_enable = 1'b1;@output_register_shut
endef
export TOP_GATE_CONTROL_EDITS

.PHONY: top-gate-controls

top-gate-controls:
	@rm -rf $(TOP_GATE_CONTROL_DIR); mkdir -p $(TOP_GATE_CONTROL_DIR)
	@failed=0; \
	printf '%s\n' "$$TOP_GATE_CONTROL_EDITS" > $(TOP_GATE_CONTROL_DIR)/edits.txt; \
	while IFS='@' read -r file old new assertion; do \
	  dir=$(TOP_GATE_CONTROL_DIR)/$$assertion; mkdir -p $$dir/rtl; cp rtl/*.v $$dir/rtl/; \
	  if ! python3 -c 'import sys; f, old, new = sys.argv[1:]; text = open(f).read(); \
	    assert text.count(old) == 1, "line not found once"; open(f, "w").write(text.replace(old, new))' \
	    $$dir/rtl/$$file "$$old" "$$new" 2> $$dir/edit.log; then \
	    echo "top-gate-controls FAIL: $$assertion: the edit does not match $$file once"; failed=1; continue; \
	  fi; \
	  if ! verilator $(BENCH_VERILATOR_FLAGS) --MAKEFLAGS '$(TOP_GATE_CONTROL_OPT)' --Mdir $$dir/obj \
	    $(BENCH_TB_FILES) $(patsubst rtl/%,$$dir/rtl/%,$(BENCH_BUILD_FILES)) > $$dir/build.log 2>&1 < /dev/null; then \
	    echo "top-gate-controls FAIL: $$assertion: the copy does not build"; tail -5 $$dir/build.log; failed=1; continue; \
	  fi; \
	  $$dir/obj/Vcriffel_lrc_tb $(TOP_GATE_CONTROL_RUN) +period_ns=$(BENCH_PERIOD) > $$dir/run.log 2>&1 < /dev/null; \
	  fired=$$(grep -m1 "Assertion failed in .*\.$$assertion" $$dir/run.log | cut -c1-160); \
	  if [ -n "$$fired" ]; then echo "top-gate-controls: $$assertion fires: $$fired"; \
	  else echo "top-gate-controls FAIL: $$assertion did not fire: $$(grep -m1 -E 'Assertion|ERROR|BENCH' $$dir/run.log)"; failed=1; fi; \
	done < $(TOP_GATE_CONTROL_DIR)/edits.txt; \
	exit $$failed

bench-controls: overrun-control paced-control observe-assert-control
bench-controls: top-gate-controls

# clock gate controls
# Each control copies the RTL, plants one fault in a gate's enable or in a
# wrapper's read term, builds the partition bench from the copy, runs one run
# and requires the named assertion to fire. The idle controls open a gate
# where its unit has no work; the bist controls drop the BIST reads from the
# wrappers' read terms, so that their read-data registers hold in mbist mode.
STRIPE_GATE_CONTROL_DIR ?= $(BENCH_DIR)/stripe_gate_controls
STRIPE_GATE_CONTROL_FILES = $(filter-out rtl/%,$(BENCH_BUILD_FILES))
STRIPE_GATE_CONTROL_FLAGS = --binary --timing -j $(BENCH_JOBS) --top-module lrc_stripe_tb \
                     --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL

# $(call gate_control,name,file,line,planted line,run,assertion pattern)
gate_control = \
	dir=$(STRIPE_GATE_CONTROL_DIR)/$(1); rm -rf $$dir; mkdir -p $$dir/rtl; cp rtl/*.v $$dir/rtl/; \
	python3 -c 'import sys; f, old, new = sys.argv[1:]; text = open(f).read(); \
	  assert text.count(old) == 1, "line not found once"; open(f, "w").write(text.replace(old, new))' \
	  $$dir/rtl/$(2) '$(strip $(3))' '$(strip $(4))' || \
	  { echo "stripe-gate-control $(1) FAIL: the line to plant the fault in is not in $(2) once"; exit 1; }; \
	grep -qF '$(strip $(4))' $$dir/rtl/$(2) || { echo "stripe-gate-control $(1) FAIL: the copy has no planted fault"; exit 1; }; \
	verilator $(STRIPE_GATE_CONTROL_FLAGS) --Mdir $$dir/obj tb/lrc_stripe_tb.sv $$dir/rtl/*.v $(STRIPE_GATE_CONTROL_FILES) \
	  > $$dir/build.log 2>&1 || { echo "stripe-gate-control $(1) FAIL: the bench did not build"; tail -5 $$dir/build.log; exit 1; }; \
	$$dir/obj/Vlrc_stripe_tb $(5) +period_ns=$(BENCH_PERIOD) > $$dir/run.log 2>&1; \
	fired=$$(grep -m1 -E 'Assertion failed in .*$(6)' $$dir/run.log | cut -c1-150); \
	if [ -n "$$fired" ]; then echo "stripe-gate-control $(1): $$fired"; \
	else echo "stripe-gate-control $(1) FAIL: $(5) ran without $(6) firing"; tail -3 $$dir/run.log; exit 1; fi

STRIPE_GATE_CONTROLS = sequence right skid-main skid-skid request reply bank-idle bank-bist map-idle map-bist reset-term

.PHONY: stripe-gate-controls $(addprefix stripe-gate-control-,$(STRIPE_GATE_CONTROLS))

stripe-gate-control-reset-term:
	@$(call gate_control,reset-term,lrc_clock_gate.v, \
	  wire gate_open = enable | ~rst_n;, \
	  wire gate_open = enable | rst_n;,+test=workload,\.gate_follows_enable)

stripe-gate-control-sequence:
	@$(call gate_control,sequence,lrc_front_end.v, \
	  wire sequence_load = (phase != IDLE) | (held & ~bank_busy[bank]);, \
	  wire sequence_load = (phase != IDLE) | held;,+test=workload,u_front_end\.sequence_gate_idle)

stripe-gate-control-right:
	@$(call gate_control,right,lrc_front_end.v, \
	  wire right_load = s2_right;, \
	  wire right_load = s2_valid;,+test=workload,u_front_end\.right_gate_idle)

stripe-gate-control-skid-main:
	@$(call gate_control,skid-main,lrc_port_skid.v, \
	  wire main_load = advance & (skid_valid | take);, \
	  wire main_load = advance;,+test=workload,_port\.main_gate_idle)

stripe-gate-control-skid-skid:
	@$(call gate_control,skid-skid,lrc_port_skid.v, \
	  wire skid_load = take;, \
	  wire skid_load = ready;,+test=workload,_port\.skid_gate_idle)

stripe-gate-control-request:
	@$(call gate_control,request,lrc_stripe.v, \
	  wire request_load = sm_cmd_valid | smw_valid | sme_valid;, \
	  wire request_load = sm_cmd_valid | smw_valid | sme_valid | cmd_valid_reg;,+test=workload,dut\.request_gate_idle)

stripe-gate-control-reply:
	@$(call gate_control,reply,lrc_stripe.v, \
	  wire reply_load = solver_done | solver_smw_rvalid | solver_sme_rvalid;, \
	  wire reply_load = solver_done | solver_smw_rvalid | solver_sme_rvalid | done_reg;,+test=workload,dut\.reply_gate_idle)

stripe-gate-control-bank-idle:
	@$(call gate_control,bank-idle,lrc_sram_1p512x32.v, \
	  wire macro_read = macro_bist_en ? macro_bist_men & macro_bist_ren : macro_men & macro_ren;, \
	  wire macro_read = macro_bist_en ? macro_bist_men & macro_bist_ren : macro_men;, \
	  +test=workload,u_cand_banks\.u_[a-z]+_bank[01]\.read_gate_idle)

stripe-gate-control-bank-bist:
	@$(call gate_control,bank-bist,lrc_sram_1p512x32.v, \
	  wire macro_read = macro_bist_en ? macro_bist_men & macro_bist_ren : macro_men & macro_ren;, \
	  wire macro_read = macro_men & macro_ren;,+test=mbist,u_cand_banks\.u_[a-z]+_bank[01]\.read_gate_bist)

stripe-gate-control-map-idle:
	@$(call gate_control,map-idle,lrc_sram_2p512x16.v, \
	  read_out <= macro_a_read | macro_b_read;, \
	  read_out <= macro_a_read | macro_b_read | macro_b_men;,+test=workload,u_(left|right)_map\.read_gate_idle)

stripe-gate-control-map-bist:
	@$(call gate_control,map-bist,lrc_sram_2p512x16.v, \
	  wire macro_a_read = macro_bist_en ? macro_a_bist_men : macro_a_men & a_ren;, \
	  wire macro_a_read = macro_a_men & a_ren;,+test=mbist,u_(left|right)_map\.read_gate_bist)

stripe-gate-controls: $(addprefix stripe-gate-control-,$(STRIPE_GATE_CONTROLS))

bench-controls: stripe-gate-controls

# controls of the solver's assertions
# Each control builds the solver's unit bench from a copy of the RTL in which
# one line (CONTROL_OLD) is replaced by CONTROL_NEW, runs it once, and requires
# the named assertion to fire. The lines are passed in the environment, since
# they hold quotes. The run goes on after a failed assertion, because another
# assertion can fail in the same cycle.
SOLVER_CONTROL_DIR ?= $(BENCH_DIR)/solver_controls
SOLVER_CONTROL_RUN ?= +rows=16 +seed=1 +verilator+error+limit+1000
SOLVER_CONTROL_FLAGS = --binary --timing -j $(BENCH_JOBS) --top-module lrc_solver_tb \
                       --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL

# $(call solver_control,name,file,assertion)
solver_control = dir=$(SOLVER_CONTROL_DIR)/$(1); rm -rf $$dir; mkdir -p $$dir/rtl; cp rtl/*.v $$dir/rtl/; \
	python3 -c 'import os, sys; f = sys.argv[1]; old = os.environ["CONTROL_OLD"]; new = os.environ["CONTROL_NEW"]; \
	  text = open(f).read(); assert text.count(old) == 1, "line not found once"; open(f, "w").write(text.replace(old, new))' \
	  $$dir/rtl/$(2) || { echo "$(1) FAIL: the line to change is not in $(2) once"; exit 1; }; \
	! cmp -s rtl/$(2) $$dir/rtl/$(2) || { echo "$(1) FAIL: the copy is unchanged"; exit 1; }; \
	verilator $(SOLVER_CONTROL_FLAGS) --Mdir $$dir/obj tb/lrc_solver_tb.sv \
	  $(patsubst rtl/%,$$dir/rtl/%,$(BENCH_DUT_FILES)) > $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; exit 1; }; \
	$$dir/obj/Vlrc_solver_tb $(SOLVER_CONTROL_RUN) > $$dir/run.log 2>&1; \
	fired=$$(grep -m1 'Assertion failed in .*\.$(3)' $$dir/run.log | cut -c1-160); \
	if [ -n "$$fired" ]; then echo "$(1): $(3) fires: $$fired"; \
	else echo "$(1) FAIL: $(3) did not fire"; tail -5 $$dir/run.log; exit 1; fi

SOLVER_CONTROLS = branch-gate-control scan-gates-control loop-gates-control pass-gates-control \
                  seam-gate-control slot-gates-control loop-distance-control loop-write-control \
                  loop-suppressed-control read-use-control first-pass-control silent-write-control

.PHONY: solver-controls $(SOLVER_CONTROLS)

# the branch shut between the commands of a row
branch-gate-control: export CONTROL_OLD = wire branch_open = cmd_valid || row_active || mode != 3'd0;
branch-gate-control: export CONTROL_NEW = wire branch_open = cmd_valid || mode != 3'd0;
branch-gate-control:
	@$(call solver_control,$@,lrc_solver.v,branch_shut_idle)

# the addresses shut for east seam reads
scan-gates-control: export CONTROL_OLD = wire address_open = scan_more || smw_valid || sme_valid;
scan-gates-control: export CONTROL_NEW = wire address_open = scan_more || smw_valid;
scan-gates-control:
	@$(call solver_control,$@,lrc_solver.v,scan_gates_idle)

# the claims in flight shut in the cycle after the last decision of a pass
loop-gates-control: export CONTROL_OLD = wire hold_open = decide_valid || hold1_we;
loop-gates-control: export CONTROL_NEW = wire hold_open = decide_valid;
loop-gates-control:
	@$(call solver_control,$@,lrc_solver_update.v,loop_gates_idle)

# the labelling summary shut at its start
pass-gates-control: export CONTROL_OLD = wire label_open = (cmd_valid && cmd == LABEL) || label_entry;
pass-gates-control: export CONTROL_NEW = wire label_open = label_entry;
pass-gates-control:
	@$(call solver_control,$@,lrc_solver.v,pass_gates_idle)

# the seam checks shut before their last write moves on
seam-gate-control: export CONTROL_OLD = wire seam_open = west_valid || east_valid || (|west_stage) || write_we || old1_we;
seam-gate-control: export CONTROL_NEW = wire seam_open = west_valid || east_valid || (|west_stage) || write_we;
seam-gate-control:
	@$(call solver_control,$@,lrc_solver_seam.v,seam_gate_idle)

# the upper four slots never opened
slot-gates-control: export CONTROL_OLD = assign slot_open[k] = push && write_ptr[ADDR_BITS-1:0] == k;
slot-gates-control: export CONTROL_NEW = assign slot_open[k] = push && write_ptr[ADDR_BITS-2:0] == k;
slot-gates-control:
	@$(call solver_control,$@,lrc_map_fifo.v,slot_gates_idle)

# the decision four cycles after the read, but at the next update's pixel
loop-distance-control: export CONTROL_OLD = stage_pixel4 <= stage_pixel3;
loop-distance-control: export CONTROL_NEW = stage_pixel4 <= stage_pixel2;
loop-distance-control:
	@$(call solver_control,$@,lrc_solver.v,loop_left_distance)

# the left write at the address of the update behind its own
loop-write-control: export CONTROL_OLD = ({9{loop_write}} & stage_pixel4)
loop-write-control: export CONTROL_NEW = ({9{loop_write}} & stage_pixel3)
loop-write-control:
	@$(call solver_control,$@,lrc_solver.v,loop_every_write)

# the partner's map entry left unread for a valid pixel, which needs its claim
loop-suppressed-control: export CONTROL_OLD = assign partner_map = !difference[9] && (read_owner || (read_pending && !confirm));
loop-suppressed-control: export CONTROL_NEW = assign partner_map = !difference[9] && read_pending && !confirm;
loop-suppressed-control:
	@$(call solver_control,$@,lrc_solver_update.v,loop_suppressed_unused)

# the labelling pass without its right candidate reads
read-use-control: export CONTROL_OLD = right_cand_read <= (issue && label_mode) || (sme_valid && !sme_op);
read-use-control: export CONTROL_NEW = right_cand_read <= sme_valid && !sme_op;
read-use-control:
	@$(call solver_control,$@,lrc_solver.v,suppressed_read_unused)

# first-pass writes left out against the entry built from the candidate
first-pass-control: export CONTROL_OLD = check_current <= !first_pass && left_entry[15:10] == 6'd0;
first-pass-control: export CONTROL_NEW = check_current <= left_entry[15:10] == 6'd0;
first-pass-control:
	@$(call solver_control,$@,lrc_solver_update.v,first_pass_write)

# writes left out for valid pixels that lose their claim
silent-write-control: export CONTROL_OLD = wire unchanged = !live || (!decide_pending && owner);
silent-write-control: export CONTROL_NEW = wire unchanged = !live || !decide_pending;
silent-write-control:
	@$(call solver_control,$@,lrc_solver_update.v,silent_write_equal)

solver-controls: $(SOLVER_CONTROLS)

bench-controls: solver-controls
