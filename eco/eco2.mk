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
	    --dropped $(ECO2_LAYOUT)/dropped_vias.txt --drc $(ECO2_LAYOUT)/route_drc.rpt --out $(ECO2_LAYOUT)/eco.def && \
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

eco2-flat-timing: $(ECO2_STAMPS)/layout
	$(MAKE) --no-print-directory criffel_lrc-flat-timing TOP_RESULTS=$(ECO2_RESULTS) TOP_FLAT=$(abspath $(ECO2))/flat

eco2-ir-modes: $(ECO2_STAMPS)/layout
	$(MAKE) --no-print-directory criffel_lrc-ir-modes TOP_RESULTS=$(ECO2_RESULTS) IR_BUILD=$(abspath $(ECO2))/irmodes

eco2-hold-share: $(ECO2_STAMPS)/layout
	$(PYTHON) scripts/hold_buffer_share.py 2 $(STRIPE)/lrc_stripe_final.def $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
	$(PYTHON) scripts/hold_buffer_share.py 2 $(ECO2)/6_final.def $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

eco2-layout-checks: eco2-scan-sim eco2-flat-timing eco2-ir-modes eco2-hold-share
