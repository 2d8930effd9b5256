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

# The netlist runs on the kit's cell models without their timing. SCAN_TIMEOUT is in seconds
# of wall time, and the time-out command exits 124.
SCAN_SIM = poppy sim
SCAN_TIMEOUT ?= 600
SCAN_THREADS ?= 4

scan-sim:
	@test -n "$(CHECK_FILES)" -a -n "$(CHECK_TOP)"
	timeout $(SCAN_TIMEOUT) $(SCAN_SIM) -f $(CHECK_FILES) --top $(CHECK_TOP) --seed $(CHECK_SEED) \
	  -nospecify --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) $(CHECK_PLUSARGS); \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "scan-sim: no result after $(SCAN_TIMEOUT) s"; fi; \
	exit $$status

.PHONY: check-sim scan-sim
.DEFAULT_GOAL := $(checks_saved_goal)
