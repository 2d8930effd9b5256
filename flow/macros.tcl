set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel $::env(FLOOR_SRAM_CHANNEL)
set gap $::env(FLOOR_SRAM_GAP)

# SLICE EDGES
set edges [lindex $::env(CORE_AREA) 0]
foreach width $::env(FLOOR_SLICES) { lappend edges [expr {[lindex $edges end] + $width}] }
set core_bottom [lindex $::env(CORE_AREA) 1]
set core_top [lindex $::env(CORE_AREA) 3]

# SRAM COLUMNS
# Each column holds two macros. The lower one faces its write port south and the upper one,
# mirrored, faces its write port north, so both read ports face the gap between them.
# Columns on the west side of their slice keep the read address pins (east edge) towards
# the logic to their east; columns on the east side are mirrored so that those pins face west.
set macro_master [[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

#                slice side lower                    upper
set columns {
  {1 west u_dly_s0/u_sram/u_macro u_dly_d0/u_sram/u_macro}
  {2 west u_dly_s1/u_sram/u_macro u_dly_d1/u_sram/u_macro}
  {3 west u_est/u_snap0/u_macro u_est/u_snap1/u_macro}
  {3 east u_est/u_acc_re/u_macro u_est/u_acc_im/u_macro}
  {4 east u_dly_s2/u_sram/u_macro u_dly_d2/u_sram/u_macro}
  {5 east u_dly_s3/u_sram/u_macro u_dly_d3/u_sram/u_macro}
}

# The column is centred in height. Each top edge is moved to 0.8 um above a multiple of
# 6.9 um, where SRAM columns were seen to route; the upper macro moves up so that the gap
# stays at least as wide as asked.
proc grid_top {top round} {
  set steps [expr {($top - 0.8) / 6.9}]
  set steps [expr {$round eq "up" ? ceil($steps) : round($steps)}]
  return [expr {round(($steps * 6.9 + 0.8) * 200) / 200.0}]
}
set lower_y [expr {($core_bottom + $core_top) / 2.0 - $macro_height - $gap / 2.0}]
set lower_top [grid_top [expr {$lower_y + $macro_height}] nearest]
set lower_y [expr {$lower_top - $macro_height}]
set upper_top [grid_top [expr {$lower_top + $gap + $macro_height}] up]
set upper_y [expr {$upper_top - $macro_height}]

foreach column $columns {
  lassign $column slice side lower upper
  if {$side eq "west"} {
    set x [expr {[lindex $edges $slice] + $channel}]
    set orient {R0 MX}
  } else {
    set x [expr {[lindex $edges [expr {$slice + 1}]] - $channel - $macro_width}]
    set orient {MY R180}
  }
  set x [expr {round($x * 200) / 200.0}]
  place_macro -macro_name $lower -location [list $x $lower_y] -orientation [lindex $orient 0] -exact
  place_macro -macro_name $upper -location [list $x $upper_y] -orientation [lindex $orient 1] -exact

  # CHANNELS
  # Soft blockages keep the placer out of the read gap and the control channels on both
  # sides, which otherwise fill with logic and crowd the routes at their mouths.
  set left [expr {round(($x - $channel) * $dbu)}]
  set right [expr {round(($x + $macro_width + $channel) * $dbu)}]
  set bottom [expr {round($lower_y * $dbu)}]
  set top [expr {round($upper_top * $dbu)}]
  foreach box [list \
      [list $left [expr {round($lower_top * $dbu)}] $right [expr {round($upper_y * $dbu)}]] \
      [list $left $bottom [expr {round($x * $dbu)}] $top] \
      [list [expr {round(($x + $macro_width) * $dbu)}] $bottom $right $top]] {
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setSoft
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "SRAM %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
