source [file join [file dirname [file normalize [info script]]] legalize.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The flow sources this file inside a procedure, and the procedures below share these.
global trunk_y segment trunk_count taps west tap_width

# CLOCK ROOT
# clk_dsp leaves the scan multiplexer in the west strip. Every sink of it (registers, SRAM
# clock pins and both clock gates) moves to one of the trunk taps below.
set root_inst [$block findInst u_clkmux_scan/u_join]
set root_net [[$root_inst findITerm X] getNet]
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} { lappend sinks $iterm }
}
foreach iterm $sinks { $iterm disconnect }

# TRUNK CELLS
# The trunk runs at mid-height, along the read gaps between the SRAM rows, where met3 is
# free. Inverters every 620 um at most keep the edges sharp at the slow corner. Each
# branch of the balanced tree starts with its own inverter at the branch point, so that no
# cell drives two long wires. Every tap sees the same even number of inversions.
set core [$block getCoreArea]
set trunk_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set segment 620.0
set trunk_count 0
proc trunk_cell {master input_net x} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name clk_dsp_trunk_$::trunk_count
  incr ::trunk_count
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output_net [odb::dbNet_create $block $name]
  $output_net setSigType CLOCK
  [$cell findITerm A] connect $input_net
  [$cell findITerm Y] connect $output_net
  $cell setLocation [expr {round($x * $dbu)}] [expr {round($::trunk_y * $dbu)}]
  $cell setPlacementStatus PLACED
  return $output_net
}

# Inverters from x_from toward x_to, one for each segment. The net at x_to is returned.
proc trunk_run {input_net x_from x_to} {
  set count [expr {max(1, int(ceil(abs($x_to - $x_from) / $::segment)))}]
  set step [expr {($x_to - $x_from) / double($count)}]
  set net $input_net
  for {set i 0} {$i < $count} {incr i} {
    set net [trunk_cell sky130_fd_sc_hd__clkinv_16 $net [expr {$x_from + $i * $step}]]
  }
  return $net
}

# TRUNK
# From the multiplexer east to the centre of the core, then a balanced tree of three
# levels to eight taps, one in the middle of each eighth of the length.
set west [expr {[$core xMin] / double($dbu)}]
set east [expr {[$core xMax] / double($dbu)}]
set length [expr {$east - $west}]
set centre [expr {$west + $length / 2}]
set start [expr {[[$root_inst getBBox] xMax] / double($dbu) + 5}]

set root_count [expr {max(1, int(ceil(($centre - $start) / $segment)))}]
set nodes [list [list [trunk_run $root_net $start $centre] $centre $root_count]]
set levels 3
for {set level 1} {$level <= $levels} {incr level} {
  set step [expr {$length / pow(2, $level + 1)}]
  set next {}
  foreach node $nodes {
    lassign $node net x inversions
    foreach side {-1 1} {
      set target [expr {$x + $side * $step}]
      set count [expr {max(1, int(ceil($step / $segment)))}]
      lappend next [list [trunk_run $net $x $target] $target [expr {$inversions + $count}]]
    }
  }
  set nodes $next
}

set taps {}
set index 0
foreach node $nodes {
  lassign $node net x inversions
  set name clk_dsp_tap_$index
  set master [expr {$inversions % 2 ? "sky130_fd_sc_hd__clkinv_16" : "sky130_fd_sc_hd__clkbuf_16"}]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set tap_net [odb::dbNet_create $block $name]
  $tap_net setSigType CLOCK
  [$cell findITerm A] connect $net
  [$cell findITerm [expr {$inversions % 2 ? "Y" : "X"}]] connect $tap_net
  $cell setLocation [expr {round($x * $dbu)}] [expr {round($trunk_y * $dbu)}]
  $cell setPlacementStatus PLACED
  lappend taps $tap_net
  incr index
}
set tap_width [expr {$length / [llength $taps]}]
proc tap_of {x} {
  expr {max(0, min([llength $::taps] - 1, int(($x - $::west) / $::tap_width)))}
}

# TAPS
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  $iterm connect [lindex $taps [tap_of [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]]
}

# CLOCK GATES AT THE LEAVES
# Each clock gate is copied once for every group of up to 40 of its registers in one square
# of 80 um, and each copy stands among its group and drives it directly. The copies are then
# sinks of the tap trees like registers, in place of a leaf buffer, and the gated branches
# need no levels of their own.
set group_size 40
foreach gate_name {u_cg_est/u_cell u_cg_upd/u_cell} {
  set gate [$block findInst $gate_name]
  set gated_net [[$gate findITerm GCLK] getNet]
  set enable_net [[$gate findITerm GATE] getNet]
  set test_net [[$gate findITerm SCE] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set box [[$iterm getInst] getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  set bin [expr {80.0 * $dbu}]
  set bins {}
  foreach load $loads {
    dict lappend bins "[expr {int([lindex $load 1] / $bin)}] [expr {int([lindex $load 2] / $bin)}]" $load
  }
  set groups {}
  foreach key [lsort [dict keys $bins]] {
    set members [lsort -real -index 2 [dict get $bins $key]]
    set count [expr {int(ceil([llength $members] / double($group_size)))}]
    set size [expr {int(ceil([llength $members] / double($count)))}]
    for {set first 0} {$first < [llength $members]} {incr first $size} {
      lappend groups [lrange $members $first [expr {$first + $size - 1}]]
    }
  }
  set copy 0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
    if {$copy == 0} {
      set cell $gate
      set net $gated_net
      [$cell findITerm CLK] disconnect
    } else {
      set cell [odb::dbInst_create $block [$gate getMaster] ${gate_name}_$copy]
      set net [odb::dbNet_create $block ${gate_name}_gclk_$copy]
      [$cell findITerm GATE] connect $enable_net
      [$cell findITerm SCE] connect $test_net
      [$cell findITerm GCLK] connect $net
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
      }
    }
    $net setSigType CLOCK
    [$cell findITerm CLK] connect [lindex $taps [tap_of [expr {$x / $dbu}]]]
    $cell setLocation [expr {round($x)}] [expr {round($y)}]
    $cell setPlacementStatus PLACED
    incr copy
  }
  puts "Clock gate $gate_name: [llength $loads] registers, $copy copies"
}
global_connect

# WIDE RULE
# The trunk nets get twice the width and spacing of met3 and met4.
create_ndr -name clock_trunk -width {met3 *2 met4 *2} -spacing {met3 *2 met4 *2}
assign_ndr -ndr clock_trunk -net [$root_net getName]
set_dont_touch [$root_net getName]
foreach inst [$block getInsts] {
  if {![string match clk_dsp_* [$inst getName]]} continue
  set_dont_touch [$inst getName]
  set net [[$inst getFirstOutput] getNet]
  if {[string match clk_dsp_trunk_* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_dont_touch [$net getName]
  }
}

# SLICES
# The trunk cells join the slice that they stand in before the builder legalizes its own
# cells, or they are pushed out of the pickup slices.
source $::slices_script

# TREE NETS
# The builder works on the taps and the ring clock alone, so that the trunk stays as it is
# placed. The flow reads CTS_ARGS after this hook, so the list is added to it here.
set tree_nets [lmap net $taps { $net getName }]
lappend tree_nets [[[$block findBTerm clk_ring] getNet] getName]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
puts "Clock trunk: [llength $sinks] sinks on [llength $taps] taps, $trunk_count trunk inverters"
