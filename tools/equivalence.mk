# EQUIVALENCE CHECKS
# The checks prove a netlist against a reference written from the RTL. The checker
# refuses paths through a symbolic link and inputs in its own folder, so each check runs
# in the real path of its folder with the inputs in in/ below it.
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_THREADS ?= $(THREADS)
EQUIV_WALL ?= 3600
EQUIV_RTL ?= $(RTL)
EQUIV_NETLIST ?= $(NETLIST)
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
# The placed netlist: the ECO's target netlist with its scan chains, before the clock network
# of the layout is copied into it (flow/eco_target.tcl).
EQUIV_PLACED ?= $(RESULTS)/eco/scan.v
EQUIV_ROUTED ?= $(RESULTS)/6_final.v
EQUIV_STAMP ?= $(STAMPS)/synth
EQUIV_CELL_LIB := $(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SCAN_OUTPUT := scan_out

# The SRAM stays a box, compared at its pins.
equiv_reference = gatesyn ref --top $(DESIGN) --lib $(EQUIV_CELL_LIB) --lib $(SRAM_LIB) \
  --threads $(EQUIV_THREADS) $(2) -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(EQUIV_RTL) \
  > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }

# The reference is only valid for the sources that the netlist was built from, so a
# source edited since synthesis stops the check. The stamp's last line is the command.
equiv_sources = $(if $(EQUIV_STAMP),sed '$$d' $(EQUIV_STAMP) | sha256sum --quiet --check \
  || { echo "sources changed since synthesis"; exit 1; })

equiv_job = sed -e 's|@TOP@|$(DESIGN)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL)|' \
  -e "s|@LIBERTY@|'$(realpath $(EQUIV_CELL_LIB))', '$(realpath $(SRAM_LIB))'|" tools/equivalence.yaml > $(1)/job.yaml

# The copy of the placed netlist loses the port from its header, its declaration and the
# assigns that join it to the chains.
strip_scan_output = perl -ne 'if (!$$header) { $$text .= $$_; if (/;/) { $$text =~ s/,\s*$(SCAN_OUTPUT)(?=\s*[,)])//; print $$text; $$header = 1 } next } next if /^\s*(output \[\d+:0\] $(SCAN_OUTPUT);|assign $(SCAN_OUTPUT)\[\d+\] = )/; s/\(\s*$(SCAN_OUTPUT)\[\d+\]\s*\)/()/g; print'

# Only exit 0 passes. Exit 2 (no answer) fails as well.
equiv_run = cd "$$(readlink -f $(1))" && start=$$(date +%s); \
  $(EQUIVALENCE_CHECKER) --config job.yaml > run.log 2>&1; status=$$?; \
  echo "$(notdir $(1)): exit $$status after $$(( $$(date +%s) - start )) s" | tee result.txt; \
  grep -h -E 'Verdict|diagnosis' run.log | cut -c1-400; exit $$status

.PHONY: equiv-synth equiv-place equiv-route equiv-route-fault

# SYNTHESIZED NETLIST
equiv-synth: $(EQUIV_NETLIST) $(SRAM_LIB)
	rm -rf $(EQUIV_DIR)/synth
	mkdir -p $(EQUIV_DIR)/synth/in
	$(call equiv_reference,$(EQUIV_DIR)/synth,)
	$(equiv_sources)
	cp $(EQUIV_NETLIST) $(EQUIV_DIR)/synth/in/net.v
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/synth/in/stages
	$(call equiv_job,$(EQUIV_DIR)/synth)
	$(call equiv_run,$(EQUIV_DIR)/synth)

# PLACED NETLIST
# The chains drive scan_out only in the layout, so the port goes from both sides, and scan
# is held off. The stages of synthesis still guide the search.
equiv-place: $(EQUIV_PLACED) $(SRAM_LIB)
	rm -rf $(EQUIV_DIR)/place
	mkdir -p $(EQUIV_DIR)/place/in
	$(call equiv_reference,$(EQUIV_DIR)/place,--remove-port $(SCAN_OUTPUT))
	$(equiv_sources)
	$(strip_scan_output) $(EQUIV_PLACED) > $(EQUIV_DIR)/place/in/net.v
	! grep -q -w $(SCAN_OUTPUT) $(EQUIV_DIR)/place/in/net.v
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/place/in/stages
	$(call equiv_job,$(EQUIV_DIR)/place)
	echo 'constants: {scan_en: 0, scan_mode: 0}' >> $(EQUIV_DIR)/place/job.yaml
	$(call equiv_run,$(EQUIV_DIR)/place)

