# equivalence of the final netlist with the synthesized one, scan held off
# eqcheck refuses paths through links, so it runs in the real folder with its
# inputs one folder below. The scan outputs are made wires in both copies.
STRIPE_EQUIV = $(STRIPE)/equiv
STRIPE_EQUIV_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(STRIPE_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
# The spare cells stay out of every proof: they have no outputs, and their
# flops are in no chain. The top's spare cells that an ECO wired into logic,
# which USED_SPARES lists one a line, stay in with the ties that drive them.
USED_SPARES ?=
# $(call strip_spares,netlist,stripped,used spares list or empty)
strip_spares = $(PYTHON) scripts/netlist_edit.py --remove 'spare[0-9]+_[A-Za-z0-9_]+' $(if $(3),--keep $(3)) \
	-o $(2) $(1) > $(2).log
strip_scan_out = test -s $(1) && perl -0pe 's/,\s*scan_out\b//; s/output\s*(\[\d+:0\])\s*scan_out\s*;/wire $$1 scan_out;/' $(1) > $(2) && \
	grep -q 'wire \[[0-9]*:0\] scan_out;' $(2)

.PHONY: lrc_stripe-equiv
lrc_stripe-equiv: $(STRIPE_STAMPS)/finish
	@rm -rf $(STRIPE_EQUIV) && mkdir -p $(STRIPE_EQUIV)/in
	@$(call strip_scan_out,$(STRIPE)/lrc_stripe.v,$(STRIPE_EQUIV)/in/golden.v)
	@$(call strip_scan_out,$(STRIPE)/lrc_stripe_final.v,$(STRIPE_EQUIV)/final_scan.v)
	@$(call strip_spares,$(STRIPE_EQUIV)/final_scan.v,$(STRIPE_EQUIV)/in/final.v)
	@{ echo "input_paths: ['in/golden.v', 'in/final.v']"; \
	  echo "verilog_design1_top: 'lrc_stripe'"; \
	  echo "verilog_design2_top: 'lrc_stripe'"; \
	  printf "liberty_files: ["; separator=""; \
	  for lib in $(STRIPE_EQUIV_LIBS); do printf "%s'%s'" "$$separator" "$$lib"; separator=", "; done; \
	  echo "]"; \
	  echo "registers: free"; \
	  echo "mode: settled"; \
	  echo "clock: ['core_clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "ignored_cells: ['sg13g2_fill_1', 'sg13g2_fill_2', 'sg13g2_antennanp']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "budget_wall_s: 1200"; } > $(STRIPE_EQUIV)/job.yaml
	@cd $$(realpath $(STRIPE_EQUIV)) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; exit $$status; }

