set platform /opt/orfs/flow/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(DESIGN_DEF)

# Cells, macros and blockages only: no rows, tracks, supply straps or taps.
set options {}
foreach control {"Rows/*" "Tracks/Pref" "Tracks/Non Pref" "Nets/Power" "Nets/Ground" "Layers/*"
    "Instances/Physical/*" "Misc/Instances/Names" "Misc/Instances/Pins"} {
  lappend options -display_option [list $control false]
}
save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400}] {*}$options $::env(PICTURE)
