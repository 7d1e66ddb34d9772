# continuous integration: function checks, both levels through detailed
# routing, the flow gates, equivalence and the early sign-off of each level

CI = build/ci
CI_PENDING = signoff/pending
STRIPE_MACRO_LIST = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist

# $(call flow_gate,level,database,sdc,extra libs,router report)
flow_gate = CHECK_MACROS="$(STRIPE_MACRO_LIST)" CHECK_EXTRA_LIBS="$(4)" CHECK_DB=$(2) CHECK_SDC=$(3) \
	CHECK_REPORT=$(CI)/$(1)_flow.txt FLOW_HOME=$(FLOW_HOME) \
	$(call pnr_script,flow/lib/flow_checks.tcl,$(CI)/$(1)_flow.log) && \
	$(PYTHON) scripts/check_flow.py $(1) $(CI)/$(1)_flow.txt $(CI)/$(1)_flow.log $(5) $(CI_PENDING)

.PHONY: ci ci-function ci-stripe ci-top

ci: ci-function ci-stripe ci-top
	@echo "ci: function, lrc_stripe and criffel_lrc passed"
	@echo "3 passed, 0 failed"

ci-function:
	@mkdir -p $(CI)
	signoff run signoff/lrc_stripe.toml --only lock,design,bench,coverage,mutants --out $(CI)/lrc_stripe_function
	signoff run signoff/criffel_lrc.toml --only lock,design,bench,coverage,mutants --out $(CI)/criffel_lrc_function
	$(MAKE) --no-print-directory bench-sim unit mbist-faults mbist-faults-controls

ci-stripe:
	@mkdir -p $(CI)
	$(MAKE) --no-print-directory lrc_stripe-finish lrc_stripe-views lrc_stripe-gds lrc_stripe-equiv lrc_stripe-rtl-equiv
	$(call flow_gate,lrc_stripe,$(STRIPE_RESULTS)/6_final.odb,constraints/lrc_stripe_func.sdc,,$(STRIPE)/reports/ihp-sg13g2/lrc_stripe/base/5_route_drc.rpt)
	signoff run signoff/lrc_stripe.toml --early $(STRIPE)/3_place.def --out $(CI)/lrc_stripe_early

ci-top:
	@mkdir -p $(CI)
	$(MAKE) --no-print-directory criffel_lrc-take-views
	$(MAKE) --no-print-directory criffel_lrc-gds criffel_lrc-check-floorplan criffel_lrc-flat-timing criffel_lrc-ir-modes \
	  criffel_lrc-rtl-equiv
	$(call flow_gate,criffel_lrc,$(TOP_RESULTS)/6_final.odb,constraints/criffel_lrc_func.sdc,$(TOP_STRIPE_TAKEN)/lrc_stripe_slow.lib,$(TOP_REPORTS)/5_route_drc.rpt)
	signoff run signoff/criffel_lrc.toml --early $(TOP_BUILD)/3_place.def --out $(CI)/criffel_lrc_early

# the README's pictures of the routed partition and top level
.PHONY: pictures
pictures: $(STRIPE_STAMPS)/finish $(TOP_STAMPS)/finish
	$(call stripe_def,6_final)
	$(call stripe_picture,6_final)
	convert $(STRIPE)/6_final.png -resize 640x -colors 64 runs/lrc_stripe_layout.png
	$(call top_picture,6_final,0)
	convert $(TOP_BUILD)/6_final.png -resize 640x -colors 64 runs/criffel_lrc_layout.png

# the whole sign-off: both levels from the checkout to GDS, then the sign-off
# command at each level and the project's own checks
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory lrc_stripe-gds lrc_stripe-views lrc_stripe-equiv lrc_stripe-rtl-equiv
	signoff run signoff/lrc_stripe.toml
	$(MAKE) --no-print-directory criffel_lrc-take-views
	$(MAKE) --no-print-directory criffel_lrc-gds criffel_lrc-flat-timing criffel_lrc-ir-modes criffel_lrc-rtl-equiv
	signoff run signoff/criffel_lrc.toml
	$(MAKE) --no-print-directory xcheck lrc_stripe-scan-sim criffel_lrc-scan-sim hold-share bench-sim unit mbist-faults

# hold-repair buffers under 2% of each level's cell area
.PHONY: hold-share
hold-share:
	$(PYTHON) scripts/hold_buffer_share.py 2 $(STRIPE)/lrc_stripe_final.def $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
	$(PYTHON) scripts/hold_buffer_share.py 2 $(TOP_BUILD)/6_final.def $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# hand-off views of both levels: GDS, LEF, Liberty per corner, netlists, SPEF, SDC
HANDOFF = build/handoff
.PHONY: handoff
handoff: $(STRIPE_STAMPS)/views $(STRIPE_STAMPS)/gds
	$(MAKE) --no-print-directory criffel_lrc-take-views criffel_lrc-gds
	mkdir -p $(HANDOFF)/criffel_lrc $(HANDOFF)/lrc_stripe
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner VIEW_DB=$(TOP_RESULTS)/6_final.odb VIEW_DIR=$(HANDOFF)/criffel_lrc \
	  VIEW_STRIPE_DIR=$(TOP_STRIPE_TAKEN) VIEW_SDC=constraints/criffel_lrc_func.sdc FLOW_HOME=$(FLOW_HOME) \
	  $(call pnr_script,flow/criffel_lrc/views.tcl,$(HANDOFF)/criffel_lrc/$$corner.log) || exit 1; \
	done
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/criffel_lrc/criffel_lrc.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/criffel_lrc/criffel_lrc.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/criffel_lrc/criffel_lrc.spef
	cp constraints/criffel_lrc*.sdc $(HANDOFF)/criffel_lrc/
	cp $(STRIPE)/views/lrc_stripe.lef $(STRIPE)/views/lrc_stripe_*.lib $(STRIPE)/lrc_stripe.gds $(HANDOFF)/lrc_stripe/
	cp $(STRIPE)/lrc_stripe_final.v $(HANDOFF)/lrc_stripe/lrc_stripe.v
	cp $(STRIPE_RESULTS)/6_final.spef $(HANDOFF)/lrc_stripe/lrc_stripe.spef
	cp constraints/lrc_stripe*.sdc $(HANDOFF)/lrc_stripe/
	ls -l $(HANDOFF)/*
