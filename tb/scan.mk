# scan shift simulation of a final netlist, with cell models written from the kit's Liberty
SCAN_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_CELL_LIB ?= $(SCAN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_MACRO_LIBS ?= $(foreach macro,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist,\
                     $(SCAN_KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
SCAN_JOBS ?= 4
SCAN_SEED ?= 1

SCAN_STRIPE_NETLIST ?= build/lrc_stripe/lrc_stripe_final.v
SCAN_STRIPE_DIR ?= build/scan/lrc_stripe

# the top's netlist, with the partition netlist it was built with
SCAN_TOP_NETLIST ?= $(firstword $(wildcard build/criffel_lrc/criffel_lrc_final.v \
                      build/criffel_lrc/flow/results/ihp-sg13g2/criffel_lrc/base/6_final.v))
SCAN_TOP_STRIPE_NETLIST ?= $(firstword $(wildcard build/criffel_lrc/stripe/lrc_stripe_final.v) $(SCAN_STRIPE_NETLIST))
SCAN_TOP_DIR ?= build/scan/criffel_lrc

SCAN_VERILATOR_FLAGS = --binary --timing -j $(SCAN_JOBS) --top-module scan_shift_tb --timescale 1ns/1ps \
                       --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style

# $(call scan_sim,folder,top module,netlists,chains,verilator defines)
define scan_sim
	@mkdir -p $(1)
	$(PYTHON) scripts/liberty_models.py --lib $(SCAN_CELL_LIB) $(addprefix --stub ,$(SCAN_MACRO_LIBS)) \
	  -o $(1)/cells.v $(3)
	@$(PYTHON) scripts/scan_lengths.py --top $(2) --chains $(4) -o $(1)/lengths.txt $(3) \
	  > $(1)/lengths.log 2>&1; echo $$? > $(1)/lengths.status; tail -n +$$(($(4) + 1)) $(1)/lengths.log
	@start=$$(date +%s); \
	verilator $(SCAN_VERILATOR_FLAGS) $(5) --Mdir $(1)/obj tb/scan_shift_tb.sv $(1)/cells.v $(3) \
	  > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }; \
	echo "scan: built in $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); \
	$(1)/obj/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) +seed=$(SCAN_SEED) \
	  $$(cat $(1)/lengths.txt) > $(1)/sim.log 2>&1; status=$$?; \
	grep -E '^chain|chains,|SCAN' $(1)/sim.log; \
	echo "scan: simulated in $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^SCAN PASS' $(1)/sim.log && test "$$(cat $(1)/lengths.status)" = 0 || \
	  { echo "scan: FAIL ($(2), see $(1))"; exit 1; }
endef

.PHONY: lrc_stripe-scan-sim criffel_lrc-scan-sim
lrc_stripe-scan-sim:
	$(call scan_sim,$(SCAN_STRIPE_DIR),lrc_stripe,$(SCAN_STRIPE_NETLIST),8)

criffel_lrc-scan-sim:
	@test -n "$(SCAN_TOP_NETLIST)" -a -f "$(SCAN_TOP_NETLIST)" || \
	  { echo "scan: no final netlist of criffel_lrc under build/criffel_lrc; run its flow to the finish first"; exit 1; }
	$(call scan_sim,$(SCAN_TOP_DIR),criffel_lrc,$(SCAN_TOP_NETLIST) $(SCAN_TOP_STRIPE_NETLIST),40,+define+SCAN_TOP_CRIFFEL)
