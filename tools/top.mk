# tools for criffel_lrc: synthesis, place and route

TOP_PNR_EXE = /usr/local/bin/laypnr

TOP_SYNTH_LIBS = $(TOP_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_STRIPE_SLOW_LIB)
TOP_SYNTH_LEFS = $(TOP_PLATFORM_DIR)/lef/sg13g2_tech.lef $(TOP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# Registers keep their names and polarity, constant ones included, so that
# the netlist pairs with the RTL. The partitions stay black boxes.
define top_synthesize
gatesyn -e \
  'set_thread_count $(TOP_THREADS)' \
  '$(foreach lib,$(TOP_SYNTH_LIBS),read_liberty $(lib);)' \
  'set_dont_use {$(TOP_DONT_USE)}' \
  '$(foreach lef,$(TOP_SYNTH_LEFS),read_lef $(lef);)' \
  'set_register_policy keep' \
  'set_keep_registers' \
  'set_design_rules -same_polarity' \
  'set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port' \
  'read_rtl -top criffel_lrc -ignore_assertions -blackbox lrc_stripe -library_dir $(TOP_ROOT)/rtl $(TOP_ROOT)/rtl/criffel_lrc.v' \
  'read_sdc -read_dir /opt/signoff $(1)/criffel_lrc.sdc' \
  'synthesize -effort high' \
  'report_results > $(1)/synth_results.txt' \
  'report_cell_usage -flat > $(1)/synth_cells.txt' \
  'report_checks -path_count 20 > $(1)/synth_paths.txt' \
  'write_register_record -flat $(1)/synth_registers.txt' \
  'write_netlist -flat $(1)/criffel_lrc.v' \
  > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
endef

# the stock flow runs on this team's placer and router
TOP_ORFS_TOOLS = OPENROAD_EXE=$(TOP_PNR_EXE)

# $(call top_def,stage) writes build/criffel_lrc/STAGE.def, which other tools read
top_def = DB_FILE=$(TOP_RESULTS)/$(1).odb DEF_FILE=$(TOP_BUILD)/$(1).def \
  $(TOP_PNR_EXE) -exit -no_splash $(TOP_ROOT)/flow/lib/export_def.tcl > $(TOP_BUILD)/logs/$(1)_def.log 2>&1

# $(call top_timing,script,log)
top_timing = $(TOP_PNR_EXE) -exit -no_splash $(1) > $(2) 2>&1
