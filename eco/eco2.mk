# release 2.1: STATUS.LINE_OVERRUN and ID.RELEASE 0x21 by a metal-only ECO
# on the routed 2.0 top, through its spare modules

ECO2 = build/eco2
ECO2_SRC = $(ECO2)/src
ECO2_STAMPS = $(ECO2)/stamps

# the frozen sources, copied and patched
.PHONY: eco2-sources
eco2-sources: $(ECO2_STAMPS)/rtl $(ECO2_STAMPS)/tb
$(ECO2_STAMPS)/rtl: $(wildcard rtl/*.v) eco/rtl.patch FORCE
	@mkdir -p $(@D)
	@$(stamp_same) || { \
	  rm -rf $(ECO2_SRC)/rtl && mkdir -p $(ECO2_SRC) && cp -r rtl $(ECO2_SRC)/ && \
	  patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch --forward --quiet < eco/rtl.patch && \
	  $(stamp_write); }
$(ECO2_STAMPS)/tb: tb/criffel_lrc_tb.sv $(wildcard eco/tb.patch) FORCE
	@mkdir -p $(@D)
	@$(stamp_same) || { \
	  rm -rf $(ECO2_SRC)/tb && mkdir -p $(ECO2_SRC)/tb && cp tb/criffel_lrc_tb.sv $(ECO2_SRC)/tb/ && \
	  { test ! -f eco/tb.patch || patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch --forward --quiet < eco/tb.patch; } && \
	  $(stamp_write); }

# the ECO on the routed 2.0 top, as a flow variant of the top: the edit on
# its final database, the changed nets routed in a scratch session, their
# wiring spliced into the patched DEF, and the flow's report and GDS steps
ECO2_VARIANT = eco2
ECO2_ORFS = $(subst FLOW_VARIANT=$(TOP_VARIANT),FLOW_VARIANT=$(ECO2_VARIANT),$(TOP_ORFS))
ECO2_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/criffel_lrc/$(ECO2_VARIANT)
ECO2_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/criffel_lrc/$(ECO2_VARIANT)
ECO2_LAYOUT = $(abspath $(ECO2))/layout
ECO2_LOGS = $(ECO2)/logs
ECO2_THREADS = 8
TOP_BASE_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/criffel_lrc/$(TOP_VARIANT)
ECO2_USED_SPARES = $(ECO2_LAYOUT)/used_spares.txt
ECO2_ENV = ECO_DIR=$(ECO2_LAYOUT) ECO_RESULTS=$(ECO2_RESULTS) ECO_THREADS=$(ECO2_THREADS) ECO_LEFS="$(TOP_LEFS)"

# $(call eco2_stage,flow targets,log name)
eco2_stage = mkdir -p $(ECO2_LOGS) && ulimit -v 25000000 && \
  ( time $(ECO2_ORFS) $(1) ) > $(ECO2_LOGS)/$(2).log 2>&1 || \
  { tail -30 $(ECO2_LOGS)/$(2).log; exit 1; }

.PHONY: eco2-layout eco2-gds eco2
eco2-layout: $(ECO2_STAMPS)/layout
$(ECO2_STAMPS)/layout: $(TOP_STAMPS)/finish $(TOP_FLOW)/eco2_edit.tcl $(TOP_FLOW)/eco2_route.tcl $(TOP_FLOW)/eco2_final.tcl \
  scripts/def_splice.py scripts/revision_report.py $(TOP_FLOW)/final_timing.tcl flow/lib/corner_spef.tcl \
  flow/lib/extract_def.tcl FORCE
	@mkdir -p $(@D) $(ECO2_LOGS)
	@$(stamp_same) || { \
	  rm -rf $(ECO2_RESULTS) $(ECO2_LAYOUT) && mkdir -p $(ECO2_RESULTS) $(ECO2_LAYOUT) && \
	  $(ECO2_ENV) ECO_BASE_DB=$(TOP_BASE_RESULTS)/6_final.odb ECO_LIBS="$(TOP_STRIPE_SLOW_LIB) $(TOP_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
	    $(call top_timing,$(TOP_FLOW)/eco2_edit.tcl,$(ECO2_LOGS)/edit.log) || { tail -20 $(ECO2_LOGS)/edit.log; exit 1; }; \
	  grep '^eco: ' $(ECO2_LOGS)/edit.log && \
	  $(ECO2_ENV) $(call top_timing,$(TOP_FLOW)/eco2_route.tcl,$(ECO2_LOGS)/route.log) || { tail -20 $(ECO2_LOGS)/route.log; exit 1; }; \
	  grep '^eco route: .* nets held\|^Violations left' $(ECO2_LOGS)/route.log && \
	  python3 scripts/def_splice.py --patched $(ECO2_LAYOUT)/patched.def --routed $(ECO2_LAYOUT)/routed.def \
	    --changed $(ECO2_LAYOUT)/changed_nets.txt --routed-as $(ECO2_LAYOUT)/routed_as.txt \
	    --dropped $(ECO2_LAYOUT)/dropped_vias.txt --drc $(ECO2_LAYOUT)/route_drc.rpt \
	    --drc-left $(ECO2_LAYOUT)/route_drc_left.rpt --out $(ECO2_LAYOUT)/eco.def && \
	  $(ECO2_ENV) $(call top_timing,$(TOP_FLOW)/eco2_final.tcl,$(ECO2_LOGS)/final.log) || { tail -20 $(ECO2_LOGS)/final.log; exit 1; }; \
	  grep '^eco final: ' $(ECO2_LOGS)/final.log && \
	  cp $(TOP_BASE_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_1_fill.sdc && \
	  $(call eco2_stage,do-6_report,6_report) && \
	  DB_FILE=$(ECO2_RESULTS)/6_final.odb DEF_FILE=$(ECO2)/6_final.def \
	    $(call top_timing,flow/lib/export_def.tcl,$(ECO2_LOGS)/6_final_def.log) && \
	  python3 scripts/revision_report.py $(ECO2)/6_final.def --id-low 0x21 --version 2 \
	    --table $(ECO2)/criffel_lrc_revision.rst && \
	  cp $(ECO2_USED_SPARES) $(ECO2)/used_spares.txt && \
	  $(stamp_write); }

eco2-gds: $(ECO2_STAMPS)/gds
$(ECO2_STAMPS)/gds: $(ECO2_STAMPS)/layout $(TOP_STAMPS)/gds FORCE
	@$(stamp_same) || { \
	  $(call eco2_stage,do-gds,6_gds) && \
	  $(stamp_write); }

eco2: eco2-sources eco2-gds

# the project's own checks of the ECO's layout, with the partition's 2.0
# netlist and views
ECO2_TOP_NETLIST = $(ECO2_RESULTS)/6_final.v

.PHONY: eco2-layout-checks eco2-scan-sim eco2-flat-timing eco2-ir-modes eco2-hold-share eco2-flow-gate eco2-spares
eco2-scan-sim: $(ECO2_STAMPS)/layout
	$(MAKE) --no-print-directory criffel_lrc-scan-sim SCAN_TOP_NETLIST=$(ECO2_TOP_NETLIST) SCAN_TOP_DIR=$(ECO2)/scan

# -o keeps the 2.0 finish stage from running again with the ECO's results
eco2-flat-timing: $(ECO2_STAMPS)/layout
	$(MAKE) --no-print-directory -o $(TOP_STAMPS)/finish criffel_lrc-flat-timing TOP_RESULTS=$(ECO2_RESULTS) TOP_FLAT=$(abspath $(ECO2))/flat

eco2-ir-modes: $(ECO2_STAMPS)/layout
	$(MAKE) --no-print-directory criffel_lrc-ir-modes TOP_RESULTS=$(ECO2_RESULTS) IR_BUILD=$(abspath $(ECO2))/irmodes

eco2-hold-share: $(ECO2_STAMPS)/layout
	$(PYTHON) scripts/hold_buffer_share.py 2 $(STRIPE)/lrc_stripe_final.def $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
	$(PYTHON) scripts/hold_buffer_share.py 2 $(ECO2)/6_final.def $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

eco2-layout-checks: eco2-scan-sim eco2-flat-timing eco2-ir-modes eco2-hold-share

# every check that tells spare cells apart reads the list of the spare cells
# that the ECO connected, so those join the top's own logic
ECO2_GATE = $(CI)/criffel_lrc_eco2
.PHONY: eco2-flow-gate eco2-spares
eco2-flow-gate: $(ECO2_STAMPS)/layout
	@mkdir -p $(CI)
	CHECK_SPEF=$(ECO2_RESULTS)/6_final.spef $(call flow_gate,criffel_lrc_eco2,$(ECO2_RESULTS)/6_final.odb,constraints/criffel_lrc_func.sdc,$(TOP_STRIPE_TAKEN)/lrc_stripe_slow.lib,$(ECO2_LAYOUT)/route_drc_left.rpt,$(ECO2)/used_spares.txt)

eco2-spares: $(ECO2_STAMPS)/layout
	$(PYTHON) scripts/spare_report.py $(ECO2)/6_final.def $(addprefix --lef ,$(TOP_LEFS)) --level criffel_lrc \
	  --used $(ECO2)/used_spares.txt --table $(ECO2)/criffel_lrc_spares.rst

# test patterns of release 2.1: the 1.2 generator, model and classes on the
# ECO's netlist with the partition's 2.0 netlist
ECO2_ATPG = $(ECO2)/atpg
ECO2_PATTERNS_ARGS = PATTERNS_FILE=$(ECO2_ATPG)/patterns.txt PATTERNS_XCHECK=$(ECO2_ATPG)/xcheck.txt \
  PATTERNS_FAULTS=$(ECO2_ATPG)/faults.txt PATTERNS_DIR=$(ECO2)/atpg_sim PATTERNS_TOP_NETLIST=$(ECO2_TOP_NETLIST) \
  PATTERNS_CELLS=$(wildcard $(HANDOFF)/criffel_lrc/criffel_lrc_scan_cells.csv)
.PHONY: eco2-atpg eco2-patterns
eco2-atpg: $(ECO2_STAMPS)/layout
	$(MAKE) --no-print-directory atpg atpg-control ATPG=$(ECO2_ATPG) ATPG_TOP_NETLIST=$(ECO2_TOP_NETLIST) \
	  USED_SPARES=$(ECO2)/used_spares.txt

eco2-patterns: $(ECO2_STAMPS)/layout
	$(MAKE) --no-print-directory patterns-sim patterns-xcheck patterns-controls $(ECO2_PATTERNS_ARGS)
	$(MAKE) --no-print-directory stil stil-syntax patterns-power STIL_PATTERNS=$(ECO2_ATPG)/patterns.txt STIL_DIR=$(ECO2)/stil \
	  STIL_NETLIST=$(ECO2_TOP_NETLIST) ATPG=$(ECO2_ATPG) ATPG_POWER=$(ECO2)/atpg_power \
	  POWER_TOP_RESULTS=$(ECO2_RESULTS)

# the splice must refuse a router violation beyond the anchor windows and a
# via to drop that the wiring does not hold
.PHONY: eco2-splice-control
eco2-splice-control: $(ECO2_STAMPS)/layout
	@mkdir -p $(ECO2)/control
	@{ cat $(ECO2_LAYOUT)/route_drc.rpt; printf 'violation type: Short\n\tsrcs: net:overrun_flag net:overrun_set\n\tbbox = (1.0, 1.0) - (1.2, 1.2) on Layer Metal2\n'; } \
	  > $(ECO2)/control/route_drc.rpt
	@{ cat $(ECO2_LAYOUT)/dropped_vias.txt; echo "overrun_flag Metal1 1000 1000 Via1_XY"; } > $(ECO2)/control/dropped_vias.txt
	@for case in drc dropped; do \
	  drc=$(ECO2_LAYOUT)/route_drc.rpt; dropped=$(ECO2_LAYOUT)/dropped_vias.txt; \
	  if [ $$case = drc ]; then drc=$(ECO2)/control/route_drc.rpt; else dropped=$(ECO2)/control/dropped_vias.txt; fi; \
	  if python3 scripts/def_splice.py --patched $(ECO2_LAYOUT)/patched.def --routed $(ECO2_LAYOUT)/routed.def \
	      --changed $(ECO2_LAYOUT)/changed_nets.txt --routed-as $(ECO2_LAYOUT)/routed_as.txt --dropped $$dropped \
	      --drc $$drc --drc-left $(ECO2)/control/left.rpt --out $(ECO2)/control/eco.def > $(ECO2)/control/$$case.log 2>&1; then \
	    echo "eco2-splice-control: FAIL, the splice took the bad $$case input"; exit 1; fi; \
	  echo "eco2-splice-control: $$case refused: $$(tail -1 $(ECO2)/control/$$case.log)"; \
	done
	@echo "eco2-splice-control: pass"

include eco/eco2_tests.mk

# the masks that change: a layer-by-layer comparison of the 2.0 and 2.1 top
# GDS, in which the partition's cell must not differ
.PHONY: eco2-masks
eco2-masks: $(ECO2_STAMPS)/gds
	$(PYTHON_EXE) scripts/gds_xor.py $(TOP_BASE_RESULTS)/6_final.gds $(ECO2_RESULTS)/6_final.gds \
	  --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --same lrc_stripe --table $(ECO2)/masks.rst
	cmp $(STRIPE)/lrc_stripe.gds $(TOP_STRIPE_TAKEN)/lrc_stripe.gds
	@echo "eco2-masks: the partition's GDS is the one that 2.0 built, byte for byte"

# the record's picture: the wiring that the ECO adds and removes, around the
# three spare modules it uses
.PHONY: eco2-picture
eco2-picture: $(ECO2_STAMPS)/gds
	klayout -zz -r flow/criffel_lrc/eco_picture.py -rd before=$(TOP_BASE_RESULTS)/6_final.gds \
	  -rd after=$(ECO2_RESULTS)/6_final.gds -rd png=$(ECO2)/eco_wiring.png -rd box="840 20 1060 152"
	convert $(ECO2)/eco_wiring.png -resize 1000x -colors 64 runs/criffel_lrc_eco2_wiring.png
