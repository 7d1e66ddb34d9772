# four-state simulation with Poppy
# $(call SIM_FOUR_STATE,top,files,folder) runs the bench and passes on BENCH PASS
POPPY ?= poppy
SIM_FOUR_STATE = $(POPPY) sim --top $(1) -DFUNCTIONAL --timescale 1ns/1ps --seed 1 $(2) \
	> $(3)/sim.log 2>&1; status=$$?; tail -n 3 $(3)/sim.log; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(3)/sim.log
