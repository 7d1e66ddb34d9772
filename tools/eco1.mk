# tools for the release 1.1 ECO: synthesis of the patched RTL and the two
# equivalence proofs of the ECO's netlist

# the patched RTL in the 1.0 synthesis, with the stages that give the
# equivalence checker its hints
eco1_synthesize = $(subst $(TOP_ROOT)/rtl,$(abspath $(ECO1_SRC))/rtl,$(subst \
  'synthesize -effort high','synthesize -effort high -stages $(1)/stages',$(call top_synthesize,$(1))))

ECO1_EQUIV = $(ECO1)/equiv
ECO1_NETLIST ?= $(ECO1_RESULTS)/6_final.v

# the ECO's netlist against the patched RTL resynthesized
.PHONY: eco1-equiv eco1-rtl-equiv
eco1-equiv: $(ECO1_STAMPS)/layout $(ECO1_STAMPS)/synth
	@rm -rf $(ECO1_EQUIV)/synth && mkdir -p $(ECO1_EQUIV)/synth/in
	@$(call strip_scan_out,$(ECO1_SYNTH)/criffel_lrc.v,$(ECO1_EQUIV)/synth/in/ref.v)
	@$(call strip_scan_out,$(ECO1_NETLIST),$(ECO1_EQUIV)/synth/in/final.v)
	@$(call rtl_equiv_job,criffel_lrc,$(RTL_EQUIV_TOP_LIBS),core_clk cfg_clk tck,free) | grep -v '^hints:' \
	  > $(ECO1_EQUIV)/synth/job.yaml
	@$(call rtl_equiv_run,$(ECO1_EQUIV)/synth)

# the ECO's netlist against the patched RTL
eco1-rtl-equiv: $(ECO1_STAMPS)/layout $(ECO1_STAMPS)/synth
	@rm -rf $(ECO1_EQUIV)/rtl && mkdir -p $(ECO1_EQUIV)/rtl/in
	@mkdir -p $(ECO1_EQUIV)/rtl/synth && cp -r $(ECO1_SYNTH)/stages $(ECO1_EQUIV)/rtl/synth/
	@gatesyn ref --top criffel_lrc --lib $(RTL_EQUIV_STDCELL_LIB) --blackbox lrc_stripe -y $(ECO1_SRC)/rtl \
	  --ignore-assertions --remove-port scan_out --findings $(ECO1_EQUIV)/rtl/in/ref.findings \
	  -o $(ECO1_EQUIV)/rtl/in/ref.v $(ECO1_SRC)/rtl/criffel_lrc.v > $(ECO1_EQUIV)/rtl/ref.log 2>&1 || \
	  { cat $(ECO1_EQUIV)/rtl/ref.log; exit 1; }
	@$(call strip_scan_out,$(ECO1_NETLIST),$(ECO1_EQUIV)/rtl/in/final.v)
	@$(call rtl_equiv_job,criffel_lrc,$(RTL_EQUIV_TOP_LIBS),core_clk cfg_clk tck,free) > $(ECO1_EQUIV)/rtl/job.yaml
	@$(call rtl_equiv_run,$(ECO1_EQUIV)/rtl)
