source scripts/read_route_layout.tcl

# ROUTE
pin_access
global_route -congestion_report_file $::env(CONGESTION_REPORT) -allow_congestion -verbose
if {[info exists ::env(ROUTED_DB)]} { write_db $::env(ROUTED_DB) }

# CONGESTION BY AREA
# Each overflowing gcell of the report is put in the SRAM area that holds its centre: the
# read gap of a column, the control channel on either side, the strips south and north
# of the columns, or the logic between the columns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [expr {($::env(FLOOR_SRAM_CHANNEL) + $::env(FLOOR_SRAM_HALO)) * $dbu}]
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend columns [$box xMin] [list [$box xMax] [$box yMin] [$box yMax]]
}
set column_boxes {}
foreach x [dict keys $columns] {
  set macros [lsort -integer -index 1 [dict get $columns $x]]
  lassign [lindex $macros 0] right low_bottom low_top
  lassign [lindex $macros end] right high_bottom high_top
  lappend column_boxes [list $x $right $low_bottom $low_top $high_bottom $high_top]
}
proc area_of {x y} {
  global column_boxes channel
  set south [lindex $column_boxes 0 2]
  set north [lindex $column_boxes 0 5]
  if {$y < $south} { return strip_south }
  if {$y > $north} { return strip_north }
  foreach column $column_boxes {
    lassign $column left right low_bottom low_top high_bottom high_top
    if {$x >= $left && $x <= $right && $y > $low_top && $y < $high_bottom} { return read_gap }
    if {$x >= $left - $channel && $x < $left} { return channel_west }
    if {$x > $right && $x <= $right + $channel} { return channel_east }
  }
  return logic
}
set counts {}
set report [open $::env(CONGESTION_REPORT)]
while {[gets $report line] >= 0} {
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} continue
  dict incr counts [area_of [expr {($x0 + $x1) / 2.0 * $dbu}] [expr {($y0 + $y1) / 2.0 * $dbu}]]
}
close $report
puts "CONGESTION BY AREA"
foreach area {read_gap channel_west channel_east strip_south strip_north logic} {
  puts [format "%-13s %6d" $area [expr {[dict exists $counts $area] ? [dict get $counts $area] : 0}]]
}
