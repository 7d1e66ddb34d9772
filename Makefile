.DEFAULT_GOAL := help

include tools/tools.mk
-include flow/criffel_lrc/top.mk
-include tb/bench.mk
-include tools/sim.mk
-include tb/scan.mk
-include tb/faults.mk

PYTHON ?= python3
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: help FORCE
help:
	@echo "lrc_stripe: lrc_stripe-synth -floorplan -place -cts -grt -route -finish -views -gds -equiv -rtl-equiv -ir-modes"
	@echo "            lrc_stripe-clock-power"
	@echo "criffel_lrc: criffel_lrc-take-views -synth -floorplan -place -cts -grt -route -finish -gds -flat-timing -flat-timing-control -clock-power"
	@echo "             criffel_lrc-rtl-equiv -ir-modes"
	@echo "function: bench bench-controls bench-starts bench-sim unit mbist-faults mbist-faults-controls cases xcheck"
	@echo "checks: ci signoff hold-share handoff"
	@echo "test patterns: atpg atpg-control patterns-sim patterns-xcheck patterns-controls patterns-power stil stil-syntax"

FORCE:

# stage stamps
# A stamp holds the checksum of a stage's inputs, so a stage runs again when
# their content changes and not when only their dates do. Each stamp is an
# input of the next stage, which starts from the database the last one saved.
stamp_inputs = $(filter-out FORCE,$^)
stamp_same = sum=$$(cat $(stamp_inputs) | sha1sum | cut -d' ' -f1); \
	test -f $@ && test "$$sum" = "$$(cat $@)" && echo "$(notdir $@): inputs unchanged"
stamp_write = echo "$$sum" > $@

