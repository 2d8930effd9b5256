# CHECK SIMULATIONS
# The goal is saved and restored so that an including Makefile keeps its own
# default target.
checks_saved_goal := $(.DEFAULT_GOAL)

CHECK_SIM = poppy sim
CHECK_SEED ?= 1
CHECK_PLUSARGS ?=
CHECK_BUILD_THREADS ?= 2

# Modules without a timescale get 1 ps, as in the Verilator runs.
check-sim:
	@test -n "$(CHECK_FILES)" -a -n "$(CHECK_TOP)"
	$(CHECK_SIM) -f $(CHECK_FILES) --top $(CHECK_TOP) --seed $(CHECK_SEED) \
	  --timescale 1ps/1ps --threads 1 --build-threads $(CHECK_BUILD_THREADS) \
	  $(CHECK_PLUSARGS)

.PHONY: check-sim
.DEFAULT_GOAL := $(checks_saved_goal)
