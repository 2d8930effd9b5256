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

.PHONY: all lint $(BENCHES)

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