# lrc_stripe
STRIPE = build/lrc_stripe
STRIPE_STAMPS = $(STRIPE)/stamps
STRIPE_CONFIG = flow/lrc_stripe/config.mk
STRIPE_RESULTS = $(STRIPE)/results/ihp-sg13g2/lrc_stripe/base
STRIPE_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
STRIPE_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/lrc_stripe.json'))['files']))")
STRIPE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(STRIPE_MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
STRIPE_FLOW_COMMON = $(STRIPE_CONFIG) flow/lrc_stripe/setup.tcl tools/tools.mk flow/lib/export_def.tcl flow/lib/picture.tcl
STRIPE_PNR = $(call pnr_flow,$(STRIPE_CONFIG),$(STRIPE),$(1)) > $(STRIPE)/$(2).log 2>&1

# $(call stripe_def,stage) writes build/lrc_stripe/STAGE.def from the stage's database
stripe_def = DB_FILE=$(STRIPE_RESULTS)/$(1).odb DEF_FILE=$(STRIPE)/$(1).def \
	$(call pnr_script,flow/lib/export_def.tcl,$(STRIPE)/$(1)_def.log)
# $(call stripe_picture,stage[,routing settings]): the layout, and its congestion if settings are given
stripe_picture = PICTURE_LEFS="$(STRIPE_LEFS)" PICTURE_DEF=$(STRIPE)/$(1).def PICTURE_FILE=$(STRIPE)/$(1).png \
	$(if $(2),PICTURE_ROUTE_TCL=$(2) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal4) \
	$(call picture,flow/lib/picture.tcl,$(STRIPE)/$(1)_picture.log)

.PHONY: lrc_stripe-synth lrc_stripe-floorplan lrc_stripe-place lrc_stripe-cts lrc_stripe-grt \
	lrc_stripe-route lrc_stripe-finish lrc_stripe-views lrc_stripe-gds
lrc_stripe-synth: $(STRIPE_STAMPS)/synth
lrc_stripe-floorplan: $(STRIPE_STAMPS)/floorplan
lrc_stripe-place: $(STRIPE_STAMPS)/place
lrc_stripe-cts: $(STRIPE_STAMPS)/cts
lrc_stripe-grt: $(STRIPE_STAMPS)/grt
lrc_stripe-route: $(STRIPE_STAMPS)/route
lrc_stripe-finish: $(STRIPE_STAMPS)/finish
lrc_stripe-views: $(STRIPE_STAMPS)/views
lrc_stripe-gds: $(STRIPE_STAMPS)/gds

$(STRIPE_STAMPS)/synth: $(STRIPE_RTL) constraints/lrc_stripe.sdc tools/synth.tcl tools/tools.mk FORCE
	@mkdir -p $(@D) $(STRIPE)/synth
	@$(stamp_same) || { \
	  $(call synthesize,lrc_stripe,$(STRIPE)/synth,$(STRIPE_RTL),constraints/lrc_stripe.sdc,$(STRIPE_MACROS)) && \
	  cp $(STRIPE)/synth/lrc_stripe.v $(STRIPE)/lrc_stripe.v && \
	  cp $(STRIPE)/synth/cell_area.txt $(STRIPE)/cell_area.txt && \
	  cat $(STRIPE)/synth/synth_results.txt && \
	  $(stamp_write); }

# floorplan, pins, macros, scan flops and grid
$(STRIPE_STAMPS)/floorplan: $(STRIPE_STAMPS)/synth $(STRIPE_FLOW_COMMON) flow/lib/scan.tcl \
		flow/lrc_stripe/tracks.tcl flow/lrc_stripe/route.tcl flow/lrc_stripe/pins.tcl \
		flow/lrc_stripe/macros.tcl flow/lrc_stripe/rows.tcl flow/lrc_stripe/floorplan.tcl \
		flow/lrc_stripe/keep.tcl flow/lib/keep.tcl \
		flow/lrc_stripe/pdn.tcl scripts/check_floorplan.py FORCE
	@$(stamp_same) || { \
	  $(call STRIPE_PNR,do-yosys do-1_synth do-floorplan,floorplan) && \
	  $(call stripe_def,2_floorplan) && \
	  $(PYTHON) scripts/check_floorplan.py $(STRIPE)/2_floorplan.def $(STRIPE_FLOORPLAN_ARGS) && \
	  $(call stripe_picture,2_floorplan) && \
	  $(stamp_write); }

STRIPE_FLOORPLAN_ARGS = --cell-area $(STRIPE)/cell_area.txt --flow-config $(STRIPE_CONFIG)

# The floorplan check must fail on the partition's floorplan when it is given
# 4% less cell area, which puts the outline more than a row over what 62% needs.
.PHONY: lrc_stripe-floorplan-control
lrc_stripe-floorplan-control: $(STRIPE_STAMPS)/floorplan
	@mkdir -p $(STRIPE)/floorplan_control
	@awk '{ printf "%.1f\n", $$1 * 0.96 }' $(STRIPE)/cell_area.txt > $(STRIPE)/floorplan_control/cell_area.txt
	@if $(PYTHON) scripts/check_floorplan.py $(STRIPE)/2_floorplan.def --cell-area $(STRIPE)/floorplan_control/cell_area.txt \
	    --flow-config $(STRIPE_CONFIG) > $(STRIPE)/floorplan_control/check.log 2>&1; then \
	  echo "lrc_stripe-floorplan-control FAIL: the check passed 4% less cell area"; cat $(STRIPE)/floorplan_control/check.log; exit 1; \
	elif grep -q '^FAIL starting utilization .* more than a row under' $(STRIPE)/floorplan_control/check.log; then \
	  echo "lrc_stripe-floorplan-control: $$(grep -m1 '^FAIL starting utilization' $(STRIPE)/floorplan_control/check.log)"; \
	else \
	  echo "lrc_stripe-floorplan-control FAIL: the check failed, but not on the utilization"; cat $(STRIPE)/floorplan_control/check.log; exit 1; fi

# placement and scan stitching
$(STRIPE_STAMPS)/place: $(STRIPE_STAMPS)/floorplan $(STRIPE_FLOW_COMMON) flow/lib/scan.tcl \
		flow/lib/ports.tcl flow/lib/spares.tcl flow/lib/keep.tcl flow/lrc_stripe/place.tcl FORCE
	@$(stamp_same) || { \
	  $(call STRIPE_PNR,do-place,place) && \
	  $(call stripe_def,3_place) && \
	  $(call stripe_picture,3_place,flow/lrc_stripe/route.tcl) && \
	  $(stamp_write); }

# clock tree, lockups and timing repair
$(STRIPE_STAMPS)/cts: $(STRIPE_STAMPS)/place $(STRIPE_FLOW_COMMON) flow/lib/scan.tcl \
		flow/lrc_stripe/clock.tcl flow/lib/port_clock.tcl flow/lib/report.tcl flow/lib/ports.tcl flow/lib/observe_taps.tcl constraints/lrc_stripe.sdc \
		scripts/check_scan.py FORCE
	@$(stamp_same) || { \
	  $(call STRIPE_PNR,do-cts,cts) && \
	  $(call stripe_def,4_cts) && \
	  $(PYTHON) scripts/check_scan.py --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	    --chains 8 --tree --exclude 'spare*' $(STRIPE)/4_cts.def && \
	  $(stamp_write); }

# global route, judged before detailed routing
$(STRIPE_STAMPS)/grt: $(STRIPE_STAMPS)/cts $(STRIPE_FLOW_COMMON) flow/lrc_stripe/route.tcl flow/lrc_stripe/grt.tcl \
		flow/lib/report.tcl flow/lib/observe_taps.tcl FORCE
	@$(stamp_same) || { \
	  $(call STRIPE_PNR,do-grt,grt) && \
	  $(call stripe_def,5_1_grt) && \
	  $(call stripe_picture,5_1_grt,flow/lrc_stripe/route.tcl) && \
	  $(stamp_write); }

$(STRIPE_STAMPS)/route: $(STRIPE_STAMPS)/grt $(STRIPE_FLOW_COMMON) flow/lrc_stripe/antenna.tcl FORCE
	@$(stamp_same) || { \
	  $(call STRIPE_PNR,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,route) && \
	  $(stamp_write); }

$(STRIPE_STAMPS)/finish: $(STRIPE_STAMPS)/route $(STRIPE_FLOW_COMMON) flow/lrc_stripe/finish.tcl \
		flow/lib/observe_taps.tcl scripts/check_scan.py scripts/spare_report.py FORCE
	@$(stamp_same) || { \
	  $(call STRIPE_PNR,do-finish,finish) && \
	  cp $(STRIPE_RESULTS)/6_final.v $(STRIPE)/lrc_stripe_final.v && \
	  cp $(STRIPE_RESULTS)/6_final.def $(STRIPE)/lrc_stripe_final.def && \
	  $(PYTHON) scripts/check_scan.py --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	    --chains 8 --tree --exclude 'spare*' $(STRIPE)/lrc_stripe_final.def && \
	  $(PYTHON) scripts/spare_report.py $(STRIPE)/lrc_stripe_final.def $(addprefix --lef ,$(STRIPE_LEFS)) \
	    --level lrc_stripe --table $(STRIPE)/lrc_stripe_spares.rst && \
	  $(stamp_write); }

STRIPE_VIEW_CORNERS = slow typ fast
# the routed partition extracted as sign-off extracts it, then its views for
# the top, one session a corner
$(STRIPE_STAMPS)/views: $(STRIPE_STAMPS)/finish flow/lrc_stripe/views.tcl flow/lib/corner_spef.tcl \
		flow/lib/extract_def.tcl constraints/lrc_stripe_views.sdc constraints/lrc_stripe.sdc $(STRIPE_FLOW_COMMON) FORCE
	@$(stamp_same) || { \
	  mkdir -p $(STRIPE)/views && \
	  EXTRACT_LEFS="$(STRIPE_LEFS)" EXTRACT_DEF=$(STRIPE)/lrc_stripe_final.def \
	    EXTRACT_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules EXTRACT_SPEF=$(STRIPE)/lrc_stripe_final.spef \
	    openroad -no_splash -exit flow/lib/extract_def.tcl > $(STRIPE)/extract.log 2>&1 && \
	  for corner in $(STRIPE_VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner VIEW_DB=$(STRIPE_RESULTS)/6_final.odb VIEW_DIR=$(STRIPE)/views \
	    VIEW_SDC=constraints/lrc_stripe_views.sdc VIEW_MACROS="$(STRIPE_MACROS)" \
	    VIEW_SPEF=$(STRIPE)/lrc_stripe_final.spef VIEW_ROOT=$(CURDIR) \
	    $(call pnr_script,flow/lrc_stripe/views.tcl,$(STRIPE)/views/$$corner.log) || exit 1; \
	  done && \
	  $(stamp_write); }

$(STRIPE_STAMPS)/gds: $(STRIPE_STAMPS)/finish $(STRIPE_FLOW_COMMON) FORCE
	@$(stamp_same) || { \
	  $(call STRIPE_PNR,do-gds,gds) && \
	  cp $(STRIPE_RESULTS)/6_final.gds $(STRIPE)/lrc_stripe.gds && \
	  $(stamp_write); }

# clock power against skew for the tree's buffer choices, each tree built on
# the placed partition in a session of its own; gated branches are priced
# at CLOCK_POWER_DUTY, the workload's mean gate enable in Power run 01
CLOCK_TREE_BASE = -sink_clustering_enable -sink_clustering_size 7 -repair_clock_nets -max_skew 0.5
CLOCK_CHOICES = default leaf_buf_2 strong
CLOCK_CHOICE_default =
CLOCK_CHOICE_leaf_buf_2 = -sink_clustering_buffer sg13g2_buf_2
CLOCK_CHOICE_strong = -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
CLOCK_POWER_DUTY = 0.18
CLOCK_POWER_THREADS = 4

# $(call clock_power,name,database,sdc,macros,slow libs,typ libs,folder[,mode])
clock_power = CLOCK_POWER_NAME=$(1) CLOCK_POWER_DB=$(2) CLOCK_POWER_SDC=$(3) CLOCK_POWER_MACROS="$(4)" \
	CLOCK_POWER_SLOW_LIBS="$(5)" CLOCK_POWER_TYP_LIBS="$(6)" $(if $(8),CLOCK_POWER_MODE=$(8)) \
	CLOCK_POWER_ARGS="$(CLOCK_TREE_BASE) $(CLOCK_CHOICE_$(1))" CLOCK_POWER_DUTY=$(CLOCK_POWER_DUTY) \
	CLOCK_POWER_CLOCK=core_clk CLOCK_POWER_THREADS=$(CLOCK_POWER_THREADS) \
	$(call pnr_script,flow/lib/clock_power.tcl,$(7)/$(1).log) && grep '^clock power' $(7)/$(1).log

.PHONY: lrc_stripe-clock-power
lrc_stripe-clock-power: $(STRIPE_STAMPS)/place
	@mkdir -p $(STRIPE)/clock_power
	@$(foreach choice,$(CLOCK_CHOICES),$(call clock_power,$(choice),$(STRIPE_RESULTS)/3_place.odb,constraints/lrc_stripe_views.sdc,$(STRIPE_MACROS),,,$(STRIPE)/clock_power) &&) true

# equivalence with the synthesized netlist
include tools/equiv.mk

include ci.mk
include dft/atpg.mk
include dft/patterns.mk
include dft/stil.mk
include power.mk
