ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/dp
SEED ?= 1

SOURCES := \
  $(ROOT)/rtl/gesso_pkg.sv \
  $(ROOT)/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv \
  $(ROOT)/rtl/sram_256x32.sv \
  $(ROOT)/rtl/pipelined_multiplier.sv \
  $(ROOT)/rtl/plate_capture.sv \
  $(ROOT)/rtl/delay_line.sv \
  $(ROOT)/rtl/sum_weight.sv \
  $(ROOT)/rtl/clock_gate.sv \
  $(ROOT)/tb/models/sky130_fd_sc_hd__sdlclkp_4.sv \
  $(ROOT)/rtl/channel_fir.sv \
  $(ROOT)/rtl/kicker_combine.sv

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-WIDTH -Wno-UNUSEDPARAM -j 3

BENCHES := tb_plate_capture tb_delay_line tb_sum_weight tb_channel_fir tb_channel_fir_12 \
  tb_kicker_combine tb_data_path

.PHONY: all lint gate-fault $(BENCHES)

all: $(BENCHES)

# The 12-bit run is the sum filter's width.
tb_channel_fir_12: TOP := tb_channel_fir
tb_channel_fir_12: PARAMS := -GIN_W=12

$(BENCHES):
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) $(PARAMS) --top-module $(or $(TOP),$@) --Mdir $(BUILD)/$@ \
	  -o $@ $(SOURCES) $(or $(TOP),$@).sv > $(BUILD)/$@.log
	$(BUILD)/$@/$@ +seed=$(SEED)

lint:
	status=0; \
	for top in plate_capture delay_line sum_weight channel_fir kicker_combine; do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $$top $(SOURCES) || status=1; \
	done; \
	exit $$status

# The filter bench with the clock gate of one shadow band held open must fail: the top-level
# bench alone lets that fault through (a survivor of the mutant check).
gate-fault:
	mkdir -p $(BUILD)/gate_fault
	sed -f shadow_gate_open.sed $(ROOT)/rtl/channel_fir.sv > $(BUILD)/gate_fault/channel_fir.sv
	grep -q "n == 0 ? 1'b1" $(BUILD)/gate_fault/channel_fir.sv
	verilator $(VERILATOR_FLAGS) --top-module tb_channel_fir --Mdir $(BUILD)/gate_fault/obj -o tb_channel_fir \
	  $(filter-out %/channel_fir.sv,$(SOURCES)) $(BUILD)/gate_fault/channel_fir.sv tb_channel_fir.sv > $(BUILD)/gate_fault.log
	if $(BUILD)/gate_fault/obj/tb_channel_fir +seed=$(SEED) > $(BUILD)/gate_fault/run.log 2>&1; then \
	  echo "FAIL gate-fault: the filter bench passed with a shadow band's clock gate held open"; exit 1; \
	else \
	  grep -m1 '^FAIL\|Assertion failed' $(BUILD)/gate_fault/run.log; echo "PASS gate-fault: the filter bench fails with a shadow band's clock gate held open"; \
	fi
