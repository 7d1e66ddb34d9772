# continuous integration: function checks, both levels through detailed
# routing, the flow gates, equivalence and the early sign-off of each level,
# then the scan patterns with a few of them and a few sampled faults in the
# simulator

CI = build/ci
CI_PENDING = signoff/pending
STRIPE_MACRO_LIST = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist

# $(call flow_gate,level,database,sdc,extra libs,router report[,used spares list])
flow_gate = CHECK_MACROS="$(STRIPE_MACRO_LIST)" CHECK_EXTRA_LIBS="$(4)" CHECK_DB=$(2) CHECK_SDC=$(3) \
	CHECK_REPORT=$(CI)/$(1)_flow.txt CHECK_USED_SPARES="$(6)" FLOW_HOME=$(FLOW_HOME) \
	$(call pnr_script,flow/lib/flow_checks.tcl,$(CI)/$(1)_flow.log) && \
	$(PYTHON) scripts/check_flow.py $(1) $(CI)/$(1)_flow.txt $(CI)/$(1)_flow.log $(5) $(CI_PENDING)

.PHONY: ci ci-function ci-layout ci-stripe ci-top

# The function checks read no layout, so they run beside the two levels'
# layouts, which run one after the other since the top takes the
# partition's views. Each side runs its own targets in order; the function
# side's log follows the layout side's.
ci:
	@mkdir -p $(CI)
	@$(MAKE) --no-print-directory ci-function > $(CI)/function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory ci-layout; layout=$$?; \
	wait $$function; status=$$?; \
	echo "ci: the function side's log"; cat $(CI)/function.log; \
	if [ $$status -ne 0 ]; then echo "ci: function FAILED"; fi; \
	if [ $$layout -ne 0 ]; then echo "ci: layout FAILED"; fi; \
	test $$status -eq 0 -a $$layout -eq 0 || { passed=$$(( (status == 0) + 2 * (layout == 0) )); echo "$$passed passed, $$(( 3 - passed )) failed"; exit 1; }
	@echo "ci: function, lrc_stripe and criffel_lrc passed"
	@echo "3 passed, 0 failed"

ci-layout:
	@$(MAKE) --no-print-directory ci-stripe
	@$(MAKE) --no-print-directory ci-top

ci-function:
	@mkdir -p $(CI)
	signoff run signoff/lrc_stripe.toml --only lock,design,bench,coverage,mutants --out $(CI)/lrc_stripe_function
	signoff run signoff/criffel_lrc.toml --only lock,design,bench,coverage,mutants --out $(CI)/criffel_lrc_function
	$(MAKE) --no-print-directory bench overrun-control paced-control bench-sim unit mbist-faults mbist-faults-controls

ci-stripe:
	@mkdir -p $(CI)
	$(MAKE) --no-print-directory lrc_stripe-finish lrc_stripe-views lrc_stripe-gds lrc_stripe-equiv lrc_stripe-rtl-equiv \
	  lrc_stripe-floorplan-control
	$(call flow_gate,lrc_stripe,$(STRIPE_RESULTS)/6_final.odb,constraints/lrc_stripe_func.sdc,,$(STRIPE)/reports/ihp-sg13g2/lrc_stripe/base/5_route_drc.rpt)
	signoff run signoff/lrc_stripe.toml --early $(STRIPE)/3_place.def --out $(CI)/lrc_stripe_early

ci-top:
	@mkdir -p $(CI)
	$(MAKE) --no-print-directory criffel_lrc-take-views
	$(MAKE) --no-print-directory criffel_lrc-gds criffel_lrc-check-floorplan criffel_lrc-flat-timing criffel_lrc-ir-modes \
	  criffel_lrc-rtl-equiv lrc_stripe-mbist-sim criffel_lrc-mbist-sim
	$(call flow_gate,criffel_lrc,$(TOP_RESULTS)/6_final.odb,constraints/criffel_lrc_func.sdc,$(TOP_STRIPE_TAKEN)/lrc_stripe_slow.lib,$(TOP_REPORTS)/5_route_drc.rpt,$(USED_SPARES))
	signoff run signoff/criffel_lrc.toml --early $(TOP_BUILD)/3_place.def --out $(CI)/criffel_lrc_early
	$(MAKE) --no-print-directory atpg atpg-control used-spares-control patterns-sim-ci patterns-xcheck-ci patterns-controls

