FLOW_HOME ?= /opt/orfs/flow

# synthesis
SYNTH_CMD = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_THREADS = 8
SYNTH_EFFORT = high
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn*

# $(call synthesize,top,folder,rtl,sdc,macros)
synthesize = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_RTL="$(3)" SYNTH_SDC=$(4) SYNTH_MACROS="$(5)" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH_CMD) --run-record $(2)/synth_record.json $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1

# place and route
PNR_EXE = /usr/local/bin/laypnr

# $(call pnr_flow,config,folder,targets)
pnr_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(1)) \
	WORK_HOME=$(abspath $(2)) OPENROAD_EXE=$(PNR_EXE) $(3)

# $(call pnr_script,script,log)
pnr_script = $(PNR_EXE) -exit -no_splash $(1) > $(2) 2>&1

# pictures
# $(call picture,script,log)
picture = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(1) > $(2) 2>&1
