ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/gating
SEED ?= 1
THREADS ?= 3

# Release 1.1 of both units is read from the repository's history, so the benches need a
# checkout with history. The release's modules are renamed so that both versions compile
# into one bench.
RELEASE := 0817669
RELEASED := $(BUILD)/release

VERILATOR_FLAGS := --binary --timing --no-sched-zero-delay --timescale 1ns/1ps -Wno-WIDTH -j $(THREADS)

GATE := $(ROOT)/rtl/clock_gate.sv $(ROOT)/tb/models/sky130_fd_sc_hd__sdlclkp_4.sv
SETTINGS_FILES := $(ROOT)/rtl/gesso_pkg.sv $(ROOT)/rtl/sync_bit.sv $(GATE) $(RELEASED)/dsp_settings.sv
FIR_FILES := $(ROOT)/rtl/gesso_pkg.sv $(ROOT)/rtl/pipelined_multiplier.sv $(GATE) $(RELEASED)/channel_fir.sv

all: tb_settings_gating tb_fir_gating

$(RELEASED)/%.sv: Makefile
	mkdir -p $(RELEASED)
	git -C $(ROOT) show $(RELEASE):rtl/$*.sv > $@.orig
	sed 's/^module $*$$/module $*_release_1_1/' $@.orig > $@
	grep -q '^module $*_release_1_1$$' $@
	rm $@.orig

tb_settings_gating: $(RELEASED)/dsp_settings.sv
	verilator $(VERILATOR_FLAGS) --top-module $@ --Mdir $(BUILD)/$@ -o $@ \
	  $(SETTINGS_FILES) $(ROOT)/rtl/dsp_settings.sv $@.sv > $(BUILD)/$@.log
	$(BUILD)/$@/$@ +seed=$(SEED)

tb_fir_gating: $(RELEASED)/channel_fir.sv
	verilator $(VERILATOR_FLAGS) --top-module $@ --Mdir $(BUILD)/$@ -o $@ \
	  $(FIR_FILES) $(ROOT)/rtl/channel_fir.sv $@.sv > $(BUILD)/$@.log
	$(BUILD)/$@/$@ +seed=$(SEED)

# FAULTS
# Each fault holds one clock gate open in a copy of the current RTL, and its bench must stop
# on a mismatch. The pending gate of NULL[0] (mark 0) has its test enable tied high, and the
# staged gate of EST_FRAMES (the top mark), the active gate and the gate of shadow band 1
# are enabled in every cycle.
SETTINGS_FAULTS := pending_gate_open staged_gate_open active_gate_open
FIR_FAULTS := shadow_gate_open
FAULTS := $(SETTINGS_FAULTS) $(FIR_FAULTS)

$(SETTINGS_FAULTS): UNIT := dsp_settings
$(SETTINGS_FAULTS): BENCH := tb_settings_gating
$(SETTINGS_FAULTS): FILES := $(SETTINGS_FILES)
$(SETTINGS_FAULTS): $(RELEASED)/dsp_settings.sv
$(FIR_FAULTS): UNIT := channel_fir
$(FIR_FAULTS): BENCH := tb_fir_gating
$(FIR_FAULTS): FILES := $(FIR_FILES)
$(FIR_FAULTS): $(RELEASED)/channel_fir.sv

fault: $(FAULTS)

.PHONY: all fault tb_settings_gating tb_fir_gating $(FAULTS)
.DELETE_ON_ERROR:

$(FAULTS):
	mkdir -p $(BUILD)/$@
	sed -f $@.sed $(ROOT)/rtl/$(UNIT).sv > $(BUILD)/$@/$(UNIT).sv
	! cmp -s $(ROOT)/rtl/$(UNIT).sv $(BUILD)/$@/$(UNIT).sv
	verilator $(VERILATOR_FLAGS) --top-module $(BENCH) --Mdir $(BUILD)/$@/obj -o $(BENCH) \
	  $(FILES) $(BUILD)/$@/$(UNIT).sv $(BENCH).sv > $(BUILD)/$@.log
	if $(BUILD)/$@/obj/$(BENCH) +seed=$(SEED) > $(BUILD)/$@/run.log 2>&1; then \
	  echo "FAIL $@: $(BENCH) passed with the gate held open"; exit 1; \
	elif grep -m1 '^FAIL .* differs in cycle' $(BUILD)/$@/run.log; then \
	  echo "PASS $@: $(BENCH) stops on the first changed value"; \
	else \
	  tail -5 $(BUILD)/$@/run.log; echo "FAIL $@: $(BENCH) failed without a mismatch"; exit 1; \
	fi
