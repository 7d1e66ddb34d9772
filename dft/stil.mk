# STIL of the scan test patterns, and the shift and capture power of the patterns

STIL_PATTERNS ?= build/atpg/patterns.txt
STIL_DIR ?= build/stil
STIL_NETLIST ?= $(TOP_RESULTS)/6_final.v
STIL_CELLS ?= build/handoff/criffel_lrc/criffel_lrc_scan_cells.csv
STIL_CHAINS ?= $(STIL_CELLS:_cells.csv=_chains.csv)
STIL_FILE = $(STIL_DIR)/criffel_lrc_patterns.stil

# $(call stil_write,patterns,netlist,cells,chains,stil file,summary,check log)
# writes the STIL file and reads it back against the patterns; the pattern
# count is held to the generator's summary beside the patterns, since a file
# cut after a whole pattern reads as complete
stil_count = $$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["patterns"])' $(dir $(1))summary.json)
stil_write = $(PYTHON) dft/stil.py $(1) --netlist $(2) --cells $(3) --chains $(4) -o $(5) --summary $(6) \
	--expect-patterns $(call stil_count,$(1)) && \
	$(PYTHON) dft/check_stil.py $(5) $(1) --cells $(3) > $(7) 2>&1; status=$$?; cat $(7); test $$status -eq 0

# $(call stil_refused,bad stil file) passes only where the check fails
stil_refused = $(PYTHON) dft/check_stil.py $(1) $(STIL_PATTERNS) > $(1:.stil=.log) 2>&1; status=$$?; \
	tail -1 $(1:.stil=.log); \
	test $$status -eq 1 && grep -q '^check_stil: FAIL' $(1:.stil=.log) || \
	{ echo "stil: the check passed $(1)"; exit 1; }

.PHONY: stil stil-controls stil-syntax
stil:
	@test -s $(STIL_PATTERNS) || { echo "stil: no patterns in $(STIL_PATTERNS)"; exit 1; }
	mkdir -p $(STIL_DIR)
	$(call stil_write,$(STIL_PATTERNS),$(STIL_NETLIST),$(STIL_CELLS),$(STIL_CHAINS),$(STIL_FILE),$(STIL_DIR)/criffel_lrc_patterns.txt,$(STIL_DIR)/check.log)
	$(MAKE) --no-print-directory stil-controls

# a file cut at three quarters, and one with a single expected bit changed
stil-controls:
	@test -s $(STIL_FILE) || { echo "stil: no $(STIL_FILE); run make stil"; exit 1; }
	head -c $$(( $$(stat -c %s $(STIL_FILE)) * 3 / 4 )) $(STIL_FILE) > $(STIL_DIR)/control_truncated.stil
	sed '0,/^\( *"scan_out\[0\]" = [LX]*\)H/s//\1L/' $(STIL_FILE) > $(STIL_DIR)/control_flipped.stil
	! cmp -s $(STIL_FILE) $(STIL_DIR)/control_flipped.stil
	$(call stil_refused,$(STIL_DIR)/control_truncated.stil)
	$(call stil_refused,$(STIL_DIR)/control_flipped.stil)
	rm $(STIL_DIR)/control_truncated.stil $(STIL_DIR)/control_flipped.stil
	@echo "stil: both controls refused"

# a second reading by an independent STIL parser, of the syntax and of the
# declarations and procedures (it does not read the data of each call), and
# of a cut file, which it must refuse
STIL_VENV = $(STIL_DIR)/venv
$(STIL_VENV)/installed:
	python3 -m venv $(STIL_VENV)
	$(STIL_VENV)/bin/pip install --quiet semi-ate-stil==0.3.2 lark==1.3.1
	touch $@

stil-syntax: $(STIL_VENV)/installed
	@test -s $(STIL_FILE) || { echo "stil: no $(STIL_FILE); run make stil"; exit 1; }
	$(STIL_VENV)/bin/python dft/stil_syntax.py $(STIL_FILE)
	head -c $$(( $$(stat -c %s $(STIL_FILE)) / 2 )) $(STIL_FILE) > $(STIL_DIR)/control_cut.stil
	! $(STIL_VENV)/bin/python dft/stil_syntax.py $(STIL_DIR)/control_cut.stil > $(STIL_DIR)/control_cut.log 2>&1
	tail -1 $(STIL_DIR)/control_cut.log
	rm $(STIL_DIR)/control_cut.stil
	@echo "stil: the cut file was refused"

# toggle rates from the patterns, the capture cycle's power at 20 ns at both
# levels, the partition first since the top takes its figure, and the shift
# drop again at the rate of the busiest load where that is above the earlier
# run's
ATPG_POWER = build/atpg_power
POWER_PATTERNS ?= $(STIL_PATTERNS)
POWER_SCALE = 1.25
POWER_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_STRIPE_RESULTS ?= $(STRIPE_RESULTS)
POWER_TOP_RESULTS ?= $(TOP_RESULTS)
POWER_STRIPE_LIBS = $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(STRIPE_MACROS),$(POWER_KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
POWER_TOP_LIBS = $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(TOP_STRIPE_TAKEN)/lrc_stripe_typ.lib
POWER_STRIPE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(STRIPE_MACROS),$(POWER_KIT)/sg13g2_sram/lef/$(macro).lef)
POWER_TOP_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(TOP_STRIPE_TAKEN)/lrc_stripe.lef
POWER_INPUTS = $(POWER_PATTERNS) $(addprefix $(POWER_STRIPE_RESULTS)/6_final.,odb spef def) \
	$(addprefix $(POWER_TOP_RESULTS)/6_final.,odb spef def) $(POWER_STRIPE_LIBS) $(POWER_TOP_LIBS) \
	$(POWER_STRIPE_LEFS) $(POWER_TOP_LEFS)
