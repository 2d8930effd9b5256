# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on met1, upright straps on met4 and level straps on met5, which are the block's pins.
# met5 is the kit's top metal, so the chip can feed these straps only at their ends. They
# are 4.8 um wide to hold the drop from the ends to mid-length, which also gives each
# junction with a met4 strap three via4 cuts and keeps every cut within its current limit.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 4.8 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMS
# The met5 straps pass over each macro and drop onto the upright met4 bars of its ring.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells sky130_sram_1kbyte_1rw1r_32x256_8 \
  -halo $::env(FLOOR_SRAM_HALO) -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

# SRAM HALOS
# The core's met4 straps end 0.32 um inside an SRAM halo, and the grid stretches a strap end
# that a met5 strap covers across the whole met5 strap to join them. Under the upper row
# that would join 87 VSS straps to the met5 strap at y = 748.0 um, 5 um into the halo, so
# via4 is blocked in the halos above and below each SRAM. Signals stop at met4, so the
# blockage takes nothing from the router.
set block [ord::get_db_block]
set via4 [[ord::get_db_tech] findLayer via4]
set halo [expr {round($::env(FLOOR_SRAM_HALO) * [$block getDbUnitsPerMicron])}]
foreach inst [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"] {
  set box [[sta::sta_to_db_inst $inst] getBBox]
  set left [expr {[$box xMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  odb::dbObstruction_create $block $via4 $left [expr {[$box yMin] - $halo}] $right [$box yMin]
  odb::dbObstruction_create $block $via4 $left [$box yMax] $right [expr {[$box yMax] + $halo}]
}
