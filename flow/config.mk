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
# The outline is fixed at RTL freeze: 56% utilization at placement with the RTL of 613f9a0
# (3.59 mm2 of cells, taps and SRAMs) gives 6.40 mm2 of core, so 5,200 x 1,300 um at 4:1.
export DIE_AREA = 0 0 5200 1300
export CORE_AREA = 25 25 5175 1275
# Slice widths in um, west to east: west strip, pickups 0 and 1, centre, pickups 2 and 3, east strip.
export FLOOR_SLICES = 150 755 755 1880 755 755 100
export FLOOR_SRAM_CHANNEL = 30
# The read gap is the widest way across a column for the horizontal layers, met1 and met3.
# At 65 um the gaps overflowed in global route, at 134 um the west estimator column still did.
export FLOOR_SRAM_GAP = 200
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
# The repairs put two-stage buffers (bufbuf) on scan links and in the scan_en tree, which the
# floorplan and scan check does not follow, so they take plain buffers only. The platform
# adds its own list to this one.
export DONT_USE_CELLS = sky130_fd_sc_hd__bufbuf_*
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(GESSO_ROOT)/flow/slices.tcl
export PRE_DETAIL_PLACE_TCL = $(GESSO_ROOT)/flow/sram_read.tcl
# Every input and output has its register at the pin. A port buffer joins no slice, so the
# placer pushed it out of the pickup slices, up to 1 mm from its pin and its register.
export DONT_BUFFER_PORTS = 1
# Placement weights nets by timing but keeps none of its trial repairs. While the filter
# multipliers miss the clock it kept 38,000 buffers (250,000 um2) on paths that no buffer
# mends. Setup repair runs once, after the design repair.
export GPL_KEEP_OVERFLOW = 0
export POST_RESIZE_TCL = $(GESSO_ROOT)/flow/place_repair.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(GESSO_ROOT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(GESSO_ROOT)/flow/scan_enable.tcl

# CLOCK TREE
# The builder's own tree of clk_dsp missed both insertion and skew, and so did its levels
# below a placed trunk, so clk_dsp is built whole by our own script; the builder makes only
# the ring clock's tree. Its options stand in the tool's make include.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets $(CTS_TOOL_ARGS)
export PRE_CTS_TCL = $(GESSO_ROOT)/flow/cts_prepare.tcl
# Leaves: clkinv_8 for up to 20 flip-flop loads within 150 um, clock gate copies for up to
# 8 within 70 um (at 12 within 100 um the weaker gate gave 189 ps edges at tt, against 150).
# 256 column drivers with an equal count of leaves each and no taps, reached by four branch
# stages of 4, 2, 4 and 8 children: a tap level and leaf buffers cost two stages of buffer
# delay, and binary branches one stage a level; four children in the second stage drove
# 0.57 ns edges over the 1.5 mm from the centre at sign-off (runs/clock_tree.rst). The gate
# copies hang beside the column drivers, one inversion earlier than the leaves.
export CLOCK_LEAF_MASTER = clkinv_8
export CLOCK_LEAF_LIMIT = 20
export CLOCK_LEAF_SPAN = 150
export CLOCK_GATE_LIMIT = 8
export CLOCK_GATE_SPAN = 70
export CLOCK_TAP_DEPTH = 8
export CLOCK_COLUMN_DEPTH = 8
export CLOCK_BRANCH_STEPS = 2 1 2 3
# The last stage puts eight inverters at its branch point, whose inputs loaded the net into
# it with 0.29 pF: clkinv_16 there left those inputs at 0.49 to 0.50 ns at ss against the
# SDC's 0.5 ns. Each of them drives only one column driver.
export CLOCK_BRANCH_MASTERS = clkinv_16 clkinv_16 clkinv_16 clkinv_8
# Balance: early sub-trees are padded until every sink is within 0.6 ns of the latest at
# ss, with the placement parasitics, and no padded sub-tree comes within 0.2 ns of it. The
# placement parasitics misjudge the ends of the die against the centre by up to 0.28 ns, so
# this pass only takes out gross steps and the routed pass below does the rest. With the
# gates of the held registers a guard of 0.1 ns let a padded quarter of the tree become the
# latest after routing (3.982 ns of insertion on layout g3, 3.871 ns with 0.2 on g4).
export CLOCK_BALANCE_WINDOW = 0.60
export CLOCK_BALANCE_GUARD = 0.2
# Port budgets follow the built tree, so repair waits for the constraints to be read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(GESSO_ROOT)/flow/cts_repair.tcl
export TREE_SDC_FILE = $(GESSO_ROOT)/constraints/flow.sdc
export HOLD_SLACK_MARGIN = 0.1
# The flow's extraction and sign-off's differ by about 0.2 ns at ss with the 5% derates, and
# the first route of this tree missed setup at sign-off by 0.22 ns on nine endpoints and
# recovery by 0.15 ns on seven. Repair aims 0.3 ns beyond zero, and slews 30% inside the
# SDC's limit: at 20%, nets that the repair at global route had left near 0.42 ns in the
# flow's extraction crossed 0.5 ns at sign-off's slow corner on some layouts.
export SETUP_SLACK_MARGIN = 0.3
export SLEW_MARGIN = 30

# GLOBAL ROUTE
# The floorplan's adjustment of 0.2 on every layer stays for the placer, which would
# otherwise swell cells for the tighter values below.
export PRE_GLOBAL_ROUTE_TCL = $(GESSO_ROOT)/flow/route_prepare.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(GESSO_ROOT)/flow/route_antennas.tcl

# DETAILED ROUTE
# The first routes stalled near 900 violations after eight passes, so the router stops
# after fifteen. Antennas are repaired with margin at global route, and the rerouting
# rounds after detailed route are left out.
export DETAILED_ROUTE_END_ITERATION = 15

# The routed clock tree is balanced once more against its extraction, in a window that
# is half the specification's 0.6 ns of skew (flow/clock_eco.tcl), and nets that are still
# over the transition limit are repaired (flow/slew_eco.tcl).
export POST_DETAIL_ROUTE_TCL = $(GESSO_ROOT)/flow/route_eco.tcl
# The routed balance and the slew repair extract with the platform's rules, as in release
# 1.3, whose routed layout is the base of the ECO. The kit's max rules, which sign-off uses
# at ss, read the clock nets up to a quarter slower (0.440 against 0.542 ns on layout g5);
# with them the balance of layout r30 came out 0.1 ns earlier at sign-off, for less setup
# slack (trial exp29), and a whole layout of the tree's RTL may set them here again.
export ROUTED_RCX_RULES = $(RCX_RULES)
export SLEW_ECO_LIMIT = 0.38
export CLOCK_ROUTED_WINDOW = 0.30
export CLOCK_ROUTED_GUARD = 0.03
export CLOCK_ROUTED_ROUNDS = 2
export CLOCK_ROUTED_TRIM = 0.05
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# FINAL
# The GDS merge leaves out the fill shapes that the flow adds to the database, so the GDS
# and the database disagree (sign-off's gds/wires on 6961d81). The DRC deck passed that GDS
# without fill, so no fill is added.
export USE_FILL = 0
