include = "signoff/gesso_tcc.limits.toml"
design = "design.json"
patience = 3

# The build folder of the layout under judgement; make passes its own with -D build=...
# The power and ir checks take the mode in power_mode and the bench run in power_run,
# so that another mode's power can be measured on the same layout: func_b's clk_dsp runs
# at 12.5 ns, which the bench gives the workload run with +period_ns=12.5 (make power-func-b).
[vars]
build = "build/flow"
power_mode = "func_a"
power_run = "test=workload"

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
# Crossings section). The request and the acknowledge each pass a two-stage synchronizer.
# The request's words have synchronizers of their own beside it, and the answer's words are
# held while the acknowledge is high.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req", "u_set.ack", "u_ring_regs.clock_select"]
reason = "handshake request and acknowledge, and CLOCK_SELECT into the switch detector, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req_write", "u_ring.req_wdata", "u_ring.req_tag", "u_ring.req_addr"]
reason = "each bit through a two-stage synchronizer beside the request's; the ring node loads them a clk_ring cycle before it raises the request and keeps them, without a reset, until its next request, so the data path takes the words sampled at the same edge as the request it acts on"

[[crossing]]
scheme = "qualified"
from = ["u_set.ack_unknown", "u_set.ack_rdata", "u_set.ack_tag"]
reason = "held by the data path from the acknowledge until its next answer, without a reset, so rst_n does not change them; the ring node takes them only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_rst_node.stages"]
reason = "rst_ring_n reaches only the ring node's two-stage reset synchronizer, which clears the node at once and releases it after two clk_ring edges. Behind it the reset path check of the netlist (make reset-paths) follows rst_ring_n into every clk_ring and clk_dsp register that it does not reset: it reaches only the first stages of the request's synchronizers (u_set.u_req_sync in the data path and u_ring.req_stages for the tag state), the first stages of the two CLOCK_SELECT write strobes (u_ring_regs.set_stages and clear_stages), of which at most one is high, and the request's words, which load a cycle before the request rises, so a load that the ring reset cuts raises no request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_dsp.stages", "u_rst_set.stages", "u_clkmux_func.leg*_enable", "u_clkmux_func.leg*_sample",
      "u_clkmux_scan.leg*_enable", "u_clkmux_scan.leg*_sample"]
reason = "rst_n reaches only the two-stage reset synchronizers of clk_dsp and clk_ring and the enables and select samples of both clock multiplexers, which it clears to stop clk_dsp while it is asserted. The ring node reads the synchronized reset through two more flip-flops, and the reset path check of the netlist (make reset-paths) follows rst_n into every clk_ring register behind the synchronizers: it reaches only the first stages of the synchronizers of the acknowledge, of the node's view of the reset and of the CLOCK_SELECT readback"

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

