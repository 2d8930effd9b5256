set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SLICE EDGES
set core [$block getCoreArea]
set edges [expr {[$core xMin] / double($dbu)}]
foreach width $::env(FLOOR_SLICES) { lappend edges [expr {[lindex $edges end] + $width}] }

# UNITS
# The units of each pickup, the west strip and the east strip are held inside their slice.
# The centre units stay free, except the weight and multipliers of each pickup in u_sumw,
# which are held beside the delay line that feeds them.
#               slice name   units
set slices {
  {0 west_strip {u_ring u_ring_regs u_rst_dsp u_rst_node u_rst_set u_sel_sync u_clkmux_func u_clkmux_scan}}
  {1 pickup_0   {u_cap_p0 u_dly_d0 u_dly_s0 u_fir_d0 u_sumw/g_pickup[0]}}
  {2 pickup_1   {u_cap_p1 u_dly_d1 u_dly_s1 u_fir_d1 u_sumw/g_pickup[1]}}
  {4 pickup_2   {u_cap_p2 u_dly_d2 u_dly_s2 u_fir_d2 u_sumw/g_pickup[2]}}
  {5 pickup_3   {u_cap_p3 u_dly_d3 u_dly_s3 u_fir_d3 u_sumw/g_pickup[3]}}
  {6 east_strip {u_cap_mon}}
}

# The database escapes the divider of flat names. A unit is the part before the first
# divider, and a generate block inside it adds the next part up to its dot
# (u_sumw/g_pickup[0] for u_sumw/g_pickup[0].u_mul_i/...).
set slice_of {}
foreach slice $slices {
  lassign $slice index name units
  foreach unit $units { dict set slice_of $unit $name }
}

# WEST HALF SUM
# The hop registers of pickups 0 and 1 in u_comb, their adder and the west half sum are held
# in the slice of pickup 1. Only the registered half sum (61 bits) then crosses the read gap
# of the west estimator column, where both filter outputs (118 bits) overflowed it. The cells
# are found backwards from the half sum registers, through D pins and logic, up to the first
# cell outside u_comb.
set held {}
set work {}
foreach inst [$block getInsts] {
  if {[string match {u_comb/west_*} [string map {\\ {}} [$inst getName]]]} { lappend work $inst }
}
while {[llength $work] > 0} {
  set inst [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[dict exists $held [$inst getName]]} continue
  dict set held [$inst getName] pickup_1
  set sequential [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {$sequential && [[$iterm getMTerm] getName] ne "D"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      if {[string match {u_comb/*} [string map {\\ {}} [[$driver getInst] getName]]]} {
        lappend work [$driver getInst]
      }
    }
  }
}
puts "West half sum: [dict size $held] cells held in pickup_1"

# REGIONS
set regions {}
foreach slice $slices {
  lassign $slice index name units
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round([lindex $edges $index] * $dbu)}] [$core yMin] \
      [expr {round([lindex $edges [expr {$index + 1}]] * $dbu)}] [$core yMax]
  }
  dict set regions $name $region
}

# MEMBERS
# The placers keep every cell that is not a member out of a region, whatever its type. So
# the units are members of their own slice, and each other placed cell (a repair or tree
# buffer) becomes a member of the slice where it stands, before every legalization. A
# buffer on a wire out of a slice is then neither pulled back into the slice of its
# driver nor pushed out of the slice that it stands in.
set spans {}
foreach slice $slices {
  lassign $slice index name units
  lappend spans [list [expr {round([lindex $edges $index] * $dbu)}] \
    [expr {round([lindex $edges [expr {$index + 1}]] * $dbu)}] [dict get $regions $name]]
}
set counts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set parts [split [string map {\\ {}} [$inst getName]] /]
  set unit [lindex $parts 0]
  set block_unit $unit/[lindex [split [lindex $parts 1] .] 0]
  if {[dict exists $held [$inst getName]]} {
    set wanted [dict get $regions [dict get $held [$inst getName]]]
  } elseif {[dict exists $slice_of $block_unit]} {
    set wanted [dict get $regions [dict get $slice_of $block_unit]]
  } elseif {[dict exists $slice_of $unit]} {
    set wanted [dict get $regions [dict get $slice_of $unit]]
  } elseif {[$inst isPlaced]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set wanted NULL
    foreach span $spans {
      if {$x >= [lindex $span 0] && $x < [lindex $span 1]} { set wanted [lindex $span 2] }
    }
  } else {
    set wanted NULL
  }
  set region [$inst getRegion]
  if {$region ne $wanted} {
    if {$region ne "NULL"} { $region removeInst $inst }
    if {$wanted ne "NULL"} { $wanted addInst $inst }
  }
  if {$wanted ne "NULL"} { dict incr counts [$wanted getName] }
}
foreach slice $slices {
  lassign $slice index name units
  puts [format "Slice %s: x %.1f to %.1f um, %d cells" $name [lindex $edges $index] \
    [lindex $edges [expr {$index + 1}]] [dict get $counts $name]]
}
