kind = "block"
kit = "sky130hd"

cells = 120000                 # size ceiling 1.5 x 120,000, twice the 90,000-cell estimate

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0   # IR analysis assumption at 110 MHz

# CLOCKS
[[timing.clock]]
name = "clk_a"
modes = ["func_a", "func_b", "shift"]
period_ns = 9.09
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_b"
modes = ["func_a", "func_b", "shift"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_ring"
modes = ["func_a", "func_b", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_scan"
modes = ["func_a", "func_b", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# PORTS
[[timing.port]]
name = "dig_*"
modes = ["func_a", "func_b"]
input_ns = [0.5, 3.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10
against = "mean"

[[timing.port]]
name = "kick_*"
modes = ["func_a", "func_b"]
output_ns = [0.0, 3.4]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20
against = "mean"

[[timing.port]]
name = "ring_in_*"
modes = ["func_a", "func_b", "shift"]
input_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20
against = "mean"

[[timing.port]]
name = "ring_out_*"
modes = ["func_a", "func_b", "shift"]
output_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20
against = "mean"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# GOALS
[[goal]]
figure = "bench_throughput_pct"
min = 100

[[goal]]
figure = "bench_latency_cycles"
max = 12

[[goal]]
figure = "bench_switch_count"
min = 20

[[goal]]
figure = "bench_switch_min_phase_ns"
min = 4.545

[[goal]]
figure = "bench_switch_resume_cycles"
max = 64

# OUTLINE
# Fixed at RTL freeze: 5,200 x 1,300 um (4:1), which placement fills to 56%.
[[goal]]
figure = "die_area_um2"
max = 6760000
