# equivalence of the final netlist with the synthesized one, scan held off
# eqcheck refuses paths through links, so it runs in the real folder with its
# inputs one folder below. The scan outputs are made wires in both copies.
STRIPE_EQUIV = $(STRIPE)/equiv
STRIPE_EQUIV_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(STRIPE_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
strip_scan_out = perl -0pe 's/,\s*scan_out\b//; s/output\s*\[7:0\]\s*scan_out\s*;/wire [7:0] scan_out;/' $(1) > $(2)

.PHONY: lrc_stripe-equiv
lrc_stripe-equiv: $(STRIPE_STAMPS)/finish
	@rm -rf $(STRIPE_EQUIV) && mkdir -p $(STRIPE_EQUIV)/in
	@$(call strip_scan_out,$(STRIPE)/lrc_stripe.v,$(STRIPE_EQUIV)/in/golden.v)
	@$(call strip_scan_out,$(STRIPE)/lrc_stripe_final.v,$(STRIPE_EQUIV)/in/final.v)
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
