# power breakdown
POWER_DIR ?= build/power
POWER_TESTS ?= workload paced idle
POWER_INSTANCES ?= u_stripe0 u_stripe1 u_stripe2 u_stripe3
POWER_RUNS = $(POWER_DIR)/runs
POWER_MONITOR_DIR = $(POWER_DIR)/monitor
POWER_MONITOR_BIN = $(POWER_MONITOR_DIR)/obj/Vcriffel_lrc_tb

# each run: a run of the design file's bench, or plusargs
POWER_RUN_workload = test=workload
POWER_RUN_paced = +test=paced
POWER_RUN_idle = +test=idle

# each run's window: two figures that the run prints, or none for the whole run
POWER_WINDOW_workload =
POWER_WINDOW_paced = paced_from_ns paced_to_ns
POWER_WINDOW_idle = idle_from_ns idle_to_ns

# $(call power_signoff,config,out,test,extra -D settings)
power_signoff = $(if $(POWER_WINDOW_$(3)),\
	signoff run signoff/$(1)_window.toml --only power --out $(2) -D power_run=$(POWER_RUN_$(3)) \
	  -D power_from=$(word 1,$(POWER_WINDOW_$(3))) -D power_to=$(word 2,$(POWER_WINDOW_$(3))) $(4),\
	signoff run signoff/$(1).toml --only power --out $(2) -D power_run=$(POWER_RUN_$(3)) $(4))

.PHONY: power-breakdown power-designs power-runs power-monitor power-monitor-build power-tables

power-breakdown: power-runs power-monitor
	@$(MAKE) --no-print-directory power-tables

power-designs:
	@$(PYTHON) scripts/power_designs.py --instances $(POWER_INSTANCES) --out $(POWER_DIR)/designs

# one sign-off run at a time
# The partition's own sign-off takes its power from the partition testbench,
# so each instance is measured where it stands in the top-level testbench.
power-runs: power-designs
	@for test in $(POWER_TESTS); do \
	  mkdir -p $(POWER_RUNS)/$$test; \
	  echo "power: $$test, top"; \
	  $(MAKE) --no-print-directory power-run-top POWER_TEST=$$test || exit 1; \
	  for instance in $(POWER_INSTANCES); do \
	    echo "power: $$test, $$instance"; \
	    $(MAKE) --no-print-directory power-run-partition POWER_TEST=$$test POWER_INSTANCE=$$instance || exit 1; \
	  done; \
	done
	@echo "power: the partition's own run"; $(MAKE) --no-print-directory power-run-own

# the partition's own sign-off power, from its own testbench, which the
# sign-off adds four times to the top's own cells
power-run-own:
	@mkdir -p $(POWER_RUNS)/own
	@signoff run signoff/lrc_stripe.toml --only power --out $(POWER_RUNS)/own/lrc_stripe \
	  > $(POWER_RUNS)/own/lrc_stripe.log 2>&1; \
	grep -E '^(PASS|FAIL|ERROR) +power|power_mw' $(POWER_RUNS)/own/lrc_stripe.log; \
	grep -q '^PASS  power' $(POWER_RUNS)/own/lrc_stripe.log

.PHONY: power-run-top power-run-partition power-run-own
power-run-top:
	@$(call power_signoff,criffel_lrc,$(POWER_RUNS)/$(POWER_TEST)/criffel_lrc,$(POWER_TEST)) \
	  > $(POWER_RUNS)/$(POWER_TEST)/criffel_lrc.log 2>&1; \
	grep -E '^(PASS|FAIL|ERROR) +power|power_mw' $(POWER_RUNS)/$(POWER_TEST)/criffel_lrc.log; \
	grep -q '^PASS  power' $(POWER_RUNS)/$(POWER_TEST)/criffel_lrc.log

power-run-partition:
	@$(call power_signoff,lrc_stripe_in_top,$(POWER_RUNS)/$(POWER_TEST)/lrc_stripe_$(POWER_INSTANCE),$(POWER_TEST),\
	  -D power_instance=$(POWER_INSTANCE)) > $(POWER_RUNS)/$(POWER_TEST)/lrc_stripe_$(POWER_INSTANCE).log 2>&1; \
	grep -E '^(PASS|FAIL|ERROR) +power|power_mw' $(POWER_RUNS)/$(POWER_TEST)/lrc_stripe_$(POWER_INSTANCE).log; \
	grep -q '^PASS  power' $(POWER_RUNS)/$(POWER_TEST)/lrc_stripe_$(POWER_INSTANCE).log

