# A placed or routed layout of the flow at ss, with the flow's constraints, wire values and
# global routing layers: the common start of the global route reports.
set platform /opt/orfs/flow/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(GESSO_BUILD)/runtime/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_db $::env(DESIGN_DB)
read_sdc constraints/flow.sdc
source $platform/setRC.tcl
source flow/route_layers.tcl