# every check that reads a used-spares list must fail on a name that the
# design lacks and on one that is not a spare, and must take a real list:
# two of the top's spares, whose faults move to the top's row
USED_CONTROL = $(CI)/used_spares
USED_CONTROL_DEF = $(TOP_BUILD)/6_final.def
# $(call used_must_fail,what,command,log)
# A failure counts only when the check names the bad entry, so that a check
# that cannot run at all does not pass for one that refused the list.
used_must_fail = if $(2) > $(3) 2>&1; then echo "used-spares-control: FAIL, $(1) took $$list"; exit 1; fi; \
	tail -1 $(3) | grep -qF "$$(cat $(USED_CONTROL)/$$list.txt)" || \
	  { echo "used-spares-control: FAIL, $(1) failed without naming the entry"; tail -3 $(3); exit 1; }; \
	echo "  $(1): $$(tail -1 $(3))"
# $(call used_flow_check,list,output prefix)
used_flow_check = CHECK_MACROS="$(STRIPE_MACRO_LIST)" CHECK_EXTRA_LIBS=$(TOP_STRIPE_TAKEN)/lrc_stripe_slow.lib \
	CHECK_DB=$(TOP_RESULTS)/6_final.odb CHECK_SDC=constraints/criffel_lrc_func.sdc CHECK_REPORT=$(2).txt \
	CHECK_USED_SPARES=$(1) FLOW_HOME=$(FLOW_HOME) $(call pnr_script,flow/lib/flow_checks.tcl,$(2).log)

.PHONY: used-spares-control
used-spares-control:
	@rm -rf $(USED_CONTROL) && mkdir -p $(USED_CONTROL)
	@test -x $(ATPG)/atpg && test -s $(ATPG)/model.txt && test -s $(ATPG)/summary.json && test -s $(USED_CONTROL_DEF)
	@grep -o -m1 'spare[0-9]*_nand3' $(ATPG_TOP_NETLIST) > $(USED_CONTROL)/real.txt
	@grep -o -m1 'spare[0-9]*_flop' $(ATPG_TOP_NETLIST) >> $(USED_CONTROL)/real.txt
	@test $$(wc -l < $(USED_CONTROL)/real.txt) -eq 2
	@printf 'spare9999_nand3\n' > $(USED_CONTROL)/absent.txt
	@grep -o -m1 'u_revision[.][A-Za-z0-9_]*' $(ATPG_TOP_NETLIST) > $(USED_CONTROL)/not_spare.txt
	@for list in absent not_spare; do \
	  echo "used-spares-control: $$list"; \
	  file=$(USED_CONTROL)/$$list; \
	  $(call used_must_fail,netlist edit,$(call strip_spares,$(ATPG_TOP_NETLIST),$$file.v,$$file.txt),$$file.edit.log); \
	  $(call used_must_fail,pattern generator,$(ATPG)/atpg --model $(ATPG)/model.txt --out $(USED_CONTROL) \
	    --threads 1 --used-spares $$file.txt,$$file.atpg.log); \
	  $(call used_must_fail,pattern report,$(PYTHON) dft/report.py --run $(ATPG) --used-spares $$file.txt \
	    -o $$file.report.txt $(ATPG_NETLISTS),$$file.report.log); \
	  $(call used_must_fail,spare report,$(PYTHON) scripts/spare_report.py $(USED_CONTROL_DEF) \
	    $(addprefix --lef ,$(TOP_LEFS)) --level criffel_lrc --used $$file.txt,$$file.spares.log); \
	  $(call used_must_fail,flow gate,$(call used_flow_check,$$file.txt,$$file.flow),$$file.flow.out); \
	done
	@echo "used-spares-control: real list $$(tr '\n' ' ' < $(USED_CONTROL)/real.txt)"
	@$(call strip_spares,$(ATPG_TOP_NETLIST),$(USED_CONTROL)/real.v,$(USED_CONTROL)/real.txt)
	@tail -1 $(USED_CONTROL)/real.v.log
	@for name in $$(cat $(USED_CONTROL)/real.txt); do grep -q " $$name (" $(USED_CONTROL)/real.v || exit 1; done
	@$(PYTHON) scripts/spare_report.py $(USED_CONTROL_DEF) $(addprefix --lef ,$(TOP_LEFS)) --level criffel_lrc \
	  --used $(USED_CONTROL)/real.txt | grep '2 spare cells used'
	@mkdir -p $(USED_CONTROL)/short
	@$(ATPG)/atpg --model $(ATPG)/model.txt --out $(USED_CONTROL)/short --threads $(ATPG_THREADS) --seed $(ATPG_SEED) \
	  --random-batches 1 --conflicts 1 --retry-conflicts 1 --no-what-if --sample $(ATPG_SAMPLE) \
	  --used-spares $(USED_CONTROL)/real.txt > $(USED_CONTROL)/short/run.log 2>&1 || { tail -5 $(USED_CONTROL)/short/run.log; exit 1; }
	@grep 'used spare cells in' $(USED_CONTROL)/short/run.log
	@$(PYTHON) dft/report.py --run $(USED_CONTROL)/short --used-spares $(USED_CONTROL)/real.txt --pending /dev/null \
	  -o $(USED_CONTROL)/short/report.txt $(ATPG_NETLISTS) > /dev/null 2>&1; \
	  grep -q '^used spare cells: 2, their [0-9]* faults counted in criffel_lrc' $(USED_CONTROL)/short/report.txt && \
	  grep -q '^reason: ' $(USED_CONTROL)/short/report.txt && grep '^used spare cells' $(USED_CONTROL)/short/report.txt
	@echo "used-spares-control: pass, both bad lists failed in every check and the real list was taken"