# The chip's grid can meet the met5 straps only at their ends, 25 um inside the west and
# east edges, since met5 is the kit's top metal. Every strap is fed there and nowhere else.
# The points are written by scripts/integration_pins.py --feed from the final DEF.
[power]
mode = "$power_mode"
workload = "$power_run"
sources.VDD = [
  ["met5", 26.30, 54.40],
  ["met5", 5174.00, 54.40],
  ["met5", 26.30, 81.60],
  ["met5", 5174.00, 81.60],
  ["met5", 26.30, 108.80],
  ["met5", 5174.00, 108.80],
  ["met5", 26.30, 136.00],
  ["met5", 5174.00, 136.00],
  ["met5", 26.30, 163.20],
  ["met5", 5174.00, 163.20],
  ["met5", 26.30, 190.40],
  ["met5", 5174.00, 190.40],
  ["met5", 26.30, 217.60],
  ["met5", 5174.00, 217.60],
  ["met5", 26.30, 244.80],
  ["met5", 5174.00, 244.80],
  ["met5", 26.30, 272.00],
  ["met5", 5174.00, 272.00],
  ["met5", 26.30, 299.20],
  ["met5", 5174.00, 299.20],
  ["met5", 26.30, 326.40],
  ["met5", 5174.00, 326.40],
  ["met5", 26.30, 353.60],
  ["met5", 5174.00, 353.60],
  ["met5", 26.30, 380.80],
  ["met5", 5174.00, 380.80],
  ["met5", 26.30, 408.00],
  ["met5", 5174.00, 408.00],
  ["met5", 26.30, 435.20],
  ["met5", 5174.00, 435.20],
  ["met5", 26.30, 462.40],
  ["met5", 5174.00, 462.40],
  ["met5", 26.30, 489.60],
  ["met5", 5174.00, 489.60],
  ["met5", 26.30, 516.80],
  ["met5", 5174.00, 516.80],
  ["met5", 26.30, 544.00],
  ["met5", 5174.00, 544.00],
  ["met5", 26.30, 571.20],
  ["met5", 5174.00, 571.20],
  ["met5", 26.30, 598.40],
  ["met5", 5174.00, 598.40],
  ["met5", 26.30, 625.60],
  ["met5", 5174.00, 625.60],
  ["met5", 26.30, 652.80],
  ["met5", 5174.00, 652.80],
  ["met5", 26.30, 680.00],
  ["met5", 5174.00, 680.00],
  ["met5", 26.30, 707.20],
  ["met5", 5174.00, 707.20],
  ["met5", 26.30, 734.40],
  ["met5", 5174.00, 734.40],
  ["met5", 26.30, 761.60],
  ["met5", 5174.00, 761.60],
  ["met5", 26.30, 788.80],
  ["met5", 5174.00, 788.80],
  ["met5", 26.30, 816.00],
  ["met5", 5174.00, 816.00],
  ["met5", 26.30, 843.20],
  ["met5", 5174.00, 843.20],
  ["met5", 26.30, 870.40],
  ["met5", 5174.00, 870.40],
  ["met5", 26.30, 897.60],
  ["met5", 5174.00, 897.60],
  ["met5", 26.30, 924.80],
  ["met5", 5174.00, 924.80],
  ["met5", 26.30, 952.00],
  ["met5", 5174.00, 952.00],
  ["met5", 26.30, 979.20],
  ["met5", 5174.00, 979.20],
  ["met5", 26.30, 1006.40],
  ["met5", 5174.00, 1006.40],
  ["met5", 26.30, 1033.60],
  ["met5", 5174.00, 1033.60],
  ["met5", 26.30, 1060.80],
  ["met5", 5174.00, 1060.80],
  ["met5", 26.30, 1088.00],
  ["met5", 5174.00, 1088.00],
  ["met5", 26.30, 1115.20],
  ["met5", 5174.00, 1115.20],
  ["met5", 26.30, 1142.40],
  ["met5", 5174.00, 1142.40],
  ["met5", 26.30, 1169.60],
  ["met5", 5174.00, 1169.60],
  ["met5", 26.30, 1196.80],
  ["met5", 5174.00, 1196.80],
  ["met5", 26.30, 1224.00],
  ["met5", 5174.00, 1224.00],
  ["met5", 26.30, 1251.20],
  ["met5", 5174.00, 1251.20],
]
sources.VSS = [
  ["met5", 26.30, 40.80],
  ["met5", 5174.00, 40.80],
  ["met5", 26.30, 68.00],
  ["met5", 5174.00, 68.00],
  ["met5", 26.30, 95.20],
  ["met5", 5174.00, 95.20],
  ["met5", 26.30, 122.40],
  ["met5", 5174.00, 122.40],
  ["met5", 26.30, 149.60],
  ["met5", 5174.00, 149.60],
  ["met5", 26.30, 176.80],
  ["met5", 5174.00, 176.80],
  ["met5", 26.30, 204.00],
  ["met5", 5174.00, 204.00],
  ["met5", 26.30, 231.20],
  ["met5", 5174.00, 231.20],
  ["met5", 26.30, 258.40],
  ["met5", 5174.00, 258.40],
  ["met5", 26.30, 285.60],
  ["met5", 5174.00, 285.60],
  ["met5", 26.30, 312.80],
  ["met5", 5174.00, 312.80],
  ["met5", 26.30, 340.00],
  ["met5", 5174.00, 340.00],
  ["met5", 26.30, 367.20],
  ["met5", 5174.00, 367.20],
  ["met5", 26.30, 394.40],
  ["met5", 5174.00, 394.40],
  ["met5", 26.30, 421.60],
  ["met5", 5174.00, 421.60],
  ["met5", 26.30, 448.80],
  ["met5", 5174.00, 448.80],
  ["met5", 26.30, 476.00],
  ["met5", 5174.00, 476.00],
  ["met5", 26.30, 503.20],
  ["met5", 5174.00, 503.20],
  ["met5", 26.30, 530.40],
  ["met5", 5174.00, 530.40],
  ["met5", 26.30, 557.60],
  ["met5", 5174.00, 557.60],
  ["met5", 26.30, 584.80],
  ["met5", 5174.00, 584.80],
  ["met5", 26.30, 612.00],
  ["met5", 5174.00, 612.00],
  ["met5", 26.30, 639.20],
  ["met5", 5174.00, 639.20],
  ["met5", 26.30, 666.40],
  ["met5", 5174.00, 666.40],
  ["met5", 26.30, 693.60],
  ["met5", 5174.00, 693.60],
  ["met5", 26.30, 720.80],
  ["met5", 5174.00, 720.80],
  ["met5", 26.30, 748.00],
  ["met5", 5174.00, 748.00],
  ["met5", 26.30, 775.20],
  ["met5", 5174.00, 775.20],
  ["met5", 26.30, 802.40],
  ["met5", 5174.00, 802.40],
  ["met5", 26.30, 829.60],
  ["met5", 5174.00, 829.60],
  ["met5", 26.30, 856.80],
  ["met5", 5174.00, 856.80],
  ["met5", 26.30, 884.00],
  ["met5", 5174.00, 884.00],
  ["met5", 26.30, 911.20],
  ["met5", 5174.00, 911.20],
  ["met5", 26.30, 938.40],
  ["met5", 5174.00, 938.40],
  ["met5", 26.30, 965.60],
  ["met5", 5174.00, 965.60],
  ["met5", 26.30, 992.80],
  ["met5", 5174.00, 992.80],
  ["met5", 26.30, 1020.00],
  ["met5", 5174.00, 1020.00],
  ["met5", 26.30, 1047.20],
  ["met5", 5174.00, 1047.20],
  ["met5", 26.30, 1074.40],
  ["met5", 5174.00, 1074.40],
  ["met5", 26.30, 1101.60],
  ["met5", 5174.00, 1101.60],
  ["met5", 26.30, 1128.80],
  ["met5", 5174.00, 1128.80],
  ["met5", 26.30, 1156.00],
  ["met5", 5174.00, 1156.00],
  ["met5", 26.30, 1183.20],
  ["met5", 5174.00, 1183.20],
  ["met5", 26.30, 1210.40],
  ["met5", 5174.00, 1210.40],
  ["met5", 26.30, 1237.60],
  ["met5", 5174.00, 1237.60],
  ["met5", 26.30, 1264.80],
  ["met5", 5174.00, 1264.80],
]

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
         "$build/orfs/logs/sky130hd/gesso_tcc/base/5_4_eco.log", "$build/runtime/*",
         "$build/signoff/whole/parasitics/*.spef"]
