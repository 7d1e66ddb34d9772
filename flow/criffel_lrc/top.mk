TOP_ROOT         := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW         := $(TOP_ROOT)/flow/criffel_lrc
TOP_BUILD        := $(TOP_ROOT)/build/criffel_lrc
FLOW_HOME        ?= /opt/orfs/flow
TOP_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_THREADS      ?= 8
TOP_VARIANT      ?= base
TOP_DONT_USE      = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlh* \
                    sg13g2_dll* sg13g2_ebufn*

include $(TOP_ROOT)/tools/top.mk

# partition views
# The partition's views are taken into build/criffel_lrc/stripe by
# criffel_lrc-take-views, so that its own rebuilds do not change a run under
# way. Without them the stand-in serves.
TOP_STRIPE_BUILD ?= $(TOP_ROOT)/build/lrc_stripe
TOP_STRIPE_TAKEN  = $(TOP_BUILD)/stripe
ifneq ($(wildcard $(TOP_STRIPE_TAKEN)/lrc_stripe.lef),)
  TOP_STRIPE_VIEWS ?= $(TOP_STRIPE_TAKEN)
else
  TOP_STRIPE_VIEWS ?= $(TOP_BUILD)/stub
endif
TOP_STRIPE_LEF      = $(TOP_STRIPE_VIEWS)/lrc_stripe.lef
TOP_STRIPE_SLOW_LIB = $(TOP_STRIPE_VIEWS)/lrc_stripe_slow.lib
TOP_STRIPE_FAST_LIB = $(TOP_STRIPE_VIEWS)/lrc_stripe_fast.lib
TOP_STRIPE_TYP_LIB  = $(TOP_STRIPE_VIEWS)/lrc_stripe_typ.lib
TOP_STRIPE_GDS      = $(wildcard $(TOP_STRIPE_VIEWS)/lrc_stripe.gds)
TOP_STRIPE_NETLIST  = $(wildcard $(TOP_STRIPE_VIEWS)/lrc_stripe_final.v)
TOP_STRIPE_SPEF     = $(wildcard $(TOP_STRIPE_VIEWS)/lrc_stripe_final.spef)
export TOP_STRIPE_LEF TOP_STRIPE_SLOW_LIB TOP_STRIPE_FAST_LIB TOP_STRIPE_TYP_LIB TOP_STRIPE_GDS

TOP_WORK    = $(TOP_BUILD)/flow
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/criffel_lrc/$(TOP_VARIANT)
TOP_LOGS    = $(TOP_WORK)/logs/ihp-sg13g2/criffel_lrc/$(TOP_VARIANT)
TOP_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/criffel_lrc/$(TOP_VARIANT)
TOP_SYNTH   = $(TOP_BUILD)/synth
TOP_LEFS    = $(TOP_PLATFORM_DIR)/lef/sg13g2_tech.lef $(TOP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(TOP_STRIPE_LEF)

# the die follows the partition's size
TOP_DIE_AREA  = $(shell python3 $(TOP_FLOW)/outline.py --die $(TOP_STRIPE_LEF))
TOP_CORE_AREA = $(shell python3 $(TOP_FLOW)/outline.py --core $(TOP_STRIPE_LEF))

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW)/config.mk FLOW_VARIANT=$(TOP_VARIANT) \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) $(TOP_ORFS_TOOLS) \
  TOP_DIE_AREA="$(TOP_DIE_AREA)" TOP_CORE_AREA="$(TOP_CORE_AREA)"

# the release that the revision pairs are wired for: ID's low byte and
# IDCODE's version field (interface, Registers)
TOP_REVISION_ID      = 0x30
TOP_REVISION_VERSION = 3

