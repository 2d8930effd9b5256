include = "signoff/gesso_tcc.limits.toml"
design = "design.json"
patience = 3

# The build folder of the layout under judgement; make passes its own with -D build=...
[vars]
build = "build/flow"

[files]
synth = "$build/synth/gesso_tcc.v"
def = "$build/orfs/results/sky130hd/gesso_tcc/base/6_final.def"
gds = "$build/orfs/results/sky130hd/gesso_tcc/base/6_final.gds"

# MODES
[[mode]]
name = "func_a"
sdc = ["constraints/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# The scan pins sit with the ring pins on the west edge, and the outside gets 45% of the
# 40 ns shift period, as the ring does. The inputs change at least 0.5 ns after the edge,
# as the digitizer's do. This tightens the "*" entry of the limits.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.5, 18.0]
output_ns = [0.0, 18.0]

# CROSSINGS
# The ring and the data path meet through a four-phase handshake (see the specification's
# Crossings section). Each request and acknowledge passes a two-stage synchronizer, and
# the words that go with it are held stable while it is high.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req", "u_set.ack", "u_ring_regs.clock_select"]
reason = "handshake request and acknowledge, and CLOCK_SELECT into the switch detector, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_write", "u_ring.req_wdata", "u_ring.req_tag", "u_ring.req_addr"]
reason = "held by the ring node while its request is high; the data path takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_set.ack_unknown", "u_set.ack_rdata", "u_set.ack_tag"]
reason = "held by the data path while its acknowledge is high; the ring node takes them only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_rst_node.stages"]
reason = "the ring reset is released through its two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the block reset is released through two-stage reset synchronizers in each domain; it clears the clock multiplexer enables directly, which stops clk_dsp while it is asserted"

# MACROS
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# The SRAM's Liberty view limits every input to 0.04 ns of transition, which no cell of the
# kit gives over the pin's own capacitance at any corner. The flow repairs these pins to the
# SDC's 0.5 ns from a run-time copy of the view without that limit.
[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/din0*", "*/u_macro/wmask0*",
        "*/u_macro/csb0", "*/u_macro/csb1", "*/u_macro/web0", "*/u_macro/clk0", "*/u_macro/clk1"]
reason = "the SRAM view's 0.04 ns input transition limit is below what any driver gives; held to the SDC's 0.5 ns"

# COVERAGE
[[coverage.exclude]]
module = "coef_updater"
text = ["default: begin"]
reason = "state only ever holds the thirteen codes of its type, so the default arm that returns another code to IDLE is never taken"

[[coverage.exclude]]
module = "coef_updater"
text = ["end else if (!swap_busy) begin"]
reason = "only the updater's own taps_ready arms a swap, and it leaves IDLE only while swap_busy is low, so swap_busy stays low until its last tap write"

[[coverage.exclude]]
module = "cordic"
text = ["default: arctan = 32'd0;"]
reason = "arctan is only taken in a shift cycle, where step runs from 0 to 19, because the rotation ends when step reaches 20"

[[coverage.exclude]]
module = "spectrum_estimator"
text = ["if (sum[32] != sum[31]) begin", "add_saturated = sum[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;"]
reason = "snapshot words stay within 2^14 in each component and the transform does not grow them, so a bin adds at most 2^21 per frame, and 256 frames stay below 2^29"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"

# FAULTS
# Each own check is run on a copy with its planted fault. The layout's checks read the
# build named by -D build=..., and the coverage table reads the coverage run that
# make test-coverage copies into that build.
[[fault]]
name = "clock_mux_rising_enable"
patch = "tests/faults/clock_mux_rising_enable.patch"
command = "tests/clock_switch/run"
says = "FAIL clock_switch"

[[fault]]
name = "kicker_valid_no_reset"
patch = "tests/faults/kicker_valid_no_reset.patch"
command = "tests/xcheck/run"
says = "FAIL xcheck"

[[fault]]
name = "coverage_unreached"
build = "python3 tests/faults/coverage_unreached.py $build/coverage $build/coverage_unreached && rm -rf $build/coverage && mv $build/coverage_unreached $build/coverage"
command = "COVERAGE=$build/coverage tests/coverage_check/run"
says = "FAIL coverage below 90 %: sync_bit lines 0.00 %"

