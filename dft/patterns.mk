# scan test patterns on the final netlists in the simulator

include tools/patterns_sim.mk

PYTHON ?= python3
PATTERNS_FILE ?= build/atpg/patterns.txt
PATTERNS_XCHECK ?= build/atpg/xcheck.txt
PATTERNS_FAULTS ?= build/atpg/faults.txt
PATTERNS_DIR ?= build/atpg_sim
PATTERNS_TOP_NETLIST ?= build/criffel_lrc/flow/results/ihp-sg13g2/criffel_lrc/base/6_final.v
PATTERNS_STRIPE_NETLIST ?= $(firstword $(wildcard build/criffel_lrc/stripe/lrc_stripe_final.v) build/lrc_stripe/lrc_stripe_final.v)
# the hand-off's scan cells only name the flops of a mismatch, so a run
# without a hand-off goes on without them
PATTERNS_CELLS ?= $(wildcard build/handoff/criffel_lrc/criffel_lrc_scan_cells.csv)

# the kit's own cell models, not models written from the Liberty that the
# pattern generator reads; the memories as in the other netlist simulations
PATTERNS_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PATTERNS_CELL_MODELS ?= $(PATTERNS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(PATTERNS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
PATTERNS_MACRO_MODELS ?= $(foreach macro,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist,\
                           $(PATTERNS_KIT)/sg13g2_sram/verilog/$(macro).v) \
                         $(PATTERNS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                         $(PATTERNS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
PATTERNS_TB = tb/scan_patterns_tb.sv

PATTERNS_THREADS ?= 4
PATTERNS_LIMIT_S ?= 1800
PATTERNS_FIRST ?= 64
PATTERNS_DRAWN ?= 64
PATTERNS_SEED ?= 1
PATTERNS_SPEED_COUNT ?= 32
PATTERNS_CI_COUNT ?= 8

PATTERNS_XCHECK_DIR ?= $(PATTERNS_DIR)/xcheck
PATTERNS_XCHECK_JOBS ?= 4
PATTERNS_XCHECK_THREADS ?= 1
PATTERNS_XCHECK_MIN ?= 200
PATTERNS_XCHECK_CI_FAULTS ?= 8

# $(call patterns_files,list,netlists) writes the bench's file list
patterns_files = printf '%s\n' $(PATTERNS_TB) $(PATTERNS_CELL_MODELS) $(2) $(PATTERNS_MACRO_MODELS) > $(1)

patterns_check_inputs = for file in $(PATTERNS_TOP_NETLIST) $(PATTERNS_STRIPE_NETLIST) \
	  $(PATTERNS_CELL_MODELS) $(PATTERNS_MACRO_MODELS) $(1); do \
	  test -s $$file || { echo "patterns: no $$file"; exit 1; }; \
	done

# $(call patterns_run,folder,file list,cycle table,plusargs,threads) leaves folder/sim.log and folder/seconds
patterns_run = mkdir -p $(1) && rm -f $(1)/sim.log && start=$$(date +%s.%N); \
	$(call patterns_sim,$(2),$(1),+cycles=$(3) $(4),$(5)); echo $$? > $(1)/status; \
	echo "$$(date +%s.%N) - $$start" | bc > $(1)/seconds

# $(call patterns_judge,folder,label[,expect[,first mismatch]])
patterns_judge = $(PYTHON) dft/patterns_verdict.py run $(1)/sim.log $(if $(PATTERNS_CELLS),--cells $(PATTERNS_CELLS)) --label $(2) \
	$(if $(3),--expect $(3)) $(if $(4),--first-at "$(4)")

.PHONY: patterns-sim patterns-sim-ci patterns-xcheck patterns-xcheck-ci patterns-controls patterns-xcheck-faults

# every pattern, or the first PATTERNS_FIRST and PATTERNS_DRAWN drawn from the
# rest where the whole set would take longer than PATTERNS_LIMIT_S, judged by
# the speed of a short run against a one-pattern run
patterns-sim:
	@$(call patterns_check_inputs,$(PATTERNS_FILE))
	@rm -rf $(PATTERNS_DIR)/sim && mkdir -p $(PATTERNS_DIR)/sim
	@$(PATTERNS_SIM_VERSION) > $(PATTERNS_DIR)/sim/version.txt
	@$(call patterns_files,$(PATTERNS_DIR)/sim/files.f,$(PATTERNS_TOP_NETLIST) $(PATTERNS_STRIPE_NETLIST))
	@$(PYTHON) dft/cycles.py $(PATTERNS_FILE) --first 1 -o $(PATTERNS_DIR)/sim/speed_1.txt
	@$(PYTHON) dft/cycles.py $(PATTERNS_FILE) --first $(PATTERNS_SPEED_COUNT) -o $(PATTERNS_DIR)/sim/speed_n.txt
	@$(call patterns_run,$(PATTERNS_DIR)/sim/speed_1,$(PATTERNS_DIR)/sim/files.f,$(PATTERNS_DIR)/sim/speed_1.txt,,$(PATTERNS_THREADS))
	@$(call patterns_judge,$(PATTERNS_DIR)/sim/speed_1,patterns-sim-speed-1)
	@$(call patterns_run,$(PATTERNS_DIR)/sim/speed_n,$(PATTERNS_DIR)/sim/files.f,$(PATTERNS_DIR)/sim/speed_n.txt,,$(PATTERNS_THREADS))
	@$(call patterns_judge,$(PATTERNS_DIR)/sim/speed_n,patterns-sim-speed-$(PATTERNS_SPEED_COUNT))
	@$(PYTHON) dft/cycles.py $(PATTERNS_FILE) -o $(PATTERNS_DIR)/sim/all.txt > $(PATTERNS_DIR)/sim/all.log
	@one=$$(awk '/^end/{print $$2}' $(PATTERNS_DIR)/sim/speed_1.txt); \
	many=$$(awk '/^end/{print $$2}' $(PATTERNS_DIR)/sim/speed_n.txt); \
	all=$$(awk '/^end/{print $$2}' $(PATTERNS_DIR)/sim/all.txt); \
	t1=$$(cat $(PATTERNS_DIR)/sim/speed_1/seconds); tn=$$(cat $(PATTERNS_DIR)/sim/speed_n/seconds); \
	speed=$$(awk "BEGIN { if ($$tn > $$t1) printf \"%d\", ($$many - $$one) / ($$tn - $$t1) }"); \
	test -n "$$speed" && test "$$speed" -gt 0 || { echo "patterns-sim: FAIL no speed from $$t1 and $$tn s"; exit 1; }; \
	estimate=$$(awk "BEGIN { printf \"%d\", $$t1 + ($$all - $$one) / $$speed }"); \
	echo "speed: $$speed tester cycles/s with $(PATTERNS_THREADS) threads (runs of $$one and $$many cycles in $$t1 and $$tn s)" \
	  | tee $(PATTERNS_DIR)/sim/speed.txt; \
	if [ $$estimate -le $(PATTERNS_LIMIT_S) ]; then \
	  echo "selection: all patterns, $$all cycles, about $$estimate s" | tee -a $(PATTERNS_DIR)/sim/speed.txt; \
	  mv $(PATTERNS_DIR)/sim/all.txt $(PATTERNS_DIR)/sim/cycles.txt; \
	else \
	  echo "selection: the first $(PATTERNS_FIRST) and $(PATTERNS_DRAWN) drawn with seed $(PATTERNS_SEED), since all $$all cycles would take about $$estimate s" \
	    | tee -a $(PATTERNS_DIR)/sim/speed.txt; \
	  rm $(PATTERNS_DIR)/sim/all.txt; \
	  $(PYTHON) dft/cycles.py $(PATTERNS_FILE) --first $(PATTERNS_FIRST) --random $(PATTERNS_DRAWN) --seed $(PATTERNS_SEED) \
	    -o $(PATTERNS_DIR)/sim/cycles.txt || exit 1; \
	fi
	@$(call patterns_run,$(PATTERNS_DIR)/sim/run,$(PATTERNS_DIR)/sim/files.f,$(PATTERNS_DIR)/sim/cycles.txt,,$(PATTERNS_THREADS))
	@{ cat $(PATTERNS_DIR)/sim/version.txt $(PATTERNS_DIR)/sim/speed.txt; \
	  echo "patterns: $(PATTERNS_FILE) $$(sha1sum < $(PATTERNS_FILE) | cut -c1-12)"; \
	  echo "netlists: $(PATTERNS_TOP_NETLIST) $(PATTERNS_STRIPE_NETLIST)"; \
	  echo "applied: $$(grep -m1 '^patterns ' $(PATTERNS_DIR)/sim/cycles.txt | cut -d' ' -f2) patterns, listed in $(PATTERNS_DIR)/sim/cycles.txt"; \
	  echo "run: $$(cat $(PATTERNS_DIR)/sim/run/seconds) s, exit $$(cat $(PATTERNS_DIR)/sim/run/status)"; \
	  $(call patterns_judge,$(PATTERNS_DIR)/sim/run,patterns-sim); echo $$? > $(PATTERNS_DIR)/sim/verdict; \
	} | tee $(PATTERNS_DIR)/sim/summary.txt
	@test "$$(cat $(PATTERNS_DIR)/sim/verdict)" = 0

patterns-sim-ci:
	@$(call patterns_check_inputs,$(PATTERNS_FILE))
	@rm -rf $(PATTERNS_DIR)/sim_ci && mkdir -p $(PATTERNS_DIR)/sim_ci
	@$(call patterns_files,$(PATTERNS_DIR)/sim_ci/files.f,$(PATTERNS_TOP_NETLIST) $(PATTERNS_STRIPE_NETLIST))
	@$(PYTHON) dft/cycles.py $(PATTERNS_FILE) --first $(PATTERNS_CI_COUNT) -o $(PATTERNS_DIR)/sim_ci/cycles.txt
	@$(call patterns_run,$(PATTERNS_DIR)/sim_ci/run,$(PATTERNS_DIR)/sim_ci/files.f,$(PATTERNS_DIR)/sim_ci/cycles.txt,,$(PATTERNS_THREADS))
	@echo "patterns-sim-ci: $$(cat $(PATTERNS_DIR)/sim_ci/run/seconds) s"
	@$(call patterns_judge,$(PATTERNS_DIR)/sim_ci/run,patterns-sim-ci)

# one fault of the cross-check in its own planted copy of the netlists, on the
# cross-check's subset, to the first mismatch
$(PATTERNS_XCHECK_DIR)/f%/sim.log:
	@rm -rf $(@D) && mkdir -p $(@D)/planted
	@$(PYTHON) dft/plant_fault.py --faults $(PATTERNS_XCHECK) --id $* --top $(PATTERNS_TOP_NETLIST) \
	  --partition $(PATTERNS_STRIPE_NETLIST) $(addprefix --models ,$(PATTERNS_CELL_MODELS) $(PATTERNS_MACRO_MODELS)) \
	  -o $(@D)/planted > $(@D)/plant.log 2>&1 || { cat $(@D)/plant.log; exit 1; }
	@$(call patterns_files,$(@D)/files.f,$$(cat $(@D)/planted/netlists.txt))
	@$(call patterns_run,$(@D),$(@D)/files.f,$(PATTERNS_XCHECK_DIR)/cycles.txt,+stop_first +report=1,$(PATTERNS_XCHECK_THREADS))
	@rm -f $(@D)/planted/*.v

patterns-xcheck-faults: $(foreach id,$(PATTERNS_XCHECK_IDS),$(PATTERNS_XCHECK_DIR)/f$(id)/sim.log)

# $(call patterns_xcheck,label,command that lists the fault ids,least number of faults)
define patterns_xcheck
	@$(call patterns_check_inputs,$(PATTERNS_FILE) $(PATTERNS_XCHECK))
	@rm -rf $(PATTERNS_XCHECK_DIR) && mkdir -p $(PATTERNS_XCHECK_DIR)
	@$(PYTHON) dft/cycles.py $(PATTERNS_FILE) --xcheck $(PATTERNS_XCHECK) -o $(PATTERNS_XCHECK_DIR)/cycles.txt
	@$(2) > $(PATTERNS_XCHECK_DIR)/ids.txt
	@echo "$(1): $$(wc -l < $(PATTERNS_XCHECK_DIR)/ids.txt) faults, $(PATTERNS_XCHECK_JOBS) runs of $(PATTERNS_XCHECK_THREADS) thread side by side"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f dft/patterns.mk -k -j $(PATTERNS_XCHECK_JOBS) patterns-xcheck-faults \
	  PATTERNS_XCHECK_DIR=$(PATTERNS_XCHECK_DIR) PATTERNS_XCHECK_IDS="$$(cat $(PATTERNS_XCHECK_DIR)/ids.txt)" \
	  > $(PATTERNS_XCHECK_DIR)/runs.log 2>&1; \
	echo "$(1): wall time $$(( $$(date +%s) - start )) s" | tee $(PATTERNS_XCHECK_DIR)/wall.txt
	@$(PYTHON) dft/patterns_verdict.py xcheck $(PATTERNS_XCHECK) $(PATTERNS_XCHECK_DIR) -o $(PATTERNS_XCHECK_DIR).csv \
	  --ids "$$(cat $(PATTERNS_XCHECK_DIR)/ids.txt)" --min-faults $(3) --label $(1) | tee $(PATTERNS_XCHECK_DIR)/summary.txt; \
	  exit $${PIPESTATUS[0]}
endef

patterns-xcheck: SHELL = /bin/bash
patterns-xcheck:
	$(call patterns_xcheck,patterns-xcheck,awk '$$1 == "fault" {print $$2}' $(PATTERNS_XCHECK),$(PATTERNS_XCHECK_MIN))

# half of the sample detected by the generator, half not
patterns-xcheck-ci: SHELL = /bin/bash
patterns-xcheck-ci: PATTERNS_XCHECK_DIR = $(PATTERNS_DIR)/xcheck_ci
patterns-xcheck-ci:
	$(call patterns_xcheck,patterns-xcheck-ci,{ awk '$$1 == "fault" && $$6 == 1 {print $$2}' $(PATTERNS_XCHECK) \
	  | head -n $$(( $(PATTERNS_XCHECK_CI_FAULTS) / 2 )); awk '$$1 == "fault" && $$6 == 0 {print $$2}' $(PATTERNS_XCHECK) \
	  | head -n $$(( $(PATTERNS_XCHECK_CI_FAULTS) / 2 )); },$(PATTERNS_XCHECK_CI_FAULTS))

# runs that must fail: one expected bit flipped in a copy of the patterns, and
# a fault that the generator detects, planted in a copy of the netlists
PATTERNS_CONTROLS_DIR = $(PATTERNS_DIR)/controls
patterns-controls:
	@$(call patterns_check_inputs,$(PATTERNS_FILE) $(PATTERNS_XCHECK) $(PATTERNS_FAULTS))
	@rm -rf $(PATTERNS_CONTROLS_DIR) && mkdir -p $(PATTERNS_CONTROLS_DIR)/fault/planted
	@$(call patterns_files,$(PATTERNS_CONTROLS_DIR)/files.f,$(PATTERNS_TOP_NETLIST) $(PATTERNS_STRIPE_NETLIST))
	@$(PYTHON) dft/flip_expected.py $(PATTERNS_FILE) -o $(PATTERNS_CONTROLS_DIR)/flipped.txt \
	  > $(PATTERNS_CONTROLS_DIR)/flipped.where
	@$(PYTHON) dft/cycles.py $(PATTERNS_CONTROLS_DIR)/flipped.txt --first $(PATTERNS_CI_COUNT) \
	  -o $(PATTERNS_CONTROLS_DIR)/flipped_cycles.txt
	@$(call patterns_run,$(PATTERNS_CONTROLS_DIR)/flipped,$(PATTERNS_CONTROLS_DIR)/files.f,$(PATTERNS_CONTROLS_DIR)/flipped_cycles.txt,,$(PATTERNS_THREADS))
	@rm $(PATTERNS_CONTROLS_DIR)/flipped.txt
	@$(call patterns_judge,$(PATTERNS_CONTROLS_DIR)/flipped,patterns-controls-flipped-bit,fail,$$(cat $(PATTERNS_CONTROLS_DIR)/flipped.where))
	@id=$$(awk '$$1 == "fault" && $$6 == 1 {print $$2; exit}' $(PATTERNS_XCHECK)); \
	class=$$(awk -v id=$$id '$$1 == "fault" && $$2 == id {print $$3}' $(PATTERNS_FAULTS)); \
	test -n "$$id" -a "$$class" = DT || { echo "patterns-controls: FAIL no detected fault of class DT (fault '$$id' class '$$class')"; exit 1; }; \
	$(PYTHON) dft/plant_fault.py --faults $(PATTERNS_XCHECK) --id $$id --top $(PATTERNS_TOP_NETLIST) \
	  --partition $(PATTERNS_STRIPE_NETLIST) $(addprefix --models ,$(PATTERNS_CELL_MODELS) $(PATTERNS_MACRO_MODELS)) \
	  -o $(PATTERNS_CONTROLS_DIR)/fault/planted | tee $(PATTERNS_CONTROLS_DIR)/fault/plant.log
	@$(call patterns_files,$(PATTERNS_CONTROLS_DIR)/fault/files.f,$$(cat $(PATTERNS_CONTROLS_DIR)/fault/planted/netlists.txt))
	@$(PYTHON) dft/cycles.py $(PATTERNS_FILE) --xcheck $(PATTERNS_XCHECK) -o $(PATTERNS_CONTROLS_DIR)/fault/cycles.txt
	@$(call patterns_run,$(PATTERNS_CONTROLS_DIR)/fault,$(PATTERNS_CONTROLS_DIR)/fault/files.f,$(PATTERNS_CONTROLS_DIR)/fault/cycles.txt,,$(PATTERNS_THREADS))
	@rm -f $(PATTERNS_CONTROLS_DIR)/fault/planted/*.v
	@$(call patterns_judge,$(PATTERNS_CONTROLS_DIR)/fault,patterns-controls-planted-fault,fail)
	@echo "patterns-controls: both runs failed as they should"

# the cells modelled from the kit's Liberty instead, for a second reading:
# make patterns-liberty-models, then PATTERNS_CELL_MODELS=$(PATTERNS_DIR)/liberty/cells.v
PATTERNS_LIBERTY ?= $(PATTERNS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
.PHONY: patterns-liberty-models
patterns-liberty-models:
	@mkdir -p $(PATTERNS_DIR)/liberty
	$(PYTHON) scripts/liberty_models.py --lib $(PATTERNS_LIBERTY) --provided RM_IHPSG13_1P_512x32_c2_bm_bist \
	  --provided RM_IHPSG13_2P_512x16_c2_bm_bist -o $(PATTERNS_DIR)/liberty/cells.v \
	  $(PATTERNS_TOP_NETLIST) $(PATTERNS_STRIPE_NETLIST)