# the README's pictures of the routed partition and top level
.PHONY: pictures
pictures: $(STRIPE_STAMPS)/finish $(TOP_STAMPS)/finish
	$(call stripe_def,6_final)
	$(call stripe_picture,6_final)
	convert $(STRIPE)/6_final.png -resize 640x -colors 64 runs/lrc_stripe_layout.png
	$(call top_picture,6_final,0,-rd inner_def=$(STRIPE)/lrc_stripe_final.def \
	  -rd inner_lefs="$(foreach macro,$(STRIPE_MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)")
	convert $(TOP_BUILD)/6_final.png -resize 640x -colors 64 runs/criffel_lrc_layout.png

# the integration notes' pin table, from the top's final DEF
PIN_TABLE_DEF = build/criffel_lrc/6_final.def
.PHONY: pin-table
pin-table:
	$(PYTHON) scripts/pin_table.py $(PIN_TABLE_DEF) doc/criffel_lrc_pins.rst

# the integration notes' tables of spare modules and revision pairs, from
# the final DEFs of both levels
.PHONY: spare-tables
spare-tables:
	$(PYTHON) scripts/spare_report.py $(STRIPE)/lrc_stripe_final.def $(addprefix --lef ,$(STRIPE_LEFS)) \
	  --level lrc_stripe --table doc/lrc_stripe_spares.rst
	$(PYTHON) scripts/spare_report.py build/criffel_lrc/6_final.def $(addprefix --lef ,$(TOP_LEFS)) \
	  --level criffel_lrc --table doc/criffel_lrc_spares.rst
	$(PYTHON) scripts/revision_report.py build/criffel_lrc/6_final.def --id-low $(TOP_REVISION_ID) \
	  --version $(TOP_REVISION_VERSION) --table doc/criffel_lrc_revision.rst

# the whole sign-off: both levels from the checkout to GDS, the sign-off
# command on each, the project's own checks on the final netlists, and the
# scan patterns with their proof, power and hand-off
# SIGNOFF_ARGS passes options to both sign-off runs, such as --record after
# a change that moves the recorded figures
SIGNOFF_ARGS ?=
# The controls of the bench's checks and assertions read no layout, so they
# run beside the rest, and the sign-off waits for them at its end.
.PHONY: signoff
signoff:
	@mkdir -p build/controls && rm -f build/controls/bench.status
	@{ $(MAKE) --no-print-directory bench-controls BENCH_DIR=build/controls/bench > build/controls/bench.log 2>&1; \
	  echo $$? > build/controls/bench.status; } &
	$(MAKE) --no-print-directory lrc_stripe-gds lrc_stripe-views lrc_stripe-equiv lrc_stripe-rtl-equiv
	signoff run signoff/lrc_stripe.toml $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory criffel_lrc-take-views
	$(MAKE) --no-print-directory criffel_lrc-gds criffel_lrc-rtl-equiv
	signoff run signoff/criffel_lrc.toml $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory lrc_stripe-scan-sim lrc_stripe-mbist-sim criffel_lrc-scan-sim criffel_lrc-mbist-sim \
	  unit mbist-faults mbist-faults-netlist bench-sim xcheck criffel_lrc-flat-timing criffel_lrc-flat-timing-control \
	  criffel_lrc-ir-modes hold-share
	$(MAKE) --no-print-directory atpg atpg-control handoff
	$(MAKE) --no-print-directory patterns-sim patterns-xcheck patterns-controls patterns-power stil stil-syntax
	@while [ ! -f build/controls/bench.status ]; do sleep 10; done; \
	grep -h -E '^[a-z-]+(: | FAIL)' build/controls/bench.log | cut -c1-160; \
	test "$$(cat build/controls/bench.status)" = 0 || { echo "signoff: bench-controls FAILED"; exit 1; }

