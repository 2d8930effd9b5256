set platform /opt/orfs/flow/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib $::env(GESSO_BUILD)/runtime/sky130_sram_1kbyte_1rw1r_32x256_8.lib

# CORNERS
define_corners slow fast
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $sram_lib

# DESIGN
read_db $::env(DESIGN_DB)
read_sdc $::env(MODE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# REPORTS
# Setup binds at the slow corner and hold at the fast one.
puts "mode [file rootname [file tail $::env(MODE_SDC)]]"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators

# FAILING ENDS
# One line per register or port, with its start point and where the time goes.
report_failing_paths -format tsv -file $::env(FAILING_PATHS)

# PATH CLASSES
# Failing ends grouped by check, start unit and end unit, the worst first.
proc unit_of {pin} {
  set parts [split $pin /]
  if {[llength $parts] < 2} { return "port" }
  return [lindex $parts 0]
}
set classes {}
set failing [open $::env(FAILING_PATHS)]
gets $failing header
set columns [split $header \t]
while {[gets $failing line] >= 0} {
  set row [dict create {*}[concat {*}[lmap column $columns value [split $line \t] { list $column $value }]]]
  set key [list [dict get $row check] [unit_of [dict get $row start]] [unit_of [dict get $row end]]]
  set slack [dict get $row slack]
  if {![dict exists $classes $key]} { dict set classes $key [list 0 $slack 0.0 0.0] }
  lassign [dict get $classes $key] count worst buffer wire
  dict set classes $key [list [incr count] [expr {min($worst, $slack)}] \
    [expr {max($buffer, [dict get $row buffer])}] [expr {max($wire, [dict get $row wire])}]]
}
close $failing
puts "PATH CLASSES"
puts [format "%-9s %-14s %-14s %6s %10s %10s %10s" check start end ends worst_ps buffer_ps wire_ps]
foreach key [lsort -command {apply {{a b} { upvar classes classes
    expr {[lindex [dict get $classes $a] 1] < [lindex [dict get $classes $b] 1] ? -1 : 1} }}} [dict keys $classes]] {
  lassign [dict get $classes $key] count worst buffer wire
  puts [format "%-9s %-14s %-14s %6d %10.0f %10.0f %10.0f" {*}$key $count $worst $buffer $wire]
}
