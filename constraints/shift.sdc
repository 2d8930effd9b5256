set dsp_clock clk_scan
source constraints/clocks.sdc

# MODE
set_case_analysis 1 [get_ports scan_mode] ;# scan: clk_scan selected, reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en] ;# shift: scan flip-flops take their scan input, clock gates held open
set_case_analysis 0 [get_pins u_clkmux_scan/u_join/A1] ;# shift: leg 0 (function clock) is off (the select synchronizer stops a port constant)
set_case_analysis 1 [get_pins u_clkmux_scan/u_join/B1] ;# shift: leg 1 passes clk_scan to the data path

source constraints/ports.sdc
source constraints/crossings.sdc
source constraints/margins.sdc

# DIGITIZER AND KICKER PORTS
# Every port keeps its delay in every mode. While shifting, the port registers take their
# scan input, so the digitizer and kicker paths are cut in both directions.
set_false_path -from [get_ports dig_*] ;# the digitizer port registers shift through their scan input
set_false_path -to [get_ports kick_*] ;# the kicker is not sampled while shifting
