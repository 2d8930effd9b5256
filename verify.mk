# VERIFICATION
# The test command of the README is 'make test'. Each target stops on the first failure.

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
PYTEST ?= python3 -m pytest

.PHONY: test test-model test-units test-checks test-sram-gates test-function test-coverage test-layout test-early test-floorplan \
  test-route test-views scan-shift test-line-sim test-line-layout test-line-proofs test-line-checks

# Coverage is judged from the RTL freeze on.
# make test runs the same targets as the serial list below, in lines side by side: the
# simulations (model, unit benches, sign-off's function group, coverage) beside the layout,
# and once the layout is built, its checks in two lines. The lines share no files but the
# built layout, which they only read. make prints each line's output when the line ends,
# with its time, and fails when any line fails, after the others have ended.
TEST_SERIAL := test-model test-units test-checks test-function test-coverage test-layout

test:
	+$(call test_lines,test-line-sim test-line-layout)

test-serial: $(TEST_SERIAL)

test_lines = $(MAKE) -j2 --output-sync=recurse --no-print-directory $(1)
test_line = start=$$(date +%s); status=0; $(MAKE) -j1 $(2) || status=$$?; \
  echo "TEST LINE $(1): exit $$status after $$(( $$(date +%s) - start )) s ($(2))"; exit $$status

test-line-sim:
	+@$(call test_line,sim,test-model test-units test-function test-coverage)

test-line-layout:
	+@$(call test_line,layout,final)
	+$(call test_lines,test-line-proofs test-line-checks)

test-line-proofs:
	+@$(call test_line,proofs,test-early test-floorplan equiv equiv-route equiv-route-fault)

test-line-checks:
	+@$(call test_line,checks,test-checks test-route test-views)

# Reference model properties.
test-model:
	$(PYTEST) -q tests/model

# Unit benches of the data path, the ring and settings, the estimator and updater, and the
# filter bench on a shadow band whose clock gate is held open, which must fail. The gating
# benches compare the settings and filter units with release 1.1's RTL, which they take from
# the repository's history, so they need a checkout with history (a clone has it).
test-units:
	$(MAKE) -C tests/unit/dp all gate-fault BUILD=$(abspath $(BUILD))/unit/dp
	$(MAKE) -C tests/unit/ctl all BUILD=$(abspath $(BUILD))/unit/ctl
	$(MAKE) -C tests/unit/gating all fault BUILD=$(abspath $(BUILD))/unit/gating
	BUILD_DIR=$(abspath $(BUILD))/unit/est tests/unit/est/run.sh

# Own checks, each also seen to fail on its fault. The scan and reset path checks need the
# final netlist, so it brings the layout through routing.
test-checks: $(RESULTS)/6_final.gds test-sram-gates
	$(MAKE) -C tests/clock_switch check fault
	$(MAKE) -C tests/xcheck check fault
	$(MAKE) reset-paths reset-paths-fault
	$(MAKE) -C tests/scan fault $(SCAN_INPUTS)

# Gate area behind each SRAM input in the kit's netlist, against the run-time LEF's figure,
# and the same check seen to fail with a figure above the smallest one.
SRAM_GATES = python3 scripts/sram_input_gates.py --spice $(SRAM_DIR)/spice/$(SRAM).spice \
  --lef $(SRAM_DIR)/lef/$(SRAM).lef --subckt $(SRAM)

test-sram-gates:
	@mkdir -p $(BUILD)/checks
	$(SRAM_GATES) --min-area $(SRAM_GATE_AREA) > $(BUILD)/checks/sram_gates.txt; \
	status=$$?; tail -2 $(BUILD)/checks/sram_gates.txt; test $$status -eq 0
	$(SRAM_GATES) --min-area 0.25 > $(BUILD)/checks/sram_gates_fault.txt; \
	status=$$?; tail -1 $(BUILD)/checks/sram_gates_fault.txt; test $$status -eq 1

# Scan shift through every chain of the final netlist, in the order that the stitch step
# recorded.
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_CHAINS ?= $(RESULTS)/scan_chains.tsv
SCAN_WORK ?= $(BUILD)/checks
SCAN_INPUTS = SCAN_NETLIST=$(abspath $(SCAN_NETLIST)) SCAN_CHAINS=$(abspath $(SCAN_CHAINS)) \
  CHECKS_BUILD=$(abspath $(SCAN_WORK))

scan-shift:
	$(SCAN_INPUTS) tests/scan/run

# Sign-off's function group: lock, design, bench and mutants.
test-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

# Line and branch coverage of every module, and the table's own check on its fault.
# Part of the test command from the RTL freeze on.
# The table reads its own copy of the run's counts, because a copy of the build for the
# faults check keeps only the report of a sign-off run's folder.
test-coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(BUILD)/signoff/coverage
	rm -rf $(BUILD)/coverage
	mkdir -p $(BUILD)/coverage
	cd $(BUILD)/signoff/coverage/coverage && cp --parents uncovered.txt line*/*.dat $(abspath $(BUILD))/coverage/
	$(MAKE) -C tests/coverage_check check fault CHECKS_BUILD=$(abspath $(BUILD))/checks \
	  COVERAGE=$(abspath $(BUILD))/coverage

# The flow at full size through detailed routing, then its checks.
test-layout: final test-early test-floorplan equiv test-route equiv-route equiv-route-fault test-views

test-early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def --out $(BUILD)/signoff/early

test-floorplan: $(RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def
	$(MAKE) -C tests/floorplan_check fault CHECKS_BUILD=$(abspath $(BUILD))/checks

# Route check of the final layout, also seen to fail on its faults.
test-route: route-check
	OPENROAD_EXE=$(OPENROAD_EXE) FLOW_BUILD=$(abspath $(BUILD)) PDK_ROOT=$(PDK_ROOT) \
	$(MAKE) -C tests/route_check fault CHECKS_BUILD=$(abspath $(BUILD))/checks

# OWN CHECKS ON A BUILT LAYOUT
# For the faults check of the sign-off configuration: these read the layout in BUILD as it
# stands and never remake it, so a damaged copy is judged as it was left.
route-check-built:
	OPENROAD_EXE=$(OPENROAD_EXE) FLOW_BUILD=$(abspath $(BUILD)) PDK_ROOT=$(PDK_ROOT) tests/route_check/run

route-fault-layout:
	DESIGN_DB=$(RESULTS)/6_final.odb FAULT_DB=$(RESULTS)/6_final.odb \
	$(OPENROAD_EXE) -exit -no_splash tests/faults/route_layout.tcl

.PHONY: route-check-built route-fault-layout

# Hand-off views, their read-back check, and the same check seen to fail on damaged views.
test-views: views
	$(MAKE) view-check
	OPENROAD_EXE=$(OPENROAD_EXE) FLOW_BUILD=$(abspath $(BUILD)) VIEWS=$(abspath $(VIEWS)) PDK_ROOT=$(PDK_ROOT) \
	FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) \
	$(MAKE) -C tests/view_check fault CHECKS_BUILD=$(abspath $(BUILD))/checks
