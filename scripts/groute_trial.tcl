# Global route trials on the repaired layout of the route stage (5_1_grt.odb), for the
# record of the overflow after repair (runs/route_congestion.rst). It changes nothing in
# the flow. GROUTE_ADJUST replaces the flow's layer adjustments ("met1 0.2 met2 0.2 ..."),
# GROUTE_ITERATIONS sets the limit of congestion rounds, and SPREAD_ROUNDS runs rounds of
# cell spreading after the route: every cell within one gcell of an overflowing gcell
# edge gets a free site on each side, is legalized, and its nets are routed again.
source scripts/read_route_layout.tcl
source flow/legalize.tcl

set adjust [expr {[info exists ::env(GROUTE_ADJUST)] ? $::env(GROUTE_ADJUST) : ""}]
foreach {layer share} $adjust { set_global_routing_layer_adjustment $layer $share }
set iterations [expr {[info exists ::env(GROUTE_ITERATIONS)] ? $::env(GROUTE_ITERATIONS) : 30}]
set rounds [expr {[info exists ::env(SPREAD_ROUNDS)] ? $::env(SPREAD_ROUNDS) : 0}]
set report $::env(CONGESTION_REPORT)
file delete -force $report

proc overflow_of {report} {
  set edges 0
  set tracks 0
  if {[file exists $report]} {
    set f [open $report]
    set text [read $f]
    close $f
    foreach {- over} [regexp -all -inline {congestion:(\d+)} $text] {
      incr edges
      incr tracks $over
    }
  }
  return [list $edges $tracks]
}

proc overflow_gcells {report} {
  set boxes {}
  if {![file exists $report]} { return $boxes }
  set f [open $report]
  set text [read $f]
  close $f
  foreach {- x0 y0 x1 y1} [regexp -all -inline \
      {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  return $boxes
}

global_route -congestion_iterations $iterations -congestion_report_file $report
lassign [overflow_of $report] edges tracks
puts [format "TRIAL adjust {%s} iterations %d: %d tracks over on %d gcell edges" $adjust $iterations $tracks $edges]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gcell [expr {round(6.9 * $dbu)}]
for {set round 1} {$round <= $rounds} {incr round} {
  set hot {}
  foreach box [overflow_gcells $report] {
    lassign $box x0 y0 x1 y1
    for {set cx [expr {int(round($x0 * $dbu) / $gcell) - 1}]} {$cx <= int(round($x1 * $dbu) / $gcell)} {incr cx} {
      for {set cy [expr {int(round($y0 * $dbu) / $gcell) - 1}]} {$cy <= int(round($y1 * $dbu) / $gcell)} {incr cy} {
        dict set hot $cx,$cy 1
      }
    }
  }
  set insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed] || ![$inst isPlaced]} continue
    if {[$inst isDoNotTouch]} continue
    set box [$inst getBBox]
    set key [expr {([$box xMin] + [$box xMax]) / 2 / $gcell}],[expr {([$box yMin] + [$box yMax]) / 2 / $gcell}]
    if {[dict exists $hot $key]} { lappend insts $inst }
  }
  if {[llength $insts] == 0} break
  set_placement_padding -instances $insts -left 1 -right 1
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report
  lassign [overflow_of $report] edges tracks
  puts [format "SPREAD round %d: %d cells padded, %d tracks over on %d gcell edges" \
    $round [llength $insts] $tracks $edges]
}
