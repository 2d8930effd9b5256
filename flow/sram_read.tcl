source [file join [file dirname [file normalize [info script]]] slices.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM READ REGISTERS
# The read word leaves each macro on the edge that faces the read gap, after the falling
# edge, and has half a cycle to its register. The register and the bypass gates before it
# stand in the gap in front of their pin, which global placement keeps free for routing.
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$macro getITerms] {
    if {![string match dout1* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {[$pin yMin] > $middle ? [$box yMax] + 20 * $dbu : [$box yMin] - 25 * $dbu}]

    # Cells from the pin to the register, repair buffers included, at most four levels deep.
    set level [list $net]
    for {set depth 0} {$depth < 4 && [llength $level]} {incr depth} {
      set next {}
      foreach current $level {
        foreach load [$current getITerms] {
          if {![$load isInputSignal]} continue
          set cell [$load getInst]
          if {[[$cell getMaster] isBlock]} continue
          $cell setLocation $x $y
          incr moved
          if {[[$cell getMaster] isSequential]} continue
          set output [[$cell getFirstOutput] getNet]
          if {$output ne "NULL"} { lappend next $output }
        }
      }
      set level $next
    }
  }
}
puts "SRAM read paths: $moved cells moved in front of their pins"
