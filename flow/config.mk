export DESIGN_NAME = gesso_tcc
export DESIGN_NICKNAME = gesso_tcc
export PLATFORM = sky130hd

GESSO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
GESSO_BUILD ?= $(GESSO_ROOT)/build/flow
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# SOURCES
# The netlist comes from our own synthesis, copied in as 1_2_yosys.v.
export VERILOG_FILES = $(GESSO_BUILD)/synth/gesso_tcc.v
export SDC_FILE = $(GESSO_ROOT)/constraints/flow.sdc

# LIBRARIES
# The SRAM's LEF and Liberty are run-time copies made by the top Makefile.
export ADDITIONAL_LEFS = $(GESSO_BUILD)/runtime/$(SRAM).lef
export ADDITIONAL_LIBS = $(GESSO_BUILD)/runtime/$(SRAM).lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# FLOORPLAN
export DIE_AREA = 0 0 5000 1250
export CORE_AREA = 25 25 4975 1225
# Slice widths in um, west to east: west strip, pickups 0 and 1, centre, pickups 2 and 3, east strip.
export FLOOR_SLICES = 150 730 730 1780 730 730 100
export FLOOR_SRAM_CHANNEL = 30
export FLOOR_SRAM_GAP = 60
export FLOOR_SRAM_HALO = 10
# Pins are placed with the floorplan, so the flow skips its own pin placement.
export FOOTPRINT_TCL = $(GESSO_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(GESSO_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(GESSO_ROOT)/flow/macros.tcl
export TAPCELL_TCL = $(GESSO_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(GESSO_ROOT)/flow/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
# The flow's timing repair before placement has only wire load models, which see the
# unbuffered reset and scan enable nets as nanoseconds late; synthesis buffers are
# dropped instead, and placement repairs with real wires.
export REMOVE_ABC_BUFFERS = 1

# PLACEMENT
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(GESSO_ROOT)/flow/slices.tcl
export PRE_DETAIL_PLACE_TCL = $(GESSO_ROOT)/flow/slices.tcl
# Every input and output has its register at the pin. A port buffer joins no slice, so the
# placer pushed it out of the pickup slices, up to 1 mm from its pin and its register.
export DONT_BUFFER_PORTS = 1
# Placement weights nets by timing but keeps none of its trial repairs. While the filter
# multipliers miss the clock it kept 38,000 buffers (250,000 um2) on paths that no buffer
# mends; timing repair comes after the clock tree.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(GESSO_ROOT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(GESSO_ROOT)/flow/scan_enable.tcl

# GLOBAL ROUTE
# The floorplan's adjustment of 0.2 on every layer stays for the placer, which would
# otherwise swell cells for the tighter values below.
export PRE_GLOBAL_ROUTE_TCL = $(GESSO_ROOT)/flow/route_layers.tcl