TOP_RTL = $(wildcard $(TOP_ROOT)/rtl/*.v)
TOP_SDC = $(wildcard $(TOP_ROOT)/constraints/criffel_lrc*.sdc) $(TOP_ROOT)/constraints/tester.tcl
TOP_FLOW_SDC_FILE = $(TOP_ROOT)/constraints/criffel_lrc.sdc

# $(call top_stage,orfs targets,log name)
top_stage = mkdir -p $(TOP_BUILD)/logs && ulimit -v 25000000 && \
  ( time $(TOP_ORFS) $(1) ) > $(TOP_BUILD)/logs/$(2).log 2>&1 || \
  { tail -30 $(TOP_BUILD)/logs/$(2).log; exit 1; }

# $(call top_picture,stage,wires[,more klayout options])
top_picture = klayout -zz -r $(TOP_ROOT)/flow/criffel_lrc/picture.py -rd def=$(TOP_BUILD)/$(1).def \
  -rd lefs="$(TOP_LEFS)" -rd png=$(TOP_BUILD)/$(1).png -rd wires=$(2) $(3) > $(TOP_BUILD)/logs/$(1)_picture.log 2>&1

# $(call top_check,stage) holds a stage's DEF to the floorplan targets
top_check = python3 $(TOP_ROOT)/scripts/check_top_floorplan.py --def $(TOP_BUILD)/$(1).def \
  --config $(TOP_FLOW)/config.mk --stripe-lef $(TOP_STRIPE_LEF) --cell-lef $(TOP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef

.PHONY: criffel_lrc-take-views criffel_lrc-stub criffel_lrc-synth criffel_lrc-floorplan criffel_lrc-place criffel_lrc-cts \
        criffel_lrc-grt criffel_lrc-route criffel_lrc-finish criffel_lrc-gds criffel_lrc-flat-timing criffel_lrc-flat-timing-control criffel_lrc-clock-power \
        criffel_lrc-ir criffel_lrc-ir-modes criffel_lrc-check-floorplan criffel_lrc-clean

# the partition's latest complete views
TOP_STRIPE_SOURCES = $(TOP_STRIPE_BUILD)/views/lrc_stripe.lef $(TOP_STRIPE_BUILD)/views/lrc_stripe_slow.lib \
  $(TOP_STRIPE_BUILD)/views/lrc_stripe_fast.lib $(TOP_STRIPE_BUILD)/views/lrc_stripe_typ.lib \
  $(TOP_STRIPE_BUILD)/views/lrc_stripe_slow.latency $(TOP_STRIPE_BUILD)/views/lrc_stripe_fast.latency \
  $(TOP_STRIPE_BUILD)/lrc_stripe.gds $(TOP_STRIPE_BUILD)/lrc_stripe_final.v $(TOP_STRIPE_BUILD)/lrc_stripe_final.spef
criffel_lrc-take-views:
	for file in $(TOP_STRIPE_SOURCES); do test -s $$file || { echo "missing $$file"; exit 1; }; done
	mkdir -p $(TOP_STRIPE_TAKEN)
	for file in $(TOP_STRIPE_SOURCES); do cmp -s $$file $(TOP_STRIPE_TAKEN)/$$(basename $$file) || \
	  cp $$file $(TOP_STRIPE_TAKEN)/; done

	ls -l $(TOP_STRIPE_TAKEN)

# stand-in views of the partition, as large as its latest floorplan
TOP_STRIPE_FLOORPLAN = $(wildcard $(TOP_STRIPE_BUILD)/2_floorplan.def)
criffel_lrc-stub: $(TOP_BUILD)/stub/lrc_stripe.lef
$(TOP_BUILD)/stub/lrc_stripe.lef: $(TOP_FLOW)/stripe_stub.py $(TOP_ROOT)/doc/interface.rst $(TOP_STRIPE_FLOORPLAN)
	python3 $(TOP_FLOW)/stripe_stub.py --interface $(TOP_ROOT)/doc/interface.rst --out $(TOP_BUILD)/stub \
	  $(if $(TOP_STRIPE_FLOORPLAN),--size-from $(TOP_STRIPE_FLOORPLAN))

# stages
# Each stage's stamp holds the checksum of its inputs (stamp_same and
# stamp_write in the Makefile), so a stage runs again when their content
# changes, not their dates. Every stamp is an input of the next stage.
TOP_STAMPS = $(TOP_BUILD)/stamps

criffel_lrc-synth: $(TOP_STAMPS)/synth
$(TOP_STAMPS)/synth: $(TOP_RTL) $(TOP_SDC) $(TOP_STRIPE_SLOW_LIB) $(TOP_ROOT)/tools/top.mk FORCE
	@mkdir -p $(@D) $(TOP_SYNTH) $(TOP_RESULTS)
	@$(stamp_same) || { \
	  { echo 'set ::sdc_mode flow'; cat $(TOP_ROOT)/constraints/tester.tcl $(TOP_ROOT)/constraints/criffel_lrc.sdc; } > $(TOP_SYNTH)/criffel_lrc.sdc && \
	  $(call top_synthesize,$(TOP_SYNTH)) && \
	  tail -4 $(TOP_SYNTH)/synth_results.txt && \
	  cp $(TOP_SYNTH)/criffel_lrc.v $(TOP_RESULTS)/1_2_yosys.v && \
	  cp $(TOP_SYNTH)/criffel_lrc.sdc $(TOP_RESULTS)/1_2_yosys.sdc && \
	  $(stamp_write); }

TOP_FLOORPLAN_INPUTS = $(TOP_FLOW)/config.mk $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/grid.tcl $(TOP_FLOW)/supply_taps.tcl \
  $(TOP_FLOW)/tracks.tcl $(TOP_FLOW)/routing.tcl $(TOP_FLOW)/rows.tcl $(TOP_FLOW)/scan_swap.tcl \
  $(TOP_FLOW)/parasitics.tcl $(TOP_FLOW)/keep.tcl $(TOP_ROOT)/flow/lib/keep.tcl \
  $(TOP_ROOT)/flow/lib/scan.tcl $(TOP_ROOT)/flow/lib/export_def.tcl $(TOP_ROOT)/tools/top.mk $(TOP_STRIPE_LEF)

criffel_lrc-floorplan: $(TOP_STAMPS)/floorplan
$(TOP_STAMPS)/floorplan: $(TOP_STAMPS)/synth $(TOP_FLOORPLAN_INPUTS) FORCE
	@$(stamp_same) || { \
	  $(call top_stage,do-1_synth do-floorplan,2_floorplan); \
	  $(call top_def,2_floorplan) && \
	  $(call top_check,2_floorplan) && \
	  $(call top_picture,2_floorplan,0) && \
	  $(stamp_write); }

criffel_lrc-place: $(TOP_STAMPS)/place
$(TOP_STAMPS)/place: $(TOP_STAMPS)/floorplan $(TOP_FLOW)/scan_stitch.tcl $(TOP_FLOW)/scan_branch.tcl \
  $(TOP_ROOT)/flow/lib/spares.tcl FORCE
	@$(stamp_same) || { \
	  $(call top_stage,do-place,3_place); \
	  $(call top_def,3_place) && \
	  $(call top_check,3_place) && \
	  $(call top_picture,3_place,0) && \
	  $(stamp_write); }

criffel_lrc-cts: $(TOP_STAMPS)/cts
$(TOP_STAMPS)/cts: $(TOP_STAMPS)/place $(TOP_FLOW)/clock_tree.tcl $(TOP_FLOW)/clock_report.tcl \
  $(TOP_FLOW)/partition_clock.tcl $(TOP_ROOT)/flow/lib/port_clock.tcl $(TOP_SDC) FORCE
	@$(stamp_same) || { \
	  $(call top_stage,do-cts,4_cts); \
	  $(stamp_write); }

# global route is judged by its paths, congestion and picture before detailed routing
criffel_lrc-grt: $(TOP_STAMPS)/grt
$(TOP_STAMPS)/grt: $(TOP_STAMPS)/cts $(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/diodes.tcl FORCE
	@$(stamp_same) || { \
	  $(call top_stage,do-5_1_grt,5_1_grt); \
	  $(call top_def,5_1_grt) && \
	  $(call top_picture,5_1_grt,1) && \
	  $(stamp_write); }

# detailed routing, with the partitions' clock pins balanced on its wires
criffel_lrc-route: $(TOP_STAMPS)/route
$(TOP_STAMPS)/route: $(TOP_STAMPS)/grt $(TOP_FLOW)/antennas.tcl $(TOP_FLOW)/clock_balance.tcl \
  $(TOP_FLOW)/partition_clock.tcl $(TOP_ROOT)/flow/lib/port_clock.tcl $(TOP_FLOW)/eco_timing.tcl \
  $(TOP_ROOT)/flow/lib/corner_spef.tcl \
  $(TOP_ROOT)/flow/lib/extract_def.tcl \
  $(TOP_STRIPE_VIEWS)/lrc_stripe_slow.latency $(TOP_STRIPE_VIEWS)/lrc_stripe_fast.latency FORCE
	@$(stamp_same) || { \
	  $(call top_stage,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route); \
	  $(stamp_write); }

criffel_lrc-finish: $(TOP_STAMPS)/finish
$(TOP_STAMPS)/finish: $(TOP_STAMPS)/route $(TOP_FLOW)/final_timing.tcl $(TOP_ROOT)/flow/lib/corner_spef.tcl \
  $(TOP_ROOT)/flow/lib/extract_def.tcl $(TOP_ROOT)/scripts/spare_report.py $(TOP_ROOT)/scripts/revision_report.py FORCE
	@$(stamp_same) || { \
	  $(call top_stage,do-finish,6_finish); \
	  $(call top_def,6_final) && \
	  $(call top_check,6_final) && \
	  python3 $(TOP_ROOT)/scripts/spare_report.py $(TOP_BUILD)/6_final.def $(addprefix --lef ,$(TOP_LEFS)) \
	    --level criffel_lrc --table $(TOP_BUILD)/criffel_lrc_spares.rst && \
	  python3 $(TOP_ROOT)/scripts/revision_report.py $(TOP_BUILD)/6_final.def \
	    --id-low $(TOP_REVISION_ID) --version $(TOP_REVISION_VERSION) --table $(TOP_BUILD)/criffel_lrc_revision.rst && \
	  $(stamp_write); }

criffel_lrc-gds: $(TOP_STAMPS)/gds
$(TOP_STAMPS)/gds: $(TOP_STAMPS)/finish $(TOP_STRIPE_GDS) FORCE
	@$(stamp_same) || { \
	  $(call top_stage,do-gds,6_gds); \
	  $(stamp_write); }

# the final database for rules that read it
$(TOP_RESULTS)/6_final.def: $(TOP_STAMPS)/finish ;

# timing across both levels, every mode at both corners
TOP_FLAT ?= $(TOP_BUILD)/flat
criffel_lrc-flat-timing: $(TOP_STAMPS)/finish
	mkdir -p $(TOP_FLAT)
	for corner in slow fast; do \
	  for mode in func mbist shift capture; do \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_DIR=$(TOP_FLAT) FLAT_ROOT=$(TOP_ROOT) \
	    FLAT_TOP_NETLIST=$(TOP_RESULTS)/6_final_timing.v FLAT_TOP_SPEF=$(TOP_RESULTS)/6_final_kit.spef \
	    FLAT_STRIPE_NETLIST=$(TOP_STRIPE_NETLIST) FLAT_STRIPE_SPEF=$(TOP_STRIPE_SPEF) \
	    FLAT_STRIPE_LIB=$(TOP_STRIPE_VIEWS)/lrc_stripe_$$corner.lib \
	    $(call top_timing,$(TOP_FLOW)/flat_timing.tcl,$(TOP_FLAT)/$$mode.$$corner.log) || exit 1; \
	  done; \
	done
	python3 $(TOP_ROOT)/scripts/check_flat_timing.py $(TOP_FLAT)
	@echo "the top by the partition's views, as its sign-off times it:"
	mkdir -p $(TOP_FLAT)/views
	for corner in slow fast; do \
	  for mode in func mbist shift capture; do \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_DIR=$(TOP_FLAT)/views FLAT_ROOT=$(TOP_ROOT) \
	    FLAT_TOP_NETLIST=$(TOP_RESULTS)/6_final_timing.v FLAT_TOP_SPEF=$(TOP_RESULTS)/6_final_kit.spef \
	    FLAT_STRIPE_NETLIST= FLAT_STRIPE_SPEF= FLAT_STRIPE_LIB=$(TOP_STRIPE_VIEWS)/lrc_stripe_$$corner.lib \
	    $(call top_timing,$(TOP_FLOW)/flat_timing.tcl,$(TOP_FLAT)/views/$$mode.$$corner.log) || exit 1; \
	    grep -h '^flat .* partition by its view$$' $(TOP_FLAT)/views/$$mode.$$corner.log || exit 1; \
	  done; \
	done

# The check must fail on logs whose only fault is one edge spread past the
# goal and under the limit: in the slow func log, u_stripe0's top drivers
# are set to 0.05 ns and its input registers to 0.19 ns from the drivers'
# earliest.
TOP_FLAT_CONTROL = $(TOP_BUILD)/flat_control
criffel_lrc-flat-timing-control:
	@for mode in func mbist shift capture; do for corner in slow fast; do \
	  test -s $(TOP_FLAT)/$$mode.$$corner.log || { echo "flat-timing-control FAIL: no $(TOP_FLAT)/$$mode.$$corner.log"; exit 1; }; \
	done; done
	@rm -rf $(TOP_FLAT_CONTROL) && mkdir -p $(TOP_FLAT_CONTROL) && cp $(TOP_FLAT)/*.log $(TOP_FLAT_CONTROL)/
	@python3 -c 'import re, sys; f = sys.argv[1]; text = open(f).read(); \
	  lines = {side: re.compile(rf"^(flat boundary slow u_stripe0 {side} +\d+ registers )(\S+) to \S+ ns$$", re.M) \
	    for side in ("top drivers", "partition input registers")}; \
	  assert all(len(line.findall(text)) == 1 for line in lines.values()), "boundary lines not found once"; \
	  low = float(lines["top drivers"].search(text)[2]); \
	  text = lines["top drivers"].sub(lambda m: f"{m[1]}{low:.3f} to {low + 0.05:.3f} ns", text); \
	  text = lines["partition input registers"].sub(lambda m: f"{m[1]}{low:.3f} to {low + 0.19:.3f} ns", text); \
	  open(f, "w").write(text)' $(TOP_FLAT_CONTROL)/func.slow.log
	@out=$$(python3 $(TOP_ROOT)/scripts/check_flat_timing.py $(TOP_FLAT_CONTROL) 2>&1); \
	if echo "$$out" | grep -q "^FAIL u_stripe0 top drivers and partition input registers spread 0.190 ns at slow over the goal"; then \
	  echo "flat-timing-control: fails on a 0.19 ns spread as expected"; \
	else echo "$$out" | tail -5; echo "flat-timing-control FAIL: a 0.19 ns spread at u_stripe0 passed or failed otherwise"; exit 1; fi

# clock power against skew for the tree's choices (CLOCK_CHOICES in the Makefile)
criffel_lrc-clock-power: $(TOP_STAMPS)/place
	@mkdir -p $(TOP_BUILD)/clock_power
	@$(foreach choice,$(CLOCK_CHOICES),$(call clock_power,$(choice),$(TOP_RESULTS)/3_place.odb,$(TOP_FLOW_SDC_FILE),,$(TOP_STRIPE_SLOW_LIB),$(TOP_STRIPE_TYP_LIB),$(TOP_BUILD)/clock_power,flow) &&) true

# static drop at the workload, with the partitions at the power of their
# own sign-off run; the drop at 1.25 times the load is 1.25 times this one
TOP_STRIPE_MW ?= 40
criffel_lrc-ir: $(TOP_STAMPS)/finish
	mkdir -p $(TOP_BUILD)/ir
	IR_STRIPE_MW=$(TOP_STRIPE_MW) IR_DB=$(TOP_RESULTS)/6_final.odb IR_ROOT=$(TOP_ROOT) IR_DIR=$(TOP_BUILD)/ir \
	  $(call top_timing,$(TOP_FLOW)/ir_drop.tcl,$(TOP_BUILD)/ir/ir.log)
	grep "Total power\|Percentage drop" $(TOP_BUILD)/ir/ir.log

# static drop in shift and MBIST, with each partition at its own figure in
# the mode from the partition's run
include $(TOP_ROOT)/flow/lrc_stripe/ir.mk

TOP_IR_LIBS = $(TOP_PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(TOP_STRIPE_TYP_LIB)
TOP_IR_INPUTS = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.def $(TOP_IR_LIBS) $(TOP_LEFS)
criffel_lrc-ir-modes: lrc_stripe-ir-modes
	for file in $(TOP_IR_INPUTS); do test -s $$file || { echo "missing $$file"; exit 1; }; done
	mkdir -p $(IR_BUILD)/criffel_lrc
	for mode in $(IR_MODES); do \
	  IR_MODE=$$mode IR_SCALE=$(IR_SCALE) IR_LIBS="$(TOP_IR_LIBS)" IR_DB=$(TOP_RESULTS)/6_final.odb \
	  IR_SPEF=$(TOP_RESULTS)/6_final.spef IR_SDC=$(TOP_ROOT)/constraints/criffel_lrc_$$mode.sdc \
	  IR_STRIPE_POWER=$(IR_BUILD)/lrc_stripe/$$mode.power IR_DIR=$(IR_BUILD)/criffel_lrc \
	  $(call top_timing,$(TOP_ROOT)/flow/lib/ir_modes.tcl,$(IR_BUILD)/criffel_lrc/$$mode.log) || \
	  { tail -20 $(IR_BUILD)/criffel_lrc/$$mode.log; exit 1; }; \
	  IR_MODE=$$mode IR_LEFS="$(TOP_LEFS)" IR_LIBS="$(TOP_IR_LIBS)" IR_DEF=$(TOP_RESULTS)/6_final.def \
	  IR_POWER=$(IR_BUILD)/criffel_lrc/$$mode.instances IR_DIR=$(IR_BUILD)/criffel_lrc \
	  $(IR_GRID) $(TOP_ROOT)/flow/lib/ir_grid.tcl > $(IR_BUILD)/criffel_lrc/$$mode.grid.log 2>&1 || \
	  { tail -20 $(IR_BUILD)/criffel_lrc/$$mode.grid.log; exit 1; }; \
	done
	python3 $(TOP_ROOT)/scripts/check_ir_modes.py --scale $(IR_SCALE) \
	  --level lrc_stripe $(IR_STRIPE_LIMIT) $(IR_BUILD)/lrc_stripe \
	  --level criffel_lrc $(IR_TOP_LIMIT) $(IR_BUILD)/criffel_lrc

criffel_lrc-check-floorplan:
	$(call top_check,3_place)

criffel_lrc-clean:
	rm -rf $(TOP_WORK) $(TOP_SYNTH) $(TOP_BUILD)/logs $(TOP_STAMPS)