power_figure = $$(awk '$$1 == "$(1)" { print $$2 }' $(ATPG_POWER)/activity.txt)
POWER_STRIPE_FLOPS = $(call power_figure,partition_worst_capture)
POWER_TOP_FLOPS = $(call power_figure,top_capture)
POWER_TOP_INPUTS = $(call power_figure,capture_inputs)
POWER_STRIPE_SHIFT = $(call power_figure,partition_busiest_load)
POWER_TOP_SHIFT = $(call power_figure,top_busiest_load)
POWER_HIGHER = $(call power_figure,shift_higher_partition)$(call power_figure,shift_higher_top)

# $(call capture_power,level,libs,database folder,sdc,flop activity,input activity,partition figure,lefs)
define capture_power
	POWER_FLOPS=$(5) POWER_INPUTS=$(6) POWER_SCALE=$(POWER_SCALE) POWER_LIBS="$(2)" POWER_DB=$(3)/6_final.odb \
	  POWER_SPEF=$(3)/6_final.spef POWER_SDC=constraints/$(4) POWER_STRIPE=$(7) POWER_DIR=$(ATPG_POWER)/$(1) \
	  $(call pnr_script,dft/capture_power.tcl,$(ATPG_POWER)/$(1)/capture.log) || \
	  { tail -20 $(ATPG_POWER)/$(1)/capture.log; exit 1; }
	grep '^capture_power design' $(ATPG_POWER)/$(1)/capture.log
	IR_MODE=capture IR_LEFS="$(8)" IR_LIBS="$(2)" IR_DEF=$(3)/6_final.def \
	  IR_POWER=$(ATPG_POWER)/$(1)/capture.instances IR_DIR=$(ATPG_POWER)/$(1) \
	  $(IR_GRID) flow/lib/ir_grid.tcl > $(ATPG_POWER)/$(1)/capture.grid.log 2>&1 || \
	  { tail -20 $(ATPG_POWER)/$(1)/capture.grid.log; exit 1; }
endef

# $(call shift_drop,folder,partition flop rate,top flop rate) runs the test-mode
# drop of both levels, the earlier run's rate where none is given
shift_drop = IR_SCAN_ACTIVITY=$(2) $(MAKE) --no-print-directory lrc_stripe-ir-modes \
	    IR_BUILD=$(abspath $(ATPG_POWER))/$(1) > $(ATPG_POWER)/$(1).log 2>&1 && \
	  IR_SCAN_ACTIVITY=$(3) $(MAKE) --no-print-directory criffel_lrc-ir-modes -o lrc_stripe-ir-modes \
	    TOP_RESULTS=$(abspath $(POWER_TOP_RESULTS)) IR_BUILD=$(abspath $(ATPG_POWER))/$(1) >> $(ATPG_POWER)/$(1).log 2>&1; \
	  status=$$?; echo "$(1):"; grep -A9 '^mode ' $(ATPG_POWER)/$(1).log | tail -9; test $$status -eq 0

.PHONY: patterns-power
patterns-power:
	for file in $(POWER_INPUTS); do test -s $$file || { echo "patterns-power: missing $$file"; exit 1; }; done
	mkdir -p $(ATPG_POWER)/lrc_stripe $(ATPG_POWER)/criffel_lrc
	$(PYTHON) dft/pattern_activity.py $(POWER_PATTERNS) -o $(ATPG_POWER)/activity.txt > $(ATPG_POWER)/activity.log 2>&1; \
	  status=$$?; cat $(ATPG_POWER)/activity.log; test $$status -eq 0
	$(call capture_power,lrc_stripe,$(POWER_STRIPE_LIBS),$(POWER_STRIPE_RESULTS),lrc_stripe_capture.sdc,$(POWER_STRIPE_FLOPS),$(POWER_TOP_FLOPS),,$(POWER_STRIPE_LEFS))
	$(call capture_power,criffel_lrc,$(POWER_TOP_LIBS),$(POWER_TOP_RESULTS),criffel_lrc_capture.sdc,$(POWER_TOP_FLOPS),$(POWER_TOP_INPUTS),$(ATPG_POWER)/lrc_stripe/capture.power,$(POWER_TOP_LEFS))
	rm -rf $(ATPG_POWER)/shift $(ATPG_POWER)/shift_earlier
	if [ "$(POWER_HIGHER)" != "00" ]; then \
	  $(call shift_drop,shift_earlier,,) && \
	  $(call shift_drop,shift,$(POWER_STRIPE_SHIFT),$(POWER_TOP_SHIFT)); \
	else echo "patterns-power: no load shifts above the earlier run's rate, so its shift drop stands"; fi
	$(PYTHON) dft/power_report.py $(ATPG_POWER) --patterns $(POWER_PATTERNS) --scale $(POWER_SCALE) \
	  --generator $(dir $(POWER_PATTERNS))summary.json -o $(ATPG_POWER)/report.rst
