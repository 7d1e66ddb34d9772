# release 1.1: STATUS.MBIST_FAIL added by a functional ECO on the routed 1.0 top

ECO1 = build/eco1
ECO1_SRC = $(ECO1)/src
ECO1_STAMPS = $(ECO1)/stamps

include tools/eco1.mk
include eco/eco1_tests.mk

# the frozen sources, copied and patched
.PHONY: eco1-sources
eco1-sources: $(ECO1_STAMPS)/rtl $(ECO1_STAMPS)/tb
$(ECO1_STAMPS)/rtl: $(wildcard rtl/*.v) eco/rtl.patch FORCE
	@mkdir -p $(@D)
	@$(stamp_same) || { \
	  rm -rf $(ECO1_SRC)/rtl && mkdir -p $(ECO1_SRC) && cp -r rtl $(ECO1_SRC)/ && \
	  patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --forward --quiet < eco/rtl.patch && \
	  $(stamp_write); }
$(ECO1_STAMPS)/tb: tb/criffel_lrc_tb.sv eco/tb.patch FORCE
	@mkdir -p $(@D)
	@$(stamp_same) || { \
	  rm -rf $(ECO1_SRC)/tb && mkdir -p $(ECO1_SRC)/tb && cp tb/criffel_lrc_tb.sv $(ECO1_SRC)/tb/ && \
	  patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --forward --quiet < eco/tb.patch && \
	  $(stamp_write); }

# the patched RTL synthesized as 1.0 was, for the equivalence of the ECO's
# netlist and the sign-off's files.synth
ECO1_SYNTH = $(ECO1)/synth
.PHONY: eco1-synth
eco1-synth: $(ECO1_STAMPS)/synth
$(ECO1_STAMPS)/synth: $(ECO1_STAMPS)/rtl $(TOP_STAMPS)/synth tools/top.mk tools/eco1.mk FORCE
	@$(stamp_same) || { \
	  rm -rf $(ECO1_SYNTH) && mkdir -p $(ECO1_SYNTH) && \
	  cp $(TOP_SYNTH)/criffel_lrc.sdc $(ECO1_SYNTH)/criffel_lrc.sdc && \
	  $(call eco1_synthesize,$(abspath $(ECO1_SYNTH))) && \
	  test -f $(ECO1_SYNTH)/stages/hints.lec && \
	  tail -4 $(ECO1_SYNTH)/synth_results.txt && \
	  $(stamp_write); }

# the ECO on the routed 1.0 database, as a flow variant of the top
ECO1_VARIANT = eco1
ECO1_ORFS = $(subst FLOW_VARIANT=$(TOP_VARIANT),FLOW_VARIANT=$(ECO1_VARIANT),$(TOP_ORFS))
ECO1_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/criffel_lrc/$(ECO1_VARIANT)
ECO1_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/criffel_lrc/$(ECO1_VARIANT)
ECO1_LOGS = $(ECO1)/logs
TOP_BASE_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/criffel_lrc/$(TOP_VARIANT)

# $(call eco1_stage,flow targets,log name)
eco1_stage = mkdir -p $(ECO1_LOGS) && ulimit -v 25000000 && \
  ( time $(ECO1_ORFS) $(1) ) > $(ECO1_LOGS)/$(2).log 2>&1 || \
  { tail -30 $(ECO1_LOGS)/$(2).log; exit 1; }

.PHONY: eco1-layout eco1-gds eco
eco1-layout: $(ECO1_STAMPS)/layout
$(ECO1_STAMPS)/layout: $(TOP_STAMPS)/finish flow/criffel_lrc/eco1.tcl scripts/eco_sites.py $(TOP_FLOW)/eco_timing.tcl \
  flow/lib/corner_spef.tcl flow/lib/extract_def.tcl $(TOP_FLOW)/final_timing.tcl FORCE
	@mkdir -p $(@D)
	@$(stamp_same) || { \
	  rm -rf $(ECO1_RESULTS) && mkdir -p $(ECO1_RESULTS) && \
	  cp $(TOP_BASE_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_0_base.odb && \
	  cp $(TOP_BASE_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_0_base.sdc && \
	  export ECO_SITES=$(abspath scripts/eco_sites.py) ECO_BASE_DEF=$(abspath $(TOP_BUILD)/6_final.def) && \
	    $(call eco1_stage,run RUN_SCRIPT=$(abspath flow/criffel_lrc/eco1.tcl) RUN_LOG_NAME_STEM=6_0_eco,6_0_eco) && \
	  cp $(ECO1_RESULTS)/6_0_base.sdc $(ECO1_RESULTS)/6_1_fill.sdc && \
	  cp $(ECO1_RESULTS)/6_0_base.sdc $(ECO1_RESULTS)/6_final.sdc && \
	  $(call eco1_stage,do-6_report,6_report) && \
	  DB_FILE=$(ECO1_RESULTS)/6_final.odb DEF_FILE=$(ECO1)/6_final.def \
	    $(call top_timing,flow/lib/export_def.tcl,$(ECO1_LOGS)/6_final_def.log) && \
	  grep '^eco: ' $(ECO1_LOGS)/6_0_eco.log && \
	  $(stamp_write); }

eco1-gds: $(ECO1_STAMPS)/gds
$(ECO1_STAMPS)/gds: $(ECO1_STAMPS)/layout $(TOP_STAMPS)/gds FORCE
	@$(stamp_same) || { \
	  $(call eco1_stage,do-gds,6_gds) && \
	  $(stamp_write); }

eco: eco1-sources eco1-synth eco1-gds

# the project's own checks on release 1.1: the patched RTL and bench, and the
# ECO's netlist and layout with the partition's 1.0 netlist
ECO1_RTL_FILES = $(addprefix $(ECO1_SRC)/,$(wildcard rtl/*.v))
ECO1_BENCH_RUNS = $(BENCH_RUNS) test=mbist_status \
  test=mbist_status,mem_fault=stuck,mem_fault_inst=u_stripe1.u_cand_banks.u_left_bank0,mem_fault_when=bist,mbist_expect=000040
ECO1_MODEL_FILES = $(FAULT_MODEL_FILES) $(SRAM_CORE_FILES) $(BENCH_CELL_FILES)

.PHONY: eco1-checks eco1-bench-sim eco1-xcheck eco1-scan-sim eco1-flat-timing eco1-ir-modes eco1-hold-share \
  eco1-mbist-faults-netlist

eco1-bench-sim: $(ECO1_STAMPS)/rtl $(ECO1_STAMPS)/tb
	$(MAKE) --no-print-directory bench-sim BENCH_TB_FILES=$(ECO1_SRC)/tb/criffel_lrc_tb.sv \
	  BENCH_DUT_FILES="$(ECO1_RTL_FILES) $(ECO1_MODEL_FILES)" BENCH_RUNS="$(ECO1_BENCH_RUNS)" BENCHSIM_DIR=$(ECO1)/benchsim

eco1-xcheck: $(ECO1_STAMPS)/rtl
	$(MAKE) --no-print-directory xcheck BENCH_DUT_FILES="$(ECO1_RTL_FILES) $(BENCH_MACRO_FILES) $(BENCH_CELL_FILES)" \
	  BENCH_DIR=$(ECO1)/bench

eco1-scan-sim: $(ECO1_STAMPS)/layout
	$(MAKE) --no-print-directory criffel_lrc-scan-sim SCAN_TOP_NETLIST=$(ECO1_RESULTS)/6_final.v SCAN_TOP_DIR=$(ECO1)/scan

eco1-flat-timing: $(ECO1_STAMPS)/layout
	$(MAKE) --no-print-directory criffel_lrc-flat-timing TOP_RESULTS=$(ECO1_RESULTS) TOP_FLAT=$(abspath $(ECO1))/flat

eco1-ir-modes: $(ECO1_STAMPS)/layout
	$(MAKE) --no-print-directory criffel_lrc-ir-modes TOP_RESULTS=$(ECO1_RESULTS) IR_BUILD=$(abspath $(ECO1))/irmodes

eco1-hold-share: $(ECO1_STAMPS)/layout
	$(PYTHON) scripts/hold_buffer_share.py 2 $(STRIPE)/lrc_stripe_final.def $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
	$(PYTHON) scripts/hold_buffer_share.py 2 $(ECO1)/6_final.def $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

eco1-mbist-faults-netlist: $(ECO1_STAMPS)/layout
	$(MAKE) --no-print-directory mbist-faults-netlist MBIST_TOP_NETLIST=$(ECO1_RESULTS)/6_final.v NETSIM_DIR=$(ECO1)/netsim

eco1-checks: eco1-bench-sim eco1-xcheck eco1-mbist-rtl eco1-scan-sim eco1-flat-timing eco1-ir-modes eco1-hold-share \
  eco1-mbist-sim eco1-mbist-fault eco1-mbist-faults-netlist
