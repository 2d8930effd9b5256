set platform /opt/orfs/flow/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib $::env(GESSO_BUILD)/runtime/sky130_sram_1kbyte_1rw1r_32x256_8.lib

# CORNERS
define_corners slow fast
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $sram_lib

# DESIGN
read_db $::env(DESIGN_DB)
read_sdc $::env(MODE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
puts "before repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area

# SETUP REPAIR
# The flow's own repair step, here with the mode's constraints.
source flow/place_repair.tcl

# LEGALIZATION
# New buffers join the slice that they stand in, as in the flow's placement.
source flow/slices.tcl
detailed_placement
check_placement -verbose

# RESULT
estimate_parasitics -placement
puts "after repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area
write_db $::env(REPAIRED_DB)