# equivalence of each level's final netlist with the RTL
# A synthesis of its own, with the flow's commands and -stages added, gives
# eqcheck its hints and leaves the flow's netlists alone. The reference is
# the RTL without scan_out, and the final netlist is copied with scan_out
# turned into a wire.
RTL_EQUIV = build/rtlequiv
RTL_EQUIV_THREADS = 4
RTL_EQUIV_STDCELL_LIB = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
RTL_EQUIV_STRIPE_LIBS = $(RTL_EQUIV_STDCELL_LIB) \
	$(foreach macro,$(STRIPE_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
comma = ,
space = $(empty) $(empty)

# $(call rtl_equiv_job,top,libraries,clocks,golden x)
rtl_equiv_job = { echo "input_paths: ['in/ref.v', 'in/final.v']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(2),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $(4)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(3),'$(clock)'))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['synth/stages']"; \
	  echo "threads: $(RTL_EQUIV_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; }

# $(call rtl_equiv_run,folder): eqcheck, then every compared point from its report
rtl_equiv_run = cd $$(realpath $(1)) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -1 run.log; test $$status -eq 0; } && \
	$(PYTHON) $(abspath tools/eqcheck_report.py) report.json

# lrc_stripe
RTL_EQUIV_STRIPE = $(RTL_EQUIV)/lrc_stripe
RTL_EQUIV_STRIPE_NETLIST ?= $(STRIPE)/lrc_stripe_final.v

$(RTL_EQUIV_STRIPE)/synth/lrc_stripe.v: private SYNTH_SCRIPT = tools/rtl_stages.tcl
$(RTL_EQUIV_STRIPE)/synth/lrc_stripe.v: private SYNTH_THREADS = $(RTL_EQUIV_THREADS)
$(RTL_EQUIV_STRIPE)/synth/lrc_stripe.v: $(STRIPE_RTL) constraints/lrc_stripe.sdc tools/synth.tcl tools/rtl_stages.tcl tools/tools.mk
	@rm -rf $(@D) && mkdir -p $(@D)
	@SYNTH_STAGES=$(@D)/stages $(call synthesize,lrc_stripe,$(@D),$(STRIPE_RTL),constraints/lrc_stripe.sdc,$(STRIPE_MACROS)) || \
	  { tail -20 $(@D)/synth.log; exit 1; }
	@test -f $(@D)/stages/hints.lec
	@cmp -s $@ $(STRIPE)/lrc_stripe.v && echo "lrc_stripe: reference synthesis equals the flow's netlist" || \
	  echo "lrc_stripe: reference synthesis differs from the flow's netlist"

.PHONY: lrc_stripe-rtl-equiv
lrc_stripe-rtl-equiv: $(STRIPE_STAMPS)/finish $(RTL_EQUIV_STRIPE)/synth/lrc_stripe.v
	@rm -rf $(RTL_EQUIV_STRIPE)/in && mkdir -p $(RTL_EQUIV_STRIPE)/in
	@gatesyn ref --top lrc_stripe $(foreach lib,$(RTL_EQUIV_STRIPE_LIBS),--lib $(lib)) --ignore-assertions \
	  --remove-port scan_out --findings $(RTL_EQUIV_STRIPE)/in/ref.findings -o $(RTL_EQUIV_STRIPE)/in/ref.v \
	  $(STRIPE_RTL) > $(RTL_EQUIV_STRIPE)/ref.log 2>&1 || { cat $(RTL_EQUIV_STRIPE)/ref.log; exit 1; }
	@$(call strip_scan_out,$(RTL_EQUIV_STRIPE_NETLIST),$(RTL_EQUIV_STRIPE)/final_scan.v)
	@$(call strip_spares,$(RTL_EQUIV_STRIPE)/final_scan.v,$(RTL_EQUIV_STRIPE)/in/final.v)
	@$(call rtl_equiv_job,lrc_stripe,$(RTL_EQUIV_STRIPE_LIBS),core_clk,free) > $(RTL_EQUIV_STRIPE)/job.yaml
	@$(call rtl_equiv_run,$(RTL_EQUIV_STRIPE))

# criffel_lrc
# The partition's Liberty view stands for its four instances on both sides,
# since the stages cannot be read without a model of lrc_stripe. Every read
# of the RTL stays inside its array, so golden_x is free, as at the partition.
RTL_EQUIV_TOP = $(RTL_EQUIV)/criffel_lrc
RTL_EQUIV_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
RTL_EQUIV_TOP_LIBS = $(RTL_EQUIV_STDCELL_LIB) $(TOP_STRIPE_SLOW_LIB)

$(RTL_EQUIV_TOP)/synth/criffel_lrc.v: private TOP_THREADS = $(RTL_EQUIV_THREADS)
$(RTL_EQUIV_TOP)/synth/criffel_lrc.v: $(TOP_RTL) $(TOP_SDC) $(TOP_STRIPE_SLOW_LIB) tools/top.mk
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp $(TOP_SYNTH)/criffel_lrc.sdc $(@D)/criffel_lrc.sdc
	@$(subst 'synthesize -effort high','synthesize -effort high -stages $(abspath $(@D))/stages',$(call top_synthesize,$(abspath $(@D))))
	@test -f $(@D)/stages/hints.lec
	@cmp -s $@ $(TOP_SYNTH)/criffel_lrc.v && echo "criffel_lrc: reference synthesis equals the flow's netlist" || \
	  echo "criffel_lrc: reference synthesis differs from the flow's netlist"

.PHONY: criffel_lrc-rtl-equiv
criffel_lrc-rtl-equiv: $(TOP_RESULTS)/6_final.def $(RTL_EQUIV_TOP)/synth/criffel_lrc.v
	@rm -rf $(RTL_EQUIV_TOP)/in && mkdir -p $(RTL_EQUIV_TOP)/in
	@gatesyn ref --top criffel_lrc --lib $(RTL_EQUIV_STDCELL_LIB) --blackbox lrc_stripe -y $(TOP_ROOT)/rtl \
	  --ignore-assertions --remove-port scan_out --findings $(RTL_EQUIV_TOP)/in/ref.findings \
	  -o $(RTL_EQUIV_TOP)/in/ref.v $(TOP_ROOT)/rtl/criffel_lrc.v > $(RTL_EQUIV_TOP)/ref.log 2>&1 || \
	  { cat $(RTL_EQUIV_TOP)/ref.log; exit 1; }
	@$(call strip_scan_out,$(RTL_EQUIV_TOP_NETLIST),$(RTL_EQUIV_TOP)/final_scan.v)
	@$(call strip_spares,$(RTL_EQUIV_TOP)/final_scan.v,$(RTL_EQUIV_TOP)/in/final.v,$(USED_SPARES))
	@$(call rtl_equiv_job,criffel_lrc,$(RTL_EQUIV_TOP_LIBS),core_clk cfg_clk tck,free) > $(RTL_EQUIV_TOP)/job.yaml
	@$(call rtl_equiv_run,$(RTL_EQUIV_TOP))