[[fault]]
name = "bad_floorplan"
build = "python3 tests/faults/bad_floorplan.py $build/orfs/results/sky130hd/gesso_tcc/base/3_place.def $build/bad_place.def && mv $build/bad_place.def $build/orfs/results/sky130hd/gesso_tcc/base/3_place.def"
command = "python3 scripts/check_floorplan.py --def $build/orfs/results/sky130hd/gesso_tcc/base/3_place.def"
says = "FAIL pin sides: kick_valid is on the south edge, not the north"
needs = ["$build/orfs/results/sky130hd/gesso_tcc/base/3_place.def"]
release = true

[[fault]]
name = "scan_chain_swapped"
build = "python3 tests/faults/scan_chain_faults.py $build/orfs/results/sky130hd/gesso_tcc/base/6_final.v $build/orfs/results/sky130hd/gesso_tcc/base/scan_chains.tsv $build/scan_faults && cp $build/scan_faults/swapped.v $build/orfs/results/sky130hd/gesso_tcc/base/6_final.v"
command = "SCAN_THREADS=2 SCAN_NETLIST=$build/orfs/results/sky130hd/gesso_tcc/base/6_final.v SCAN_CHAINS=$build/orfs/results/sky130hd/gesso_tcc/base/scan_chains.tsv tests/scan/run"
says = "FAIL, reordered"
needs = ["$build/orfs/results/sky130hd/gesso_tcc/base/6_final.v"]
release = true

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/scan_chain_faults.py $build/orfs/results/sky130hd/gesso_tcc/base/6_final.v $build/orfs/results/sky130hd/gesso_tcc/base/scan_chains.tsv $build/scan_faults && cp $build/scan_faults/cut.v $build/orfs/results/sky130hd/gesso_tcc/base/6_final.v"
command = "SCAN_THREADS=2 SCAN_NETLIST=$build/orfs/results/sky130hd/gesso_tcc/base/6_final.v SCAN_CHAINS=$build/orfs/results/sky130hd/gesso_tcc/base/scan_chains.tsv tests/scan/run"
says = "FAIL, broken"
needs = ["$build/orfs/results/sky130hd/gesso_tcc/base/6_final.v"]
release = true

[[fault]]
name = "route_layout"
build = "make route-fault-layout BUILD=$build"
command = "make route-check-built BUILD=$build"
says = "FAIL routing kick_valid"
needs = ["$build/orfs/results/sky130hd/gesso_tcc/base/6_final.odb", "$build/orfs/results/sky130hd/gesso_tcc/base/6_final.spef",
         "$build/orfs/logs/sky130hd/gesso_tcc/base/5_2_route.log", "$build/runtime/*"]
release = true

[[fault]]
name = "route_drc"
build = "cat tests/faults/route_drc.rpt >> $build/orfs/reports/sky130hd/gesso_tcc/base/5_route_drc.rpt"
command = "make route-check-built BUILD=$build"
says = "FAIL routing drc"
needs = ["$build/orfs/results/sky130hd/gesso_tcc/base/6_final.odb", "$build/orfs/results/sky130hd/gesso_tcc/base/6_final.spef",
         "$build/orfs/logs/sky130hd/gesso_tcc/base/5_2_route.log", "$build/runtime/*"]
release = true

# The planted constraints source the clean ones, which are moved aside for them.
[[fault]]
name = "route_constraints"
build = "mv constraints/func_a.sdc constraints/func_a_clean.sdc && sed 's#constraints/func_a.sdc#constraints/func_a_clean.sdc#' tests/faults/route_func_a.sdc > constraints/func_a.sdc"
command = "make route-check-built BUILD=$build"
says = "FAIL constrained func_a: unconstrained endpoint kick_valid"
needs = ["$build/orfs/results/sky130hd/gesso_tcc/base/6_final.odb", "$build/orfs/results/sky130hd/gesso_tcc/base/6_final.spef",
         "$build/orfs/logs/sky130hd/gesso_tcc/base/5_2_route.log", "$build/runtime/*"]
release = true
