set dsp_clock clk_a
source constraints/clocks.sdc

# MODE
set_case_analysis 0 [get_ports scan_mode] ;# function mode: scan multiplexer on its function leg, reset synchronizers in use
set_case_analysis 0 [get_ports scan_en] ;# function mode: scan flip-flops take their data input, clock gates follow their enables
set_case_analysis 1 [get_pins u_clkmux_func/u_join/A1] ;# setting A: leg 0 passes clk_a (the select synchronizer stops a port constant)
set_case_analysis 0 [get_pins u_clkmux_func/u_join/B1] ;# setting A: leg 1 (clk_b) is off
set_case_analysis 1 [get_pins u_clkmux_scan/u_join/A1] ;# function mode: leg 0 passes the function clock to the data path
set_case_analysis 0 [get_pins u_clkmux_scan/u_join/B1] ;# function mode: leg 1 (clk_scan) is off

source constraints/ports.sdc
source constraints/crossings.sdc
source constraints/margins.sdc

# SCAN PORTS
# Every port keeps its delay in every mode, so that none is left unconstrained. With scan_en
# at 0 the scan ports are not used, and their paths are cut in both directions.
set_false_path -from [get_ports scan_in*] ;# scan_in reaches only scan inputs, which scan_en at 0 does not select
set_false_path -to [get_ports scan_out*] ;# scan_out is sampled only while shifting
