# stuck-at patterns of the final netlists: the partition in its four
# instances under the top
ATPG = build/atpg
ATPG_THREADS ?= 8
ATPG_SEED ?= 1
ATPG_SAMPLE ?= 200
ATPG_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
ATPG_LIB = $(ATPG_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ATPG_MACRO_LIBS = $(foreach macro,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist,\
	$(ATPG_KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
ATPG_TOP_NETLIST ?= build/criffel_lrc/flow/results/ihp-sg13g2/criffel_lrc/base/6_final.v
ATPG_STRIPE_NETLIST ?= $(firstword $(wildcard build/criffel_lrc/stripe/lrc_stripe_final.v) build/lrc_stripe/lrc_stripe_final.v)
ATPG_NETLISTS = $(ATPG_TOP_NETLIST) $(ATPG_STRIPE_NETLIST)
ATPG_CXXFLAGS = -O2 -std=c++17 -pthread
# the spare cells that an ECO wired into logic, one a line; their faults count
# in their level and the report lists them
ATPG_USED_SPARES ?= $(USED_SPARES)
atpg_used = $(if $(ATPG_USED_SPARES),--used-spares $(ATPG_USED_SPARES))

.PHONY: atpg atpg-model atpg-control

$(ATPG)/atpg: dft/atpg.cpp
	@mkdir -p $(ATPG)
	g++ $(ATPG_CXXFLAGS) -o $@ $< -lcadical

atpg-model:
	@mkdir -p $(ATPG)
	@for netlist in $(ATPG_NETLISTS); do test -s $$netlist || { echo "atpg: no netlist $$netlist"; exit 1; }; done
	$(PYTHON) dft/model.py --lib $(ATPG_LIB) $(addprefix --macro-lib ,$(ATPG_MACRO_LIBS)) --top criffel_lrc \
	  --constraints dft/test_constraints.txt -o $(ATPG)/model.txt $(ATPG_NETLISTS)

# the whole set, its faults, the sampled cross-check and the report with the coverage goal
atpg: $(ATPG)/atpg atpg-model
	$(ATPG)/atpg --model $(ATPG)/model.txt --out $(ATPG) --threads $(ATPG_THREADS) --seed $(ATPG_SEED) \
	  --sample $(ATPG_SAMPLE) $(atpg_used) > $(ATPG)/run.log 2>&1 || { tail -5 $(ATPG)/run.log; exit 1; }
	@grep -v "deterministic: [0-9]* of" $(ATPG)/run.log
	$(PYTHON) dft/report.py --run $(ATPG) $(atpg_used) -o $(ATPG)/report.txt $(ATPG_NETLISTS)

# the model and the coverage goal must fail on bad inputs: a chain cut at one
# scan input pin, and a pattern set cut short (one random batch, one
# conflict a fault and no retries), which misses the goal in the partition
atpg-control: $(ATPG)/atpg
	@mkdir -p $(ATPG)/control
	$(PYTHON) scripts/netlist_edit.py --tie 'sg13g2_sdfrbpq_1' 100 SCD "1'b0" -o $(ATPG)/control/top_cut.v $(ATPG_TOP_NETLIST)
	@if $(PYTHON) dft/model.py --lib $(ATPG_LIB) $(addprefix --macro-lib ,$(ATPG_MACRO_LIBS)) --top criffel_lrc \
	  --constraints dft/test_constraints.txt -o $(ATPG)/control/model.txt $(ATPG)/control/top_cut.v $(ATPG_STRIPE_NETLIST) \
	  > $(ATPG)/control/model.log 2>&1; then echo "atpg-control: FAIL, a cut chain was accepted"; exit 1; fi
	@tail -1 $(ATPG)/control/model.log
	@mkdir -p $(ATPG)/control/short
	$(ATPG)/atpg --model $(ATPG)/model.txt --out $(ATPG)/control/short --threads $(ATPG_THREADS) --seed $(ATPG_SEED) \
	  --random-batches 1 --conflicts 1 --retry-conflicts 1 --no-what-if --sample $(ATPG_SAMPLE) $(atpg_used) \
	  > $(ATPG)/control/short/run.log 2>&1 || { tail -5 $(ATPG)/control/short/run.log; exit 1; }
	@if $(PYTHON) dft/report.py --run $(ATPG)/control/short $(atpg_used) --pending /dev/null -o $(ATPG)/control/report.txt $(ATPG_NETLISTS) \
	  > $(ATPG)/control/report.log 2>&1; then echo "atpg-control: FAIL, a short pattern set passed the goal"; exit 1; fi
	@grep '^coverage' $(ATPG)/control/report.log
	@echo "atpg-control: pass, both bad inputs failed"
