read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SLICE EDGES
set core [$block getCoreArea]
set edges [expr {[$core xMin] / double($dbu)}]
foreach width $::env(FLOOR_SLICES) { lappend edges [expr {[lindex $edges end] + $width}] }
set names {west_strip pickup_0 pickup_1 centre pickup_2 pickup_3 east_strip}
proc slice_at {x} {
  global edges
  for {set index 0} {$index < [llength $edges] - 2} {incr index} {
    if {$x < [lindex $edges [expr {$index + 1}]]} break
  }
  return $index
}

# ROW AREA
# Rows are already cut at the macro halos, so their area is what cells can use.
set row_area [lrepeat 7 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [expr {[$box xMin] / double($dbu)}]
  set high [expr {[$box xMax] / double($dbu)}]
  set height [expr {[$box dy] / double($dbu)}]
  for {set index 0} {$index < 7} {incr index} {
    set overlap [expr {min($high, [lindex $edges [expr {$index + 1}]]) - max($low, [lindex $edges $index])}]
    if {$overlap > 0} { lset row_area $index [expr {[lindex $row_area $index] + $overlap * $height}] }
  }
}

# CELLS BY SLICE AND UNIT
set cell_area [lrepeat 7 0.0]
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set index [slice_at $x]
  lset cell_area $index [expr {[lindex $cell_area $index] + [$box dx] * [$box dy] / double($dbu) / $dbu}]
  set name [string map {\\ {}} [$inst getName]]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
  set region [$inst getRegion]
  dict update units $unit entry {
    dict incr entry count
    dict set entry sum [expr {[dict exists $entry sum] ? [dict get $entry sum] + $x : $x}]
    if {$region ne "NULL"} {
      dict set entry home [$region getName]
      dict incr entry members
      if {[lindex $names $index] ne [$region getName]} { dict incr entry outside }
    }
  }
}

puts "SLICES"
puts [format "%-11s %9s %12s %12s %8s" slice x_um row_area_um2 cell_area_um2 density]
for {set index 0} {$index < 7} {incr index} {
  puts [format "%-11s %4.0f-%-4.0f %12.0f %12.0f %7.1f%%" [lindex $names $index] [lindex $edges $index] \
    [lindex $edges [expr {$index + 1}]] [lindex $row_area $index] [lindex $cell_area $index] \
    [expr {100.0 * [lindex $cell_area $index] / [lindex $row_area $index]}]]
}

puts "UNITS"
puts [format "%-14s %-11s %7s %8s %10s %8s" unit region cells members mean_x_um outside]
foreach unit [lsort [dict keys $units]] {
  set entry [dict merge {home free members 0 outside 0} [dict get $units $unit]]
  if {[dict get $entry count] < 20} continue
  puts [format "%-14s %-11s %7d %8d %10.0f %8d" $unit [dict get $entry home] [dict get $entry count] \
    [dict get $entry members] [expr {[dict get $entry sum] / [dict get $entry count]}] [dict get $entry outside]]
}