release = true

[[fault]]
name = "route_drc"
build = "cat tests/faults/route_drc.rpt >> $build/orfs/reports/sky130hd/gesso_tcc/base/5_route_drc.rpt"
command = "make route-check-built BUILD=$build"
says = "FAIL routing drc"
needs = ["$build/orfs/results/sky130hd/gesso_tcc/base/6_final.odb", "$build/orfs/results/sky130hd/gesso_tcc/base/6_final.spef",
         "$build/orfs/logs/sky130hd/gesso_tcc/base/5_4_eco.log", "$build/runtime/*",
         "$build/signoff/whole/parasitics/*.spef"]
release = true

# The planted constraints source the clean ones, which are moved aside for them.
[[fault]]
name = "route_constraints"
build = "mv constraints/func_a.sdc constraints/func_a_clean.sdc && sed 's#constraints/func_a.sdc#constraints/func_a_clean.sdc#' tests/faults/route_func_a.sdc > constraints/func_a.sdc"
command = "make route-check-built BUILD=$build"
says = "FAIL constrained func_a: unconstrained endpoint kick_valid"
needs = ["$build/orfs/results/sky130hd/gesso_tcc/base/6_final.odb", "$build/orfs/results/sky130hd/gesso_tcc/base/6_final.spef",
         "$build/orfs/logs/sky130hd/gesso_tcc/base/5_4_eco.log", "$build/runtime/*",
         "$build/signoff/whole/parasitics/*.spef"]
release = true

[[fault]]
name = "reset_path"
build = "python3 tests/faults/reset_path.py $build/orfs/results/sky130hd/gesso_tcc/base/6_final.v $build/reset_path_fault.v && mv $build/reset_path_fault.v $build/orfs/results/sky130hd/gesso_tcc/base/6_final.v"
command = "make reset-paths BUILD=$build"
says = "PATH u_ring.read_data[0]"
needs = ["$build/orfs/results/sky130hd/gesso_tcc/base/6_final.v"]
release = true

[[fault]]
name = "reset_path_ring"
build = "python3 tests/faults/reset_path.py --ring $build/orfs/results/sky130hd/gesso_tcc/base/6_final.v $build/reset_path_fault.v && mv $build/reset_path_fault.v $build/orfs/results/sky130hd/gesso_tcc/base/6_final.v"
command = "make reset-paths BUILD=$build"
says = "PATH u_ring_regs.clock_select"
needs = ["$build/orfs/results/sky130hd/gesso_tcc/base/6_final.v"]
release = true

# The currents are those of the ir check that make ir-currents runs ahead of the whole run.
[[fault]]
name = "grid_junction_cuts"
build = "python3 tests/faults/grid_junction.py $build/orfs/results/sky130hd/gesso_tcc/base/6_final.def $build/ir_currents/VDD.current.csv $build/grid_fault.def && mv $build/grid_fault.def $build/orfs/results/sky130hd/gesso_tcc/base/6_final.def"
command = "python3 scripts/ir_currents.py --def $build/orfs/results/sky130hd/gesso_tcc/base/6_final.def $build/ir_currents/VDD.current.csv $build/ir_currents/VSS.current.csv"
says = "FAIL current"
needs = ["$build/orfs/results/sky130hd/gesso_tcc/base/6_final.def", "$build/ir_currents/*"]
