# scan test patterns on the final netlists in Poppy

POPPY ?= poppy
PATTERNS_SIM_TIMEOUT ?= 7200

# The kit's cell models run with their specify blocks off, so that every cell
# is zero delay; the flops' timing-check nets then follow their pins.
PATTERNS_SIM_OPTIONS = --top scan_patterns_tb -DFUNCTIONAL --timescale 1ns/1ps --seed 1 -nospecify

# $(call patterns_sim,file list,folder,plusargs,threads) writes folder/sim.log
# and leaves the exit status of the run; a run longer than
# PATTERNS_SIM_TIMEOUT seconds is ended and logs no summary line
patterns_sim = timeout $(PATTERNS_SIM_TIMEOUT) $(POPPY) sim -f $(1) $(PATTERNS_SIM_OPTIONS) \
	--threads $(4) --build-threads $(4) $(3) > $(2)/sim.log 2>&1

# the simulator's name and version, one line
PATTERNS_SIM_VERSION = $(POPPY) --version
