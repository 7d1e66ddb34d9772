POPPY ?= poppy

# four-state simulation with Poppy
# $(call SIM_FOUR_STATE,top,files,folder) runs the bench and passes on BENCH PASS
SIM_FOUR_STATE = $(POPPY) sim --top $(1) -DFUNCTIONAL --timescale 1ns/1ps --seed 1 $(2) \
	> $(3)/sim.log 2>&1; status=$$?; tail -n 3 $(3)/sim.log; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(3)/sim.log

# event-driven runs of the rtl benches
# $(call SIM_RUN,top,filelist,folder,plusargs) writes folder/sim.log; the
# exit status is not the verdict, since a bench's own BENCH FAIL line exits 0
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_OPTIONS = -DFUNCTIONAL --timescale 1ns/1ps --seed $(SIM_SEED) --threads $(SIM_THREADS)
SIM_RUN = $(POPPY) sim -f $(2) --top $(1) $(SIM_OPTIONS) $(4) > $(3)/sim.log 2>&1

# $(call SIM_FILELIST,files,filelist) writes the list of source files
SIM_FILELIST = printf '%s\n' $(1) > $(2)

# the simulator's name and version, one line
SIM_VERSION = $(POPPY) --version
