# PIN CLOCKS
create_clock -name clk_a -period 9.09 [get_ports clk_a]
create_clock -name clk_b -period 12.5 [get_ports clk_b]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]

# UNCERTAINTY
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