# the macro monitor, in the testbench as make bench builds it
$(POWER_MONITOR_BIN): $(BENCH_TB_FILES) tb/power_monitor.sv $(BENCH_BUILD_FILES)
	@mkdir -p $(POWER_MONITOR_DIR)/obj
	verilator $(BENCH_VERILATOR_FLAGS) --Mdir $(POWER_MONITOR_DIR)/obj $(BENCH_TB_FILES) tb/power_monitor.sv \
	  $(BENCH_BUILD_FILES) > $(POWER_MONITOR_DIR)/build.log 2>&1 || (tail -40 $(POWER_MONITOR_DIR)/build.log; exit 1)

power-monitor-build: $(POWER_MONITOR_BIN)

# each run counts in the window that the top's sign-off run used
# $(call power_monitor_run,test)
power_monitor_run = command=$(POWER_RUNS)/$(1)/criffel_lrc/activity/run.log.cmd; \
	test -f $$command || { echo "power-monitor: no sign-off run $$command"; exit 1; }; \
	window=$$(grep -o '+so_\(from\|to\)_ns=[^ ]*' $$command | sed 's/+so_/+power_/' | tr '\n' ' '); \
	$(if $(POWER_WINDOW_$(1)),test -n "$$window" || { echo "power-monitor: no window in $$command"; exit 1; };) \
	$(POWER_MONITOR_BIN) +verilator+seed+1 +test=$(1) +period_ns=$(BENCH_PERIOD) $$window \
	  > $(POWER_MONITOR_DIR)/$(1).log 2>&1; \
	if grep -q '^BENCH PASS' $(POWER_MONITOR_DIR)/$(1).log; then echo "power-monitor: $(1) $$window"; \
	else echo "power-monitor: $(1) FAIL"; tail -5 $(POWER_MONITOR_DIR)/$(1).log; exit 1; fi

power-monitor: $(POWER_MONITOR_BIN)
	@$(foreach test,$(POWER_TESTS),$(call power_monitor_run,$(test));)

# release 3.0 goals for the chip, and the base's figures to set beside it
POWER_GOALS ?= workload=170 paced=150 idle=50
POWER_BASE ?= runs/power_01_figures.json

power-tables:
	@$(PYTHON) scripts/power_breakdown.py --runs $(POWER_RUNS) --tests $(POWER_TESTS) \
	  --instances $(POWER_INSTANCES) --monitor $(POWER_MONITOR_DIR) --own $(POWER_RUNS)/own/lrc_stripe \
	  --out $(POWER_DIR)/tables $(if $(POWER_BASE),--base $(POWER_BASE)) $(addprefix --goal ,$(POWER_GOALS))

# the layouts measured, copied from another build so that a rebuild there
# cannot change them between runs
POWER_LAYOUT_FILES = criffel_lrc/synth/criffel_lrc.v criffel_lrc/6_final.def \
	criffel_lrc/flow/results/ihp-sg13g2/criffel_lrc/base/6_final.gds \
	criffel_lrc/stripe/lrc_stripe.lef criffel_lrc/stripe/lrc_stripe.gds \
	criffel_lrc/stripe/lrc_stripe_slow.lib criffel_lrc/stripe/lrc_stripe_typ.lib criffel_lrc/stripe/lrc_stripe_fast.lib \
	lrc_stripe/lrc_stripe.v lrc_stripe/lrc_stripe_final.def lrc_stripe/lrc_stripe.gds

.PHONY: power-layouts power-controls
power-layouts:
	@test -n "$(POWER_LAYOUT_SOURCE)" || { echo "power-layouts: give POWER_LAYOUT_SOURCE=BUILD and POWER_LAYOUT_COMMIT"; exit 1; }
	@mkdir -p $(POWER_DIR)
	@for file in $(POWER_LAYOUT_FILES); do \
	  test -f $(POWER_LAYOUT_SOURCE)/$$file || { echo "power-layouts: no $(POWER_LAYOUT_SOURCE)/$$file"; exit 1; }; \
	  mkdir -p $$(dirname build/$$file); rm -f build/$$file; cp $(POWER_LAYOUT_SOURCE)/$$file build/$$file; \
	done
	@{ echo "source $(POWER_LAYOUT_SOURCE)"; echo "commit $(POWER_LAYOUT_COMMIT)"; \
	  cd build && sha256sum $(POWER_LAYOUT_FILES); } > $(POWER_DIR)/layouts.txt
	@cmp -s build/criffel_lrc/stripe/lrc_stripe.gds build/lrc_stripe/lrc_stripe.gds || \
	  { echo "power-layouts: the top's partition GDS is not the partition's"; exit 1; }
	@cat $(POWER_DIR)/layouts.txt

# the breakdown must stop on each broken input
power-controls:
	@$(PYTHON) scripts/power_controls.py --runs $(POWER_RUNS) --monitor $(POWER_MONITOR_DIR) \
	  --instances $(POWER_INSTANCES) --work $(POWER_DIR)/controls
