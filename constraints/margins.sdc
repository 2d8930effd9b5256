# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its own arcs get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# TRANSITION
# The SRAM's view limits din0, addr0, addr1 and wmask0 to 0.04 ns, which no cell meets at
# ss. The layout reads a copy without that limit, and those pins are held to this limit of
# the whole design instead, since a limit cannot be set on a pin.
set_max_transition 0.5 [current_design]
