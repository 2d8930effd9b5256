include tools/tools.mk
include tools/layout.mk

DESIGN := gesso_tcc
PLATFORM := sky130hd
BUILD ?= build/flow
THREADS ?= 8

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
CELL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8

SYNTH_DIR := $(BUILD)/synth
RUNTIME_DIR := $(BUILD)/runtime
FLOW_WORK := $(BUILD)/orfs
RESULTS := $(FLOW_WORK)/results/$(PLATFORM)/$(DESIGN)/base
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps

RTL := rtl/gesso_pkg.sv $(filter-out rtl/gesso_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := $(sort $(wildcard constraints/*.sdc))
MODES := func_a func_b shift
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SRAM_LEF := $(RUNTIME_DIR)/$(SRAM).lef
SRAM_LIB := $(RUNTIME_DIR)/$(SRAM).lib
FLOORPLAN_HOOKS := flow/config.mk flow/pins.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_HOOKS := flow/config.mk flow/slices.tcl flow/sram_read.tcl flow/scan_stitch.tcl flow/scan_enable.tcl flow/place_repair.tcl \
  tools/place_repair.tcl

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(FLOW_WORK)) \
  GESSO_BUILD=$(abspath $(BUILD)) \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  NUM_CORES=$(THREADS)

.PHONY: all synth floorplan place cts route final clocks sram-pins pictures congestion-map timing slices groute groute-trial early equiv clean FORCE

all: place

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs differs from the one it holds, so
# a stage is redone when the content of its inputs changes, never for a newer date. The new
# hash goes to a file of the shell's own, so that two makes that look at a built layout side
# by side (the checks of make test) never read each other's half-written file.
define stamp
	@mkdir -p $(STAMPS)
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(notdir $@): inputs changed"; fi
endef

# RUN-TIME VIEWS OF THE SRAM
# Every input gets an antenna gate area, which the kit's LEF lacks. The figure lies below
# the gate area that each input reaches in the kit's netlist (make test-sram-gates).
SRAM_GATE_AREA := 0.06
$(SRAM_LEF): $(SRAM_DIR)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	sed -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA $(SRAM_GATE_AREA) ;' $< > $@

# The 0.04 ns transition limit at the inputs is dropped here and held by the SDC instead.
$(SRAM_LIB): $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0.04 *;/d' $< > $@

# SYNTHESIS
# Release 1.4 is the routed layout of release 1.3 brought to the RTL of the tree by an ECO
# (doc/eco.rst). The stages from floorplan to detailed routing therefore run on release 1.3's
# netlist: its RTL is taken from the repository's history at BASE_COMMIT and synthesized as
# it was then (make needs a checkout with history, as test-units does). The RTL of the tree
# is synthesized with the operators built as that run built them (its choices file), and
# that netlist is the one that sign-off and the equivalence checks take as synthesized.
BASE_COMMIT := d5cb3f0
BASE_DIR := $(BUILD)/base
BASE_SOURCES := $(BASE_DIR)/src
BASE_SYNTH_DIR := $(BASE_DIR)/synth
BASE_NETLIST := $(BASE_SYNTH_DIR)/$(DESIGN).v
BASE_CHOICES := $(BASE_SYNTH_DIR)/choices.txt
BASE_RTL = $(BASE_SOURCES)/rtl/gesso_pkg.sv $(filter-out %/gesso_pkg.sv,$(sort $(wildcard $(BASE_SOURCES)/rtl/*.sv)))
LAYOUT_NETLIST := $(BASE_NETLIST)

# $(call synthesize,FOLDER,SOURCES,CHOICES)
synthesize = mkdir -p $(1) && \
  SYNTH_OUT=$(1) SYNTH_STAGES=$(1)/stages SYNTH_THREADS=$(THREADS) SYNTH_SOURCES="$(2)" SYNTH_LIKE=$(3) \
  SYNTH_SDC=constraints/flow.sdc SYNTH_SLOW_LIB=$(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib SYNTH_SRAM_LIB=$(SRAM_LIB) \
  SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef SYNTH_CELL_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
  SYNTH_SRAM_LEF=$(SRAM_LEF) \
  $(SYNTH_COMMAND) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }; tail -5 $(1)/synth.log

$(STAMPS)/base-sources: FORCE
	$(call stamp,/dev/null,$(BASE_COMMIT))

$(BASE_SOURCES)/commit: $(STAMPS)/base-sources
	rm -rf $(BASE_SOURCES)
	mkdir -p $(BASE_SOURCES)
	git archive $(BASE_COMMIT) rtl | tar -x -C $(BASE_SOURCES)
	echo $(BASE_COMMIT) > $@

$(STAMPS)/base-synth: $(BASE_SOURCES)/commit $(SRAM_LEF) $(SRAM_LIB) FORCE
	$(call stamp,$(BASE_RTL) $(SDC) tools/synth.tcl $(SRAM_LEF) $(SRAM_LIB),$(SYNTH_COMMAND) $(THREADS))

$(BASE_NETLIST): $(STAMPS)/base-synth
	$(call synthesize,$(BASE_SYNTH_DIR),$(BASE_RTL),)

$(STAMPS)/synth: $(BASE_NETLIST) $(SRAM_LEF) $(SRAM_LIB) FORCE
	$(call stamp,$(RTL) $(SDC) tools/synth.tcl $(SRAM_LEF) $(SRAM_LIB) $(BASE_CHOICES),$(SYNTH_COMMAND) $(THREADS))

$(NETLIST): $(STAMPS)/synth
	$(call synthesize,$(SYNTH_DIR),$(RTL),$(BASE_CHOICES))

synth: $(NETLIST)

# FLOORPLAN
# Includes scan replacement, macros, pins, taps and the power grid. The layout netlist is
# release 1.3's (SYNTHESIS above).
$(STAMPS)/floorplan: $(LAYOUT_NETLIST) FORCE
	$(call stamp,$(LAYOUT_NETLIST) $(SDC) $(FLOORPLAN_HOOKS) $(SRAM_LEF) $(SRAM_LIB),$(OPENROAD_EXE))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(RESULTS)
	cp $(LAYOUT_NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

floorplan: $(RESULTS)/2_floorplan.odb

# PLACEMENT
# Includes the scan stitch after a first global placement.
$(STAMPS)/place: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(STAMPS)/floorplan $(PLACE_HOOKS),$(OPENROAD_EXE))

$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(ORFS) do-place
	DESIGN_DB=$(RESULTS)/3_place.odb DESIGN_DEF=$(RESULTS)/3_place.def \
	$(OPENROAD_EXE) -exit -no_splash flow/write_def.tcl > $(RESULTS)/3_place_def.log 2>&1

place: $(RESULTS)/3_place.odb

# Setup and hold of the placed layout in each sign-off mode, at both corners.
timing: $(RESULTS)/3_place.odb
	@mkdir -p $(REPORTS)
	for mode in $(MODES); do \
	  DESIGN_DB=$(RESULTS)/3_place.odb MODE_SDC=constraints/$$mode.sdc GESSO_BUILD=$(abspath $(BUILD)) \
	  FAILING_PATHS=$(abspath $(REPORTS))/place_$${mode}_failing.tsv \
	  $(OPENROAD_EXE) -exit -no_splash -threads $(THREADS) scripts/flow_mode_timing.tcl > $(REPORTS)/place_$$mode.txt 2>&1; \
	  grep -E '^(mode|worst slack|tns)' $(REPORTS)/place_$$mode.txt; \
	  sed -n '/^PATH CLASSES/,$$p' $(REPORTS)/place_$$mode.txt | head -12; \
	done

# Floorplan settings that the report scripts share with the flow.
floor_setting = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)
FLOOR_ENV = FLOOR_SLICES="$(call floor_setting,FLOOR_SLICES)" \
  FLOOR_SRAM_CHANNEL=$(call floor_setting,FLOOR_SRAM_CHANNEL) FLOOR_SRAM_HALO=$(call floor_setting,FLOOR_SRAM_HALO)

# Cell density of each slice and the place of each unit, after global and after detailed placement.
slices: $(RESULTS)/3_place.odb
	@mkdir -p $(REPORTS)
	for stage in 3_3_place_gp 3_place; do \
	  DESIGN_DB=$(RESULTS)/$$stage.odb $(FLOOR_ENV) \
	  $(OPENROAD_EXE) -exit -no_splash scripts/flow_slices.tcl > $(REPORTS)/slices_$$stage.txt 2>&1; \
	done
	sed -n '/^SLICES/,$$p' $(REPORTS)/slices_3_place.txt

# Global route of the placed layout, for the overflow and the congestion at the SRAM columns.
groute: $(RESULTS)/3_place.odb
	@mkdir -p $(REPORTS)
	DESIGN_DB=$(RESULTS)/3_place.odb CONGESTION_REPORT=$(abspath $(REPORTS))/place_congestion.rpt \
	GESSO_BUILD=$(abspath $(BUILD)) $(FLOOR_ENV) \
	$(OPENROAD_EXE) -exit -no_splash -threads $(THREADS) scripts/flow_global_route.tcl > $(REPORTS)/place_groute.txt 2>&1
	grep -E 'GRT-0(096|101|102|103|111)|^Total|^met[1-4]|^(CONGESTION|read_gap|channel|strip|logic)' $(REPORTS)/place_groute.txt

# Global route trials on the repaired layout of the route stage, for the overflow record:
# GROUTE_ADJUST, GROUTE_ITERATIONS and SPREAD_ROUNDS as scripts/groute_trial.tcl says.
groute-trial:
	@mkdir -p $(REPORTS)
	DESIGN_DB=$(RESULTS)/5_1_grt.odb CONGESTION_REPORT=$(abspath $(REPORTS))/groute_trial.rpt \
	GESSO_BUILD=$(abspath $(BUILD)) \
	$(OPENROAD_EXE) -exit -no_splash -threads $(THREADS) scripts/groute_trial.tcl > $(REPORTS)/groute_trial.txt 2>&1
	grep -E '^(TRIAL|SPREAD)' $(REPORTS)/groute_trial.txt

# Constraints and taps of the placed layout, once sign-off is configured.
early: $(RESULTS)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/3_place.def --out $(BUILD)/early

# EQUIVALENCE
# The synthesized netlist and the last netlist of the layout, each against the RTL.
include tools/equivalence.mk

equiv: equiv-synth equiv-place

# CLOCK TREE
# Includes timing repair against the constraints of the built tree.
CTS_HOOKS := flow/config.mk tools/layout.mk flow/legalize.tcl flow/cts_prepare.tcl flow/port_buffers.tcl \
  flow/clock_tree.tcl flow/clock_balance.tcl flow/clock_balance_run.tcl flow/cts_repair.tcl

$(STAMPS)/cts: $(RESULTS)/3_place.odb FORCE
	$(call stamp,$(STAMPS)/place $(SDC) $(CTS_HOOKS),$(OPENROAD_EXE))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(ORFS) do-cts

cts: $(RESULTS)/4_cts.odb

# ROUTING
# Global route with repair and antenna diodes, detailed route on met1 to met4, filler cells.
ROUTE_HOOKS := flow/config.mk flow/slices.tcl flow/legalize.tcl flow/route_prepare.tcl flow/route_layers.tcl flow/route_eco.tcl flow/slew_eco.tcl \
  flow/route_antennas.tcl flow/sram_inputs.tcl flow/clock_eco.tcl flow/clock_balance.tcl flow/clock_balance_run.tcl

$(STAMPS)/route: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,$(STAMPS)/cts $(ROUTE_HOOKS),$(OPENROAD_EXE))

# The flow's route stage ends with 5_3_fillcell.odb, the routed base layout.
$(RESULTS)/5_3_fillcell.odb: $(STAMPS)/route
	$(ORFS) do-route

# ECO
# The routed base layout is brought to the netlist of the tree (doc/eco.rst): the target
# netlist takes the base layout's scan chains and clock network (flow/eco_clock.tcl,
# flow/eco_target.tcl, flow/eco_chains.tsv), and the layout tool's ECO (tools/eco_layout.tcl)
# changes, places, repairs and routes what differs. Its result is the route stage's database
# 5_route.odb, which the final stage reads, and scan_chains.tsv records its chains. The new
# cells keep 8 um clear of the wires of the clk_dsp root net, which runs on met3 and met4
# through the ring node from the scan clock multiplexer's a22o, a weak driver: 1 fF more on
# that net lengthens every clk_dsp path by about 3 ps at ss.
ECO_DIR := $(RESULTS)/eco
ECO_CHAINS ?= flow/eco_chains.tsv
ECO_HOOKS := flow/config.mk flow/eco_clock.tcl flow/eco_target.tcl $(ECO_CHAINS) flow/scan_swap.tcl \
  tools/eco_layout.tcl flow/route_layers.tcl flow/legalize.tcl flow/slew_eco.tcl flow/eco_hold.tcl
ECO_SETUP_MARGIN := 0.3
ECO_KEEPOUT_PINS := u_clkmux_scan/u_join/X
ECO_KEEPOUT_MARGIN := 8
# ring_in_valid's port buffer becomes a delay gate: the new clk_ring registers on the leaf of
# u_ring.in_valid_q make its clock 4 ps later, which took that input's hold at ff below
# release 1.3's figure.
ECO_HOLD_PADS := input233217=sky130_fd_sc_hd__dlygate4sd1_1
ECO_ENV = ECO_TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef ECO_CELL_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
  ECO_SRAM_LEF=$(SRAM_LEF) ECO_LIBS="$(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)" ECO_TOP=$(DESIGN)

$(STAMPS)/eco: $(RESULTS)/5_3_fillcell.odb $(NETLIST) FORCE
	$(call stamp,$(STAMPS)/route $(NETLIST) $(ECO_HOOKS),$(OPENROAD_EXE) $(ECO_SETUP_MARGIN) $(ECO_KEEPOUT_PINS) $(ECO_KEEPOUT_MARGIN) $(ECO_HOLD_PADS))

$(RESULTS)/5_route.odb: $(STAMPS)/eco
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)
	BASE_DB=$(RESULTS)/5_3_fillcell.odb CLOCK_TRACE=$(ECO_DIR)/clock.tsv \
	$(OPENROAD_EXE) -exit -no_splash flow/eco_clock.tcl > $(ECO_DIR)/clock.log 2>&1 || { tail -5 $(ECO_DIR)/clock.log; exit 1; }
	$(ECO_ENV) ECO_NEW_NETLIST=$(NETLIST) ECO_BASE_CHAINS=$(RESULTS)/scan_chains_place.tsv \
	ECO_CHAIN_CHANGES=$(ECO_CHAINS) ECO_CLOCK_TRACE=$(ECO_DIR)/clock.tsv \
	ECO_TARGET_CHAINS=$(RESULTS)/scan_chains.tsv ECO_SCAN_NETLIST=$(ECO_DIR)/scan.v ECO_TARGET_NETLIST=$(ECO_DIR)/target.v \
	$(OPENROAD_EXE) -exit -no_splash flow/eco_target.tcl > $(ECO_DIR)/target.log 2>&1 || { tail -5 $(ECO_DIR)/target.log; exit 1; }
	grep -E '^(Scan|Clock network|New register)' $(ECO_DIR)/target.log
	ECO_TARGET_NETLIST=$(abspath $(ECO_DIR))/target.v ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_KEEPOUT_PINS="$(ECO_KEEPOUT_PINS)" ECO_KEEPOUT_MARGIN=$(ECO_KEEPOUT_MARGIN) ECO_HOLD_PADS="$(ECO_HOLD_PADS)" \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tools/eco_layout.tcl RUN_LOG_NAME_STEM=5_4_eco > $(ECO_DIR)/layout.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/layout.log; exit 1; }
	grep -E '^ECO cell|$(ECO_REPORT_LINES)|Slew repair on the routed layout:' $(ECO_DIR)/layout.log
	grep -q '^DONE ECO' $(ECO_DIR)/layout.log

$(ECO_DIR)/scan.v $(ECO_DIR)/target.v: $(RESULTS)/5_route.odb ;

route: $(RESULTS)/5_route.odb

# FINAL
# Metal fill, the final reports, DEF and netlist, and the GDS merged with the SRAM layout.
$(STAMPS)/final: $(RESULTS)/5_route.odb FORCE
	$(call stamp,$(STAMPS)/eco flow/config.mk,$(OPENROAD_EXE))

$(RESULTS)/6_final.gds: $(STAMPS)/final
	$(ORFS) do-finish
	$(ORFS) do-gds

final: $(RESULTS)/6_final.gds

# Worst transition of each SRAM input pin group at ss and ff on the final layout, with the
# flow's parasitics, or with those of a sign-off run when SIGNOFF_OUT names its folder.
SIGNOFF_OUT ?=
sram_spef = $(if $(SIGNOFF_OUT),$(SIGNOFF_OUT)/parasitics/$(1).spef,$(RESULTS)/6_final.spef)
sram-pins: $(RESULTS)/6_final.odb
	@mkdir -p $(REPORTS)
	for corner in ss:ss_100C_1v60 ff:ff_n40C_1v95; do \
	  CORNER=$${corner%%:*} DESIGN_DB=$(RESULTS)/6_final.odb DESIGN_SPEF=$(call sram_spef,$${corner#*:}) \
	  GESSO_BUILD=$(abspath $(BUILD)) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	  $(OPENROAD_EXE) -exit -no_splash -threads $(THREADS) scripts/flow_sram_pins.tcl > $(REPORTS)/sram_pins_$${corner%%:*}.txt 2>&1; \
	  grep -E '^(GROUP|CAUSE)' $(REPORTS)/sram_pins_$${corner%%:*}.txt; \
	done

# Insertion and skew of clk_dsp in each mode, from each clock pin to every register and SRAM
# clock pin, with slack, on the last layout that exists, with the flow's extraction, or with
# the parasitics of each corner of a sign-off run when SIGNOFF_OUT names its folder.
CLOCK_STAGE = $(lastword $(wildcard $(RESULTS)/4_cts.odb $(RESULTS)/5_route.odb $(RESULTS)/6_final.odb))
# It fails when a mode misses a limit at ss, or when its report lacks the checks.
clocks:
	@mkdir -p $(REPORTS)
	@test -n "$(CLOCK_STAGE)" || { echo "clocks: no clock tree database in $(RESULTS)"; exit 1; }
	status=0; \
	for mode in $(MODES); do \
	  MODE=$$mode DESIGN_DB=$(CLOCK_STAGE) DESIGN_SPEF=$(wildcard $(RESULTS)/6_final.spef) \
	  SIGNOFF_SPEF_DIR=$(if $(SIGNOFF_OUT),$(SIGNOFF_OUT)/parasitics) \
	  GESSO_BUILD=$(abspath $(BUILD)) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	  $(OPENROAD_EXE) -exit -no_splash -threads $(THREADS) scripts/flow_clock_report.tcl > $(REPORTS)/clocks_$$mode.txt 2>&1 || status=1; \
	  grep -E '^(SLACK|CLOCK|SRAM|CHECK)' $(REPORTS)/clocks_$$mode.txt; \
	  test "$$(grep -c '^CHECK .*: PASS$$' $(REPORTS)/clocks_$$mode.txt)" = 2 || status=1; \
	done; \
	exit $$status

# ROUTE CHECK
# The final layout in one session, each mode in a session of its own, and the router's
# count of violations. Each session ends with a line of its own, so one that stops early
# fails in the verdict.
# The router's log of the last detailed route, the ECO's.
ROUTE_LOG := $(FLOW_WORK)/logs/$(PLATFORM)/$(DESIGN)/base/5_4_eco.log
ROUTE_DRC := $(FLOW_WORK)/reports/$(PLATFORM)/$(DESIGN)/base/5_route_drc.rpt
ROUTE_CHECK_ENV = DESIGN_DB=$(RESULTS)/6_final.odb DESIGN_SPEF=$(RESULTS)/6_final.spef \
  GESSO_BUILD=$(abspath $(BUILD)) PDK_ROOT=$(PDK_ROOT)

.PHONY: route-check views view-check signoff signoff-run power-func-b power-func-b-fault signoff-floorplan four-state release ir-currents current-check worst-paths

# Slack is judged with sign-off's own extraction of each corner: the whole run's in make
# signoff and make release, else that of a parasitics run of its own.
ROUTE_PARASITICS = $(if $(SIGNOFF_OUT),$(SIGNOFF_OUT)/parasitics,$(BUILD)/signoff/route_parasitics/parasitics)

route-check: $(RESULTS)/6_final.gds
	rm -rf $(REPORTS)/route
	mkdir -p $(REPORTS)/route
	$(if $(SIGNOFF_OUT),,signoff run signoff/$(DESIGN).toml -D build=$(BUILD) --only parasitics \
	  --out $(BUILD)/signoff/route_parasitics > $(REPORTS)/route/parasitics.txt 2>&1 || \
	  { tail -5 $(REPORTS)/route/parasitics.txt; exit 1; })
	$(ROUTE_CHECK_ENV) ROUTE_CHECK=layout \
	$(OPENROAD_EXE) -exit -no_splash scripts/check_route.tcl > $(REPORTS)/route/layout.txt 2>&1 || true
	for mode in $(MODES); do \
	  $(ROUTE_CHECK_ENV) ROUTE_CHECK=$$mode MODE_SDC=constraints/$$mode.sdc ROUTE_SPEF_DIR=$(ROUTE_PARASITICS) \
	  $(OPENROAD_EXE) -exit -no_splash -threads $(THREADS) scripts/check_route.tcl > $(REPORTS)/route/$$mode.txt 2>&1 || true; \
	done
	python3 scripts/check_route.py $(foreach part,layout $(MODES),--session $(REPORTS)/route/$(part).txt) \
	  --route-log $(ROUTE_LOG) --drc-report $(ROUTE_DRC) --pending signoff/pending > $(REPORTS)/route/verdict.txt; \
	status=$$?; cat $(REPORTS)/route/verdict.txt; exit $$status

# HAND-OFF VIEWS
# The GDS with its pins drawn, the abstract, the netlist, the parasitics of each corner,
# the flat constraints of each mode with the commented sources beside them, and a timing
# model for each mode and corner, each written in a session of its own from the final
# database.
VIEWS := $(BUILD)/views
VIEW_CORNERS := ss ff
VIEW_ENV = DESIGN_DB=$(RESULTS)/6_final.odb GESSO_BUILD=$(abspath $(BUILD)) PDK_ROOT=$(PDK_ROOT)
VIEW_SESSION = $(OPENROAD_EXE) -exit -no_splash -threads $(THREADS) scripts/flow_views.tcl

views: $(RESULTS)/6_final.gds
	rm -rf $(VIEWS) $(REPORTS)/views
	mkdir -p $(VIEWS)/constraints $(REPORTS)/views
	klayout -zz -rd source=$(RESULTS)/6_final.gds -rd target=$(VIEWS)/$(DESIGN).gds \
	  -r scripts/flow_gds_pins.py > $(REPORTS)/views/gds.log 2>&1
	cp $(SDC) $(VIEWS)/constraints/
	$(VIEW_ENV) VIEW=abstract VIEW_FILE=$(abspath $(VIEWS))/$(DESIGN).lef \
	$(VIEW_SESSION) > $(REPORTS)/views/abstract.log 2>&1
	$(VIEW_ENV) VIEW=netlist VIEW_FILE=$(abspath $(VIEWS))/$(DESIGN).v \
	$(VIEW_SESSION) > $(REPORTS)/views/netlist.log 2>&1
	for corner in $(VIEW_CORNERS); do \
	  $(VIEW_ENV) VIEW=parasitics VIEW_CORNER=$$corner VIEW_FILE=$(abspath $(VIEWS))/$(DESIGN)_$$corner.spef \
	  $(VIEW_SESSION) > $(REPORTS)/views/parasitics_$$corner.log 2>&1 || exit 1; \
	done
	for mode in $(MODES); do \
	  $(VIEW_ENV) VIEW=constraints VIEW_MODE=$$mode VIEW_CORNER=ss MODE_SDC=constraints/$$mode.sdc \
	  DESIGN_SPEF=$(VIEWS)/$(DESIGN)_ss.spef VIEW_FILE=$(abspath $(VIEWS))/$(DESIGN)_$$mode.sdc \
	  $(VIEW_SESSION) > $(REPORTS)/views/$$mode.log 2>&1 || exit 1; \
	  for corner in $(VIEW_CORNERS); do \
	    $(VIEW_ENV) VIEW=timing VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SDC=$(VIEWS)/$(DESIGN)_$$mode.sdc \
	    DESIGN_SPEF=$(VIEWS)/$(DESIGN)_$$corner.spef VIEW_FILE=$(abspath $(VIEWS))/$(DESIGN)_$${mode}_$$corner.lib \
	    $(VIEW_SESSION) > $(REPORTS)/views/$${mode}_$$corner.log 2>&1 || exit 1; \
	  done; \
	done
	grep -h '^DONE' $(REPORTS)/views/*.log
	ls -l $(VIEWS)

# The views read back as the top reads them: the abstract over the kit's technology LEF,
# each flat constraint file alone on the routed netlist, and each timing model as a black
# box, compared check by check with the flat timing of its mode and corner.
VIEW_CHECK_ARGS = --views $(VIEWS) --layout-tool $(OPENROAD_EXE) --pdk-root $(PDK_ROOT) \
  --flow-home $(FLOW_HOME) --sram-lib $(SRAM_LIB) --jobs $(THREADS)

view-check:
	python3 scripts/check_views.py $(VIEW_CHECK_ARGS) --work $(REPORTS)/view_check > $(REPORTS)/view_check.txt; \
	status=$$?; grep -v '^NOTE' $(REPORTS)/view_check.txt; exit $$status

# SIGN-OFF
# Every stage again from the sources to the GDS, the whole sign-off of that build, then our
# own checks of the layout. They run on when one of them fails, and the target fails at
# the end. The coverage counts come first, because the faults check of the whole run
# reads the copy that test-coverage leaves in the build.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_OWN_CHECKS := clocks signoff-floorplan route-check scan-shift four-state current-check reset-paths
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) clean
	$(MAKE) final
	$(MAKE) -k test-coverage ir-currents signoff-run $(SIGNOFF_OWN_CHECKS) SIGNOFF_OUT=$(BUILD)/signoff/whole

worst-paths:
	python3 scripts/worst_paths.py --timing $(BUILD)/signoff/whole/timing > $(REPORTS)/worst_paths.rst

# RELEASE
# The sign-off from a clean build with the release bars, then the hand-off views and their
# read-back check.
release:
	$(MAKE) signoff SIGNOFF_ARGS="--release $(SIGNOFF_ARGS)"
	$(MAKE) test-views

signoff-run: $(RESULTS)/6_final.gds
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/whole

# FUNC_B POWER
# The sign-off power check in func_b, with the bench's workload run at clk_b's 12.5 ns: the
# bench runs clk_dsp from clk_a, and +period_ns=12.5 (ahead of the 9.09 ns that the check
# appends, so it is the one the bench takes) gives clk_dsp func_b's period. The check counts
# each clock's registers without the mode's case analysis, finds clk_a and clk_b tied, and
# fails its period item for clk_a, so its exit status is not taken: scripts/power_func_b.py
# reads its report, passes the figure only when that item alone failed and the mode's own
# timing (scripts/clock_reach.tcl) gives clk_b the registers, and exits 1 otherwise.
# power-func-b-fault gives the script the reach of func_a, where clk_a has the registers,
# and must see it fail.
POWER_B := $(BUILD)/signoff/power_func_b
REACH_ENV = DESIGN_DB=$(RESULTS)/6_final.odb GESSO_BUILD=$(abspath $(BUILD)) PDK_ROOT=$(PDK_ROOT)
POWER_B_CHECK = python3 scripts/power_func_b.py --report $(POWER_B)/report.json \
  --run-cmd $(POWER_B)/activity/run.log.cmd

power-func-b: $(RESULTS)/6_final.gds
	@mkdir -p $(REPORTS)
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) -D power_mode=func_b \
	  -D "power_run=test=workload +period_ns=12.5" --only power --out $(POWER_B) || true
	for mode in func_a func_b; do \
	  $(REACH_ENV) MODE_SDC=constraints/$$mode.sdc $(OPENROAD_EXE) -exit -no_splash scripts/clock_reach.tcl \
	    > $(REPORTS)/clock_reach_$$mode.txt 2>&1 || exit 1; \
	done
	$(POWER_B_CHECK) --reach $(REPORTS)/clock_reach_func_b.txt

power-func-b-fault:
	if $(POWER_B_CHECK) --reach $(REPORTS)/clock_reach_func_a.txt > $(REPORTS)/power_func_b_fault.txt; then \
	  echo "power_func_b.py passed the reach of func_a"; exit 1; fi
	grep 'which reaches the most registers' $(REPORTS)/power_func_b_fault.txt
	echo "power_func_b.py fails on the reach of func_a, as it should"

# SUPPLY CURRENTS
# The average current of every via4 cut and strap, from the segment currents of the ir
# check, against the technology LEF's limits. ir-currents runs the ir check alone and keeps
# its currents in the build, where the faults check of the whole run finds them, and
# current-check reads those of the whole run.
IR_CURRENTS = python3 scripts/ir_currents.py --def $(RESULTS)/6_final.def --list 5

ir-currents: $(RESULTS)/6_final.gds
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) --only ir --out $(BUILD)/signoff/ir
	rm -rf $(BUILD)/ir_currents
	mkdir -p $(BUILD)/ir_currents
	cp $(BUILD)/signoff/ir/ir/VDD.current.csv $(BUILD)/signoff/ir/ir/VSS.current.csv $(BUILD)/ir_currents/
	$(IR_CURRENTS) $(BUILD)/ir_currents/VDD.current.csv $(BUILD)/ir_currents/VSS.current.csv

current-check:
	$(IR_CURRENTS) $(BUILD)/signoff/whole/ir/VDD.current.csv $(BUILD)/signoff/whole/ir/VSS.current.csv

# No control output is unknown after reset, in the simulator's four-state run of the RTL.
four-state:
	$(MAKE) -C tests/xcheck check

signoff-floorplan: $(RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def

# RESET PATHS
# Paths from each reset into the data and enable inputs of registers that it does not reset,
# on the final netlist as it stands: rst_n into clk_ring, and rst_ring_n into clk_ring and
# clk_dsp (from the scan clock multiplexer's output). Only the first stages of synchronizers
# may be reached, and from rst_ring_n the request's words, which load from the frame a cycle
# before the request rises: a load that the ring reset cuts raises no request, since the reset
# clears waiting and req at once and holds them until the next frame loads the words again.
# reset-paths-fault plants a path from each reset into a copy and must see the check fail.
RESET_PATHS_NETLIST ?= $(RESULTS)/6_final.v
RESET_PATHS_FIRST_STAGES := u_ring.u_ack_sync.first u_ring.dsp_live_stages[0] u_ring_regs.select_stages[0]
RESET_PATHS_RING_FIRST_STAGES := u_ring.req_stages[0] u_ring_regs.set_stages[0] u_ring_regs.clear_stages[0]
RESET_PATHS_RING_WORDS := u_ring.req_write u_ring.req_addr[*] u_ring.req_wdata[*] u_ring.req_tag
RESET_PATHS_DSP_FIRST_STAGES := u_set.u_req_sync.first
RESET_PATHS = PDK_ROOT=$(PDK_ROOT) python3 scripts/reset_paths.py
RESET_PATHS_BLOCK = $(RESET_PATHS) --reset rst_n --clock clk_ring $(foreach stage,$(RESET_PATHS_FIRST_STAGES),--allow '$(stage)')
RESET_PATHS_RING = $(RESET_PATHS) --reset rst_ring_n --clock clk_ring \
  $(foreach stage,$(RESET_PATHS_RING_FIRST_STAGES),--allow '$(stage)') $(foreach word,$(RESET_PATHS_RING_WORDS),--word '$(word)')
RESET_PATHS_DSP = $(RESET_PATHS) --reset rst_ring_n --clock clk_dsp=u_clkmux_scan/u_join/X \
  $(foreach stage,$(RESET_PATHS_DSP_FIRST_STAGES),--allow '$(stage)')
RESET_PATHS_FAULT := $(BUILD)/checks/reset_path_fault

.PHONY: reset-paths reset-paths-fault

reset-paths:
	$(RESET_PATHS_BLOCK) $(RESET_PATHS_NETLIST)
	$(RESET_PATHS_RING) $(RESET_PATHS_NETLIST)
	$(RESET_PATHS_DSP) $(RESET_PATHS_NETLIST)

reset-paths-fault:
	@mkdir -p $(BUILD)/checks
	python3 tests/faults/reset_path.py $(RESET_PATHS_NETLIST) $(RESET_PATHS_FAULT).v
	if $(RESET_PATHS_BLOCK) $(RESET_PATHS_FAULT).v > $(RESET_PATHS_FAULT).txt; then \
	  echo "reset_paths.py passed the planted path from rst_n"; exit 1; fi
	grep '^PATH u_ring.read_data\[0\] ' $(RESET_PATHS_FAULT).txt
	python3 tests/faults/reset_path.py --ring $(RESET_PATHS_NETLIST) $(RESET_PATHS_FAULT)_ring.v
	if $(RESET_PATHS_RING) $(RESET_PATHS_FAULT)_ring.v > $(RESET_PATHS_FAULT)_ring.txt; then \
	  echo "reset_paths.py passed the planted path from rst_ring_n"; exit 1; fi
	grep '^PATH u_ring_regs.clock_select ' $(RESET_PATHS_FAULT)_ring.txt
	echo "reset_paths.py fails on both planted paths, as it should"

# PICTURES
pictures: $(REPORTS)/placed.png

$(REPORTS)/placed.png: $(RESULTS)/3_place.odb
	@mkdir -p $(REPORTS)
	QT_QPA_PLATFORM=offscreen DESIGN_DEF=$(RESULTS)/3_place.def PICTURE=$(abspath $@) SRAM_LEF=$(SRAM_LEF) \
	openroad -exit -no_splash scripts/flow_picture.tcl > $(REPORTS)/picture.log 2>&1

# Overflow left by the route stage's global route after repair, over the placed cells.
congestion-map: $(RESULTS)/5_route.odb
	@mkdir -p $(REPORTS)
	python3 scripts/congestion_map.py --def $(RESULTS)/3_place.def \
	  --report $(FLOW_WORK)/reports/$(PLATFORM)/$(DESIGN)/base/congestion_post_recover_power.rpt \
	  --png $(REPORTS)/congestion.png

clean:
	rm -rf $(BUILD)/synth $(BUILD)/base $(BUILD)/orfs $(BUILD)/stamps $(BUILD)/reports $(BUILD)/runtime

# TESTS
include verify.mk
