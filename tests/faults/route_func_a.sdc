# deliberate test bug: a false path names a register that the netlist lacks, and kick_valid loses its output delay
source constraints/func_a.sdc

set_false_path -to [get_pins {u_comb/kick_ready_q$_DFF_PP0_/D}]
unset_output_delay -clock clk_a [get_ports kick_valid]
