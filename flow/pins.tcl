set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Pins of a list are spread evenly over one stretch of an edge, in list order (west to
# east along the long edges, south to north along the west edge).
proc spread_pins {pins edge from to} {
  set block [ord::get_db_block]
  set top [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
  set layer [expr {$edge eq "west" ? "met3" : "met2"}]
  set step [expr {($to - $from) / double([llength $pins])}]
  set position [expr {$from + $step / 2}]
  foreach pin $pins {
    switch $edge {
      south { set location [list $position 0] }
      north { set location [list $position $top] }
      west { set location [list 0 $position] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size {0.3 2.0} -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

proc plate_pins {prefix} {
  concat [bus ${prefix}_a_i 10] [bus ${prefix}_a_q 10] ${prefix}_a_valid \
    [bus ${prefix}_b_i 10] [bus ${prefix}_b_q 10] ${prefix}_b_valid
}

# SLICE EDGES
set edges [expr {[lindex $::env(CORE_AREA) 0]}]
foreach width $::env(FLOOR_SLICES) { lappend edges [expr {[lindex $edges end] + $width}] }

# DIGITIZER
# Each pickup's plates lie under its own slice, in pickup order; the monitor lies under the east strip.
foreach pickup {p0 p1 p2 p3} slice {1 2 4 5} {
  spread_pins [plate_pins dig_$pickup] south [lindex $edges $slice] [lindex $edges [expr {$slice + 1}]]
}
spread_pins [plate_pins dig_m] south [lindex $edges 6] [lindex $edges 7]

# KICKER
# 25 pins at 10 um, centred on the middle of the long edge.
set kicker [concat [bus kick_i 12] [bus kick_q 12] kick_valid]
set half [expr {[llength $kicker] * 10.0 / 2}]
spread_pins $kicker north [expr {$die_width / 2 - $half}] [expr {$die_width / 2 + $half}]

# CLOCKS, RESETS, RING AND SCAN
# The clocks sit at mid-height, beside the clock multiplexers; scan pins pair each chain's
# input with its output.
set scan {}
for {set chain 0} {$chain < 8} {incr chain} { lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]" }
set west [concat $scan scan_mode scan_en [bus ring_in_data 8] ring_in_valid rst_ring_n clk_ring \
  clk_scan clk_a clk_b rst_n ring_out_valid [bus ring_out_data 8]]
set half [expr {[llength $west] * 8.0 / 2}]
spread_pins $west west [expr {$die_height / 2 - $half}] [expr {$die_height / 2 + $half}]
