set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN ENABLE TREE
# scan_en reaches every scan flip-flop and both clock gates across the whole length. Its
# loads are split into columns 400 um wide, each fed by one buf_8, and each column into
# groups of 32 by height, each fed by one buf_4 at its centre. Repair then sizes the tree.
proc place_buffer {master name input_net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output_net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output_net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $output_net
}

proc centre {entries index} {
  expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry $index }]] / double([llength $entries])}
}

# The port has a buffer of its own by now; the tree hangs on that buffer's output.
set scan_enable [[$block findBTerm scan_en] getNet]
while {[llength [$scan_enable getITerms]] == 1} {
  set reader [[lindex [$scan_enable getITerms] 0] getInst]
  if {![string match sky130_fd_sc_hd__buf_* [[$reader getMaster] getName]]} break
  set scan_enable [[$reader findITerm X] getNet]
}
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {![$iterm isInputSignal]} continue
  set box [[$iterm getInst] getBBox]
  lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set column_width [expr {400 * $dbu}]
set columns {}
foreach load $loads { dict lappend columns [expr {int([lindex $load 1] / $column_width)}] $load }

set leaves 0
foreach column [lsort -integer [dict keys $columns]] {
  set members [dict get $columns $column]
  set column_net [place_buffer sky130_fd_sc_hd__buf_8 scan_en_column_$column $scan_enable \
    [centre $members 1] [centre $members 2]]
  set members [lsort -real -index 2 $members]
  for {set first 0} {$first < [llength $members]} {incr first 32} {
    set group [lrange $members $first [expr {$first + 31}]]
    set group_net [place_buffer sky130_fd_sc_hd__buf_4 scan_en_group_$leaves $column_net \
      [centre $group 1] [centre $group 2]]
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $group_net
    }
    incr leaves
  }
}
global_connect
puts "Scan enable: [llength $loads] loads, [dict size $columns] columns, $leaves groups"
