set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The slow corner comes first and sets the units; the SRAM's view comes last.
read_liberty $::env(SYNTH_SLOW_LIB)
read_liberty $::env(SYNTH_SRAM_LIB)
# Scan flip-flops are swapped in by the layout, so synthesis must use none, and no
# flip-flop without a scan twin.
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*}

# Wires come from the technology LEF, not from the library's wire load model.
read_lef $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_CELL_LEF)
read_lef $::env(SYNTH_SRAM_LEF)

# DESIGN
# Registers keep their names and values, so sign-off can pair them with the RTL.
set_flatten_separator /
set_reset_inputs {rst_n rst_ring_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across
set_tie_cells -per_port -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
read_rtl -top gesso_tcc {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
# The inner stages guide the equivalence check and leave the netlist as it is. With
# SYNTH_LIKE, the operators are built as the run that wrote that choices file built them,
# so that a small change of the RTL gives a netlist that an ECO can bring a layout to.
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} { set like [list -like $::env(SYNTH_LIKE)] }
synthesize -stages $::env(SYNTH_STAGES) {*}$like

# REPORTS
report_results > $out/results.txt
report_choices > $out/choices.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist -flat -paths $out/gesso_tcc.v
write_register_record -flat $out/registers.tsv