# ROUTED NETLIST
# The flow writes this netlist with the final database, without fill, tap and decap cells.
# It is proved equal to the placed netlist, which equiv-place proves equal to the RTL, so
# the two runs together carry the proof from the RTL to the routed netlist (test-layout runs
# them in that order). Both netlists hold the same flip-flops under the same names, and they
# are compared register by register. The clock tree copies each clock gate into cells that
# have no partner in the placed netlist; cloned_gates: allow takes each copy to power up as
# its gate does and checks its enable and clock like any other pin. Against the RTL
# directly, the search found no relation for the 1,593 copies of release 1.2 (exit 2 after
# 2,734 s). scan_out goes from both copies and scan is held off, as for the placed netlist.
EQUIV_ROUTE_DIR := $(EQUIV_DIR)/route

equiv-route: $(EQUIV_ROUTED) $(EQUIV_PLACED) $(SRAM_LIB)
	rm -rf $(EQUIV_ROUTE_DIR)
	mkdir -p $(EQUIV_ROUTE_DIR)/in
	$(strip_scan_output) $(EQUIV_PLACED) > $(EQUIV_ROUTE_DIR)/in/place.v
	$(strip_scan_output) $(EQUIV_ROUTED) > $(EQUIV_ROUTE_DIR)/in/net.v
	! grep -q -w $(SCAN_OUTPUT) $(EQUIV_ROUTE_DIR)/in/place.v
	! grep -q -w $(SCAN_OUTPUT) $(EQUIV_ROUTE_DIR)/in/net.v
	$(call equiv_route_job,$(EQUIV_ROUTE_DIR))
	$(call equiv_run,$(EQUIV_ROUTE_DIR))

equiv_route_job = sed -e 's|@TOP@|$(DESIGN)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL)|' \
  -e "s|@LIBERTY@|'$(realpath $(EQUIV_CELL_LIB))', '$(realpath $(SRAM_LIB))'|" tools/equivalence_route.yaml > $(1)/job.yaml

# The same run on a copy of the routed netlist in which one copy of the clock gate of the
# first pending field of u_set takes the estimator gate's enable. It must not pass.
EQUIV_FAULT_DIR := $(EQUIV_DIR)/route_fault
EQUIV_FAULT_GATE := u_set/g_field\[0\]\.u_cg_pending/u_cell_1

equiv-route-fault: equiv-route
	rm -rf $(EQUIV_FAULT_DIR)
	mkdir -p $(EQUIV_FAULT_DIR)/in
	cp $(EQUIV_ROUTE_DIR)/in/place.v $(EQUIV_FAULT_DIR)/in/place.v
	other=$$(perl -ne 'if (/sdlclkp_\d+ \\?u_cg_est\/u_cell\s.*\.GATE\((\S+?)\)/) { print $$1; exit }' $(EQUIV_ROUTE_DIR)/in/net.v); \
	test -n "$$other" || { echo "FAIL equiv-route-fault: no enable of u_cg_est found"; exit 1; }; \
	perl -pe 'if (m{sdlclkp_\d+ \\?$(EQUIV_FAULT_GATE)\s}) { s/\.GATE\(\S+?\)/.GATE('"$$other"')/ or die; $$n++ } END { die "gate not found\n" unless $$n }' \
	  $(EQUIV_ROUTE_DIR)/in/net.v > $(EQUIV_FAULT_DIR)/in/net.v
	! cmp -s $(EQUIV_ROUTE_DIR)/in/net.v $(EQUIV_FAULT_DIR)/in/net.v
	$(call equiv_route_job,$(EQUIV_FAULT_DIR))
	if ( $(call equiv_run,$(EQUIV_FAULT_DIR)) ); then \
	  echo "FAIL equiv-route-fault: the run passed with a gate copy on another enable"; exit 1; \
	else echo "PASS equiv-route-fault: the run fails with a gate copy on another enable"; fi
