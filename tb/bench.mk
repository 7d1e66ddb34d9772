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

.PHONY: cases bench bench-build bench-starts xcheck

cases:
	cd model && python3 -m unittest -q test_lrc_model
	python3 model/gen_cases.py

$(BENCH_BIN): $(BENCH_TB_FILES) $(BENCH_BUILD_FILES)
	@mkdir -p $(BENCH_OBJ)
	verilator $(BENCH_VERILATOR_FLAGS) --Mdir $(BENCH_OBJ) $(BENCH_TB_FILES) $(BENCH_BUILD_FILES) \
	  > $(BENCH_OBJ)/build.log 2>&1 || (tail -40 $(BENCH_OBJ)/build.log; exit 1)

bench-build: $(BENCH_BIN)

# every run starts from the project root and must end on BENCH PASS
bench: $(BENCH_BIN)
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

bench-controls: overrun-control paced-control observe-assert-control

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
