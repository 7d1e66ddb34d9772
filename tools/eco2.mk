# tools for the release 2.1 ECO: synthesis of the patched RTL and the two
# equivalence proofs of the ECO's netlist

# the patched RTL in the 2.0 synthesis, with the stages that give the
# equivalence checker its hints
eco2_synthesize = $(subst $(TOP_ROOT)/rtl,$(abspath $(ECO2_SRC))/rtl,$(subst \
  'synthesize -effort high','synthesize -effort high -stages $(1)/stages',$(call top_synthesize,$(1))))

ECO2_SYNTH = $(ECO2)/synth
.PHONY: eco2-synth
eco2-synth: $(ECO2_STAMPS)/synth
$(ECO2_STAMPS)/synth: $(ECO2_STAMPS)/rtl $(TOP_STAMPS)/synth tools/top.mk tools/eco2.mk FORCE
	@$(stamp_same) || { \
	  rm -rf $(ECO2_SYNTH) && mkdir -p $(ECO2_SYNTH) && \
	  cp $(TOP_SYNTH)/criffel_lrc.sdc $(ECO2_SYNTH)/criffel_lrc.sdc && \
	  $(call eco2_synthesize,$(abspath $(ECO2_SYNTH))) && \
	  test -f $(ECO2_SYNTH)/stages/hints.lec && \
	  tail -4 $(ECO2_SYNTH)/synth_results.txt && \
	  $(stamp_write); }

ECO2_EQUIV = $(ECO2)/equiv
ECO2_NETLIST ?= $(ECO2_RESULTS)/6_final.v

# the ECO's netlist against the patched RTL, with the used spare cells kept
# and only the unused ones stripped
.PHONY: eco2-rtl-equiv
eco2-rtl-equiv: $(ECO2_STAMPS)/layout $(ECO2_STAMPS)/synth
	@rm -rf $(ECO2_EQUIV)/rtl && mkdir -p $(ECO2_EQUIV)/rtl/in $(ECO2_EQUIV)/rtl/synth
	@cp -r $(ECO2_SYNTH)/stages $(ECO2_EQUIV)/rtl/synth/
	@gatesyn ref --top criffel_lrc --lib $(RTL_EQUIV_STDCELL_LIB) --blackbox lrc_stripe -y $(ECO2_SRC)/rtl \
	  --ignore-assertions --remove-port scan_out --findings $(ECO2_EQUIV)/rtl/in/ref.findings \
	  -o $(ECO2_EQUIV)/rtl/in/ref.v $(ECO2_SRC)/rtl/criffel_lrc.v > $(ECO2_EQUIV)/rtl/ref.log 2>&1 || \
	  { cat $(ECO2_EQUIV)/rtl/ref.log; exit 1; }
	@$(call strip_scan_out,$(ECO2_NETLIST),$(ECO2_EQUIV)/rtl/final_scan.v)
	@$(call strip_spares,$(ECO2_EQUIV)/rtl/final_scan.v,$(ECO2_EQUIV)/rtl/in/final.v,$(ECO2_USED_SPARES))
	@$(call rtl_equiv_job,criffel_lrc,$(RTL_EQUIV_TOP_LIBS),core_clk cfg_clk tck,free) > $(ECO2_EQUIV)/rtl/job.yaml
	@$(call rtl_equiv_run,$(ECO2_EQUIV)/rtl)