# hold-repair buffers under 2% of each level's cell area
.PHONY: hold-share
hold-share:
	$(PYTHON) scripts/hold_buffer_share.py 2 $(STRIPE)/lrc_stripe_final.def $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
	$(PYTHON) scripts/hold_buffer_share.py 2 $(TOP_BUILD)/6_final.def $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# hand-off views of both levels
# HANDOFF_BUILD empty takes finished builds as they are, from HANDOFF_STRIPE
# and HANDOFF_TOP, without running any flow.
HANDOFF = build/handoff
HANDOFF_BUILD = yes
HANDOFF_STRIPE = $(STRIPE)
HANDOFF_TOP = $(TOP_BUILD)
HANDOFF_STRIPE_RESULTS = $(HANDOFF_STRIPE)/results/ihp-sg13g2/lrc_stripe/base
HANDOFF_RELEASE = 3.0
HANDOFF_PATTERNS = build/atpg/patterns.txt
HANDOFF_TOP_RESULTS = $(HANDOFF_TOP)/flow/results/ihp-sg13g2/criffel_lrc/$(TOP_VARIANT)
HANDOFF_TAKEN = $(HANDOFF_TOP)/stripe
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_MODES = func mbist shift capture
HANDOFF_CORNERS = slow typ fast
HANDOFF_TOLERANCE = 0.001
HANDOFF_DEF_READER = openroad -no_splash -exit
HANDOFF_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
HANDOFF_STRIPE_LEFS = $(HANDOFF_LEFS) $(foreach macro,$(STRIPE_MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
HANDOFF_TOP_LEFS = $(HANDOFF_LEFS) $(HANDOFF_TAKEN)/lrc_stripe.lef
HANDOFF_STRIPE_FILES = views/lrc_stripe.lef views/lrc_stripe_slow.lib views/lrc_stripe_typ.lib \
	views/lrc_stripe_fast.lib lrc_stripe.gds lrc_stripe_final.v
HANDOFF_INPUTS = $(addprefix $(HANDOFF_STRIPE)/,$(HANDOFF_STRIPE_FILES)) $(HANDOFF_TOP)/6_final.def \
	$(addprefix $(HANDOFF_STRIPE_RESULTS)/6_final.,odb def) $(HANDOFF_STRIPE)/lrc_stripe_final.spef \
	$(addprefix $(HANDOFF_TOP_RESULTS)/6_final.,odb def v gds) $(HANDOFF_TOP_RESULTS)/6_final_kit.spef \
	$(addprefix $(HANDOFF_TAKEN)/,lrc_stripe.lef lrc_stripe_slow.lib lrc_stripe_typ.lib lrc_stripe_fast.lib \
	  lrc_stripe.gds lrc_stripe_final.v lrc_stripe_final.spef) $(HANDOFF_PATTERNS)

# $(call handoff_sdc,level,database,parasitics,macros,partition views)
# The project's SDC of each mode is timed at each corner and written out with
# its port delays resolved, and the written file is then timed alone.
handoff_sdc = for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do for step in source resolved; do \
	  SDC_STEP=$$step SDC_MODE=$$mode SDC_CORNER=$$corner SDC_MACROS="$(4)" SDC_STRIPE_DIR="$(5)" \
	  SDC_DB=$(2) SDC_SPEF=$(HANDOFF)/$(1)/$(1)_$$corner.spef SDC_SOURCE=constraints/$(1)_$$mode.sdc \
	  SDC_RESOLVED=$(HANDOFF)/$(1)/$(1)_$${mode}_$$corner.sdc SDC_RECORD=$(HANDOFF_LOGS)/sdc/$(1)_$${mode}_$$corner.$$step \
	  $(call pnr_script,flow/lib/handoff_sdc.tcl,$(HANDOFF_LOGS)/sdc/$(1)_$${mode}_$${corner}_$$step.log) || \
	  { tail -5 $(HANDOFF_LOGS)/sdc/$(1)_$${mode}_$${corner}_$$step.log; exit 1; }; \
	done; done; done

# $(call handoff_scan,level,database,final DEF,chains,macros,partition views,partition walk,LEFs)
handoff_scan = CHAINS_DB=$(2) CHAINS_SDC=constraints/$(1)_shift.sdc CHAINS_MACROS="$(5)" CHAINS_STRIPE_DIR="$(6)" \
	  CHAINS_STRIPE_WALK="$(7)" CHAINS_WALK=$(HANDOFF_LOGS)/scan/$(1).walk \
	  $(call pnr_script,flow/lib/scan_chains.tcl,$(HANDOFF_LOGS)/scan/$(1)_walk.log) && \
	$(PYTHON) scripts/scan_definitions.py $(HANDOFF_LOGS)/scan/$(1).walk --design $(1) --chains $(4) \
	  $(if $(7),--partition lrc_stripe=$(7)) --table $(HANDOFF)/$(1)/$(1)_scan_chains.csv \
	  --cells $(HANDOFF)/$(1)/$(1)_scan_cells.csv --def $(HANDOFF)/$(1)/$(1)_scan.def && \
	$(PYTHON) scripts/check_scan_def.py merge $(HANDOFF)/$(1)/$(1)_scan.def $(3) $(HANDOFF_LOGS)/scan/$(1)_merged.def && \
	READ_LEFS="$(8)" READ_DEF=$(HANDOFF_LOGS)/scan/$(1)_merged.def READ_LIST=$(HANDOFF_LOGS)/scan/$(1)_read.txt \
	  $(HANDOFF_DEF_READER) flow/lib/scan_def_read.tcl > $(HANDOFF_LOGS)/scan/$(1)_read.log 2>&1 && \
	rm $(HANDOFF_LOGS)/scan/$(1)_merged.def && \
	$(PYTHON) scripts/check_scan_def.py compare $(HANDOFF)/$(1)/$(1)_scan.def $(HANDOFF_LOGS)/scan/$(1)_read.txt

.PHONY: handoff
handoff: $(if $(HANDOFF_BUILD),$(STRIPE_STAMPS)/views $(STRIPE_STAMPS)/gds)
	$(if $(HANDOFF_BUILD),$(MAKE) --no-print-directory criffel_lrc-take-views criffel_lrc-gds)
	for file in $(HANDOFF_INPUTS); do test -s $$file || { echo "handoff: missing $$file"; exit 1; }; done
	for file in lrc_stripe.lef lrc_stripe_slow.lib lrc_stripe_typ.lib lrc_stripe_fast.lib; do \
	  cmp $(HANDOFF_STRIPE)/views/$$file $(HANDOFF_TAKEN)/$$file || \
	  { echo "handoff: the top was built on another $$file"; exit 1; }; done
	cmp $(HANDOFF_STRIPE)/lrc_stripe.gds $(HANDOFF_TAKEN)/lrc_stripe.gds
	cmp $(HANDOFF_STRIPE)/lrc_stripe_final.v $(HANDOFF_TAKEN)/lrc_stripe_final.v
	cmp $(HANDOFF_STRIPE)/lrc_stripe_final.spef $(HANDOFF_TAKEN)/lrc_stripe_final.spef
	rm -rf $(HANDOFF)/lrc_stripe $(HANDOFF)/criffel_lrc $(HANDOFF_LOGS) $(HANDOFF)/MANIFEST.rst
	mkdir -p $(HANDOFF)/lrc_stripe $(HANDOFF)/criffel_lrc $(HANDOFF_LOGS)/sdc $(HANDOFF_LOGS)/scan $(HANDOFF_LOGS)/views \
	  $(HANDOFF_LOGS)/stil

# layout, abstract, timing views, netlists and parasitics
	cp $(HANDOFF_STRIPE)/lrc_stripe.gds $(HANDOFF_STRIPE)/views/lrc_stripe.lef $(HANDOFF_STRIPE)/views/lrc_stripe_*.lib \
	  $(HANDOFF)/lrc_stripe/
	cp $(HANDOFF_STRIPE)/lrc_stripe_final.v $(HANDOFF)/lrc_stripe/lrc_stripe.v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_STRIPE)/views/lrc_stripe_final_$$corner.spef $(HANDOFF)/lrc_stripe/lrc_stripe_$$corner.spef || exit 1; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_DB=$(HANDOFF_TOP_RESULTS)/6_final.odb VIEW_DIR=$(HANDOFF)/criffel_lrc \
	  VIEW_STRIPE_DIR=$(HANDOFF_TAKEN) VIEW_SDC=constraints/criffel_lrc_func.sdc FLOW_HOME=$(FLOW_HOME) \
	  VIEW_SPEF=$(HANDOFF_TOP_RESULTS)/6_final_kit.spef VIEW_ROOT=$(CURDIR) \
	  $(call pnr_script,flow/criffel_lrc/views.tcl,$(HANDOFF_LOGS)/views/criffel_lrc_$$corner.log) || exit 1; \
	  test -s $(HANDOFF)/criffel_lrc/criffel_lrc_$$corner.lib || { echo "handoff: no $$corner view"; exit 1; }; \
	done
	test -s $(HANDOFF)/criffel_lrc/criffel_lrc.lef
	$(PYTHON) scripts/lef_keepout.py --def $(HANDOFF_TOP)/6_final.def --lef $(HANDOFF)/criffel_lrc/criffel_lrc.lef
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF)/criffel_lrc/criffel_lrc.gds
	cp $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF)/criffel_lrc/criffel_lrc.v

