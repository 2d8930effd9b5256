ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/ctl
THREADS ?= 3

VERILATOR ?= verilator
SIM_FLAGS := --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-TIMESCALEMOD
LINT_FLAGS := --lint-only -Wall -Wno-UNUSEDPARAM

PKG := $(ROOT)/rtl/gesso_pkg.sv
SYNC := $(ROOT)/rtl/sync_bit.sv
NODE := $(ROOT)/rtl/ring_node.sv
REGS := $(ROOT)/rtl/ring_regs.sv
SET := $(ROOT)/rtl/dsp_settings.sv
GATE := $(ROOT)/rtl/clock_gate.sv $(ROOT)/tb/models/sky130_fd_sc_hd__sdlclkp_4.sv

NODE_FILES := $(PKG) $(SYNC) $(NODE) $(REGS) node_tb.sv
SETTINGS_FILES := $(PKG) $(SYNC) $(GATE) $(SET) updater_model.sv settings_tb.sv
RING_FILES := $(PKG) $(SYNC) $(ROOT)/rtl/reset_sync.sv $(ROOT)/rtl/clock_mux.sv \
  $(ROOT)/tb/models/sky130_fd_sc_hd__a22o_4.sv $(NODE) $(REGS) $(GATE) $(SET) updater_model.sv ring_tb.sv

BENCHES := node_tb settings_tb ring_tb

.PHONY: all lint $(BENCHES)

all: lint $(BENCHES)

lint:
	$(VERILATOR) $(LINT_FLAGS) $(PKG) $(SYNC) $(NODE) --top-module ring_node
	$(VERILATOR) $(LINT_FLAGS) $(PKG) $(REGS) --top-module ring_regs
	$(VERILATOR) $(LINT_FLAGS) $(PKG) $(SYNC) $(GATE) $(SET) --top-module dsp_settings

node_tb:
	mkdir -p $(BUILD)
	$(VERILATOR) $(SIM_FLAGS) --top-module $@ -Mdir $(BUILD)/$@ -o $@ $(NODE_FILES)
	$(BUILD)/$@/$@

settings_tb:
	mkdir -p $(BUILD)
	$(VERILATOR) $(SIM_FLAGS) --top-module $@ -Mdir $(BUILD)/$@ -o $@ $(SETTINGS_FILES)
	$(BUILD)/$@/$@

ring_tb:
	mkdir -p $(BUILD)
	$(VERILATOR) $(SIM_FLAGS) --top-module $@ -Mdir $(BUILD)/$@ -o $@ $(RING_FILES)
	$(BUILD)/$@/$@
