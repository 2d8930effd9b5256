# HOLD PADS
# Each instance of ECO_HOLD_PADS (instance=cell) takes the named cell of the same function,
# and moves to the nearest free sites if the new cell does not fit where it stands. Its nets
# are wired again by the detailed route that follows. Filler cells are out at this point.
set pad_block [ord::get_db_block]
foreach pad $::env(ECO_HOLD_PADS) {
  lassign [split $pad =] pad_name pad_cell
  set pad_inst [$pad_block findInst $pad_name]
  if {$pad_inst eq "NULL"} { error "hold pad: no instance $pad_name" }
  set old_cell [[$pad_inst getMaster] getName]
  set kept [$pad_inst isDoNotTouch]
  $pad_inst setDoNotTouch 0
  set box [$pad_inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  global_route -start_incremental
  replace_cell $pad_name $pad_cell
  set width [[$pad_inst getMaster] getWidth]

  # nearest free sites within 20 um, its own place first
  set reach [ord::microns_to_dbu 20]
  set best {}
  foreach row [$pad_block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] > $center_y + $reach || [$row_box yMax] < $center_y - $reach} { continue }
    set site [[$row getSite] getWidth]
    set taken {}
    foreach inst [$pad_block getInsts] {
      if {$inst eq $pad_inst} { continue }
      set other [$inst getBBox]
      if {[$other yMax] <= [$row_box yMin] || [$other yMin] >= [$row_box yMax]} { continue }
      if {[$other xMax] < $center_x - $reach - $width || [$other xMin] > $center_x + $reach + $width} { continue }
      lappend taken [list [$other xMin] [$other xMax]]
    }
    set start [expr {[$row_box xMin] + (($center_x - $reach - [$row_box xMin]) / $site) * $site}]
    for {set x $start} {$x <= $center_x + $reach} {incr x $site} {
      if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} { continue }
      set free 1
      foreach span $taken {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set free 0; break }
      }
      if {!$free} { continue }
      set distance [expr {abs($x + $width / 2 - $center_x) + abs(([$row_box yMin] + [$row_box yMax]) / 2 - $center_y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $x [$row_box yMin] [$row getOrient]]
      }
    }
  }
  if {$best eq {}} { error "hold pad: no free sites for $pad_name within 20 um" }
  lassign $best distance x y orient
  $pad_inst setOrient $orient
  $pad_inst setLocation $x $y
  foreach term [$pad_inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [lsearch {POWER GROUND} [$net getSigType]] >= 0} { continue }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  $pad_inst setDoNotTouch $kept
  puts "Hold pad: $pad_name $old_cell to $pad_cell at $x $y, [format %.2f [expr {$distance / 1000.0}]] um from its place"
}