# standalone constraints, held to the project's
	$(call handoff_sdc,lrc_stripe,$(HANDOFF_STRIPE_RESULTS)/6_final.odb,$(HANDOFF_STRIPE_RESULTS)/6_final.spef,$(STRIPE_MACROS),)
	$(call handoff_sdc,criffel_lrc,$(HANDOFF_TOP_RESULTS)/6_final.odb,$(HANDOFF_TOP_RESULTS)/6_final.spef,,$(HANDOFF_TAKEN))
	$(PYTHON) scripts/check_handoff_sdc.py $(HANDOFF_LOGS)/sdc --levels lrc_stripe criffel_lrc --modes $(HANDOFF_MODES) \
	  --corners $(HANDOFF_CORNERS) --tolerance $(HANDOFF_TOLERANCE) --table $(HANDOFF_LOGS)/sdc_check.rst

# scan definitions, the partition's first since the top's chains pass through it
	$(call handoff_scan,lrc_stripe,$(HANDOFF_STRIPE_RESULTS)/6_final.odb,$(HANDOFF_STRIPE_RESULTS)/6_final.def,8,$(STRIPE_MACROS),,,$(HANDOFF_STRIPE_LEFS))
	$(call handoff_scan,criffel_lrc,$(HANDOFF_TOP_RESULTS)/6_final.odb,$(HANDOFF_TOP_RESULTS)/6_final.def,40,,$(HANDOFF_TAKEN),$(HANDOFF_LOGS)/scan/lrc_stripe.walk,$(HANDOFF_TOP_LEFS))

# scan test patterns, on the top's scan definitions
	$(call stil_write,$(HANDOFF_PATTERNS),$(HANDOFF)/criffel_lrc/criffel_lrc.v,$(HANDOFF)/criffel_lrc/criffel_lrc_scan_cells.csv,$(HANDOFF)/criffel_lrc/criffel_lrc_scan_chains.csv,$(HANDOFF)/criffel_lrc/criffel_lrc_patterns.stil,$(HANDOFF_LOGS)/stil/criffel_lrc_patterns.txt,$(HANDOFF_LOGS)/stil/criffel_lrc_check.log)

	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF) --release $(HANDOFF_RELEASE) --stripe $(HANDOFF_STRIPE) --top $(HANDOFF_TOP_RESULTS) \
	  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --tolerance $(HANDOFF_TOLERANCE) \
	  --patterns $(HANDOFF_LOGS)/stil/criffel_lrc_patterns.txt
	ls -l $(HANDOFF)/*
