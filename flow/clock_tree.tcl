source [file join [file dirname [file normalize [info script]]] legalize.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
# The flow sources this file inside a procedure, and the procedures below share these.
global tree_count tree_cells tree_nets keep_out core_box tap_depth column_depth tap_master leaf_inverting \
  branch_stages branch_masters

# CLOCK ROOT
# clk_dsp leaves the scan multiplexer. Every sink of it (registers, SRAM clock pins and the
# clock gates) is taken off the net and hung on the tree below.
set root_inst [$block findInst u_clkmux_scan/u_join]
set root_net [[$root_inst findITerm X] getNet]
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} { lappend sinks $iterm }
}
foreach iterm $sinks { $iterm disconnect }

# MULTIPLEXERS AT THE PINS
# Both multiplexers and their enable flip-flops move beside the clock pins, so that the
# pin nets stay short and the ports' drivers see a light load.
set pin_box [[lindex [[$block findBTerm clk_a] getBPins] 0] getBBox]
set mux_x [expr {[$core xMin] + 2 * $dbu}]
set mux_y [expr {[$pin_box yMin] - 10 * $dbu}]
set offset 0
foreach inst [$block getInsts] {
  if {![string match u_clkmux_* [$inst getName]]} continue
  $inst setLocation [expr {$mux_x + $offset}] $mux_y
  $inst setPlacementStatus PLACED
  incr offset [[$inst getMaster] getWidth]
}

# PIN CLOCKS
# Each clock pin drives its multiplexer's join cell directly and the two enable flip-flops
# of its leg through a buffer of its own, so that no register hangs on the pin net.
foreach port {clk_a clk_b clk_scan} {
  set net [[$block findBTerm $port] getNet]
  set flop_pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} { lappend flop_pins $iterm }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2] ${port}_leg_buffer]
  set leg_net [odb::dbNet_create $block ${port}_leg]
  $leg_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leg_net
  foreach iterm $flop_pins {
    $iterm disconnect
    $iterm connect $leg_net
  }
  set box [[[lindex $flop_pins 0] getInst] getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMin] - 2720}]
  $buffer setPlacementStatus PLACED
}

# KEEP-OUTS
# Tree cells never stand on an SRAM or in its halo; a point inside one moves to the nearest
# edge.
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set keep_out {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {12 * $dbu}]
  lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc legal_point {x y} {
  lassign $::core_box x_low y_low x_high y_high
  set x [expr {min(max($x, $x_low + 2000), $x_high - 12000)}]
  set y [expr {min(max($y, $y_low + 2000), $y_high - 4000)}]
  foreach box $::keep_out {
    lassign $box left bottom right top
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set moves [list [list [expr {$x - $left}] [expr {$left - 12000}] $y] \
      [list [expr {$right - $x}] $right $y] \
      [list [expr {$y - $bottom}] $x [expr {$bottom - 4000}]] \
      [list [expr {$top - $y}] $x $top]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}

# TREE CELLS
# A cell is named clk_dsp_<role>_<n> and its output net clk_dsp_<role>_<n>_out, so that no
# cell and net share a name in the written netlist.
set tree_count 0
set tree_cells {}
set tree_nets {}
proc tree_cell {master role input_net x y} {
  set block [ord::get_db_block]
  set name clk_dsp_${role}_$::tree_count
  incr ::tree_count
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] $name]
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  if {$input_net ne ""} { [$cell findITerm A] connect $input_net }
  [$cell findITerm [expr {[string match clkinv* $master] ? "Y" : "X"}]] connect $output_net
  $cell setLocation {*}[legal_point $x $y]
  $cell setPlacementStatus PLACED
  lappend ::tree_cells $cell
  lappend ::tree_nets $output_net
  return $cell
}

# SINK POSITIONS
# An SRAM clock pin loads its net like four flip-flops.
proc iterm_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc sink_weight {iterm} {
  expr {[[[$iterm getInst] getMaster] isBlock] ? 4 : 1}
}

# BISECTION
# Items are {x y weight payload}. A group is cut across its longer side at the weighted
# median until no part weighs more than the limit, or into 2^depth parts of equal weight.
proc bisect_to_limit {items limit span} {
  set total [tcl::mathop::+ 0 {*}[lmap item $items { lindex $item 2 }]]
  if {($total <= $limit && [extent $items] <= $span) || [llength $items] < 2} { return [list $items] }
  lassign [halves $items] low high
  concat [bisect_to_limit $low $limit $span] [bisect_to_limit $high $limit $span]
}
proc extent {items} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
proc bisect_to_depth {items depth} {
  if {$depth == 0} { return $items }
  lassign [halves $items] low high
  list [bisect_to_depth $low [expr {$depth - 1}]] [bisect_to_depth $high [expr {$depth - 1}]]
}
proc halves {items} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set total [tcl::mathop::+ 0 {*}[lmap item $sorted { lindex $item 2 }]]
  set sum 0
  set cut 0
  foreach item $sorted {
    incr cut
    set sum [expr {$sum + [lindex $item 2]}]
    if {2 * $sum >= $total} break
  }
  set cut [expr {min($cut, [llength $sorted] - 1)}]
  list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]
}
proc centroid {items} {
  set total [tcl::mathop::+ 0 {*}[lmap item $items { lindex $item 2 }]]
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0] * [lindex $item 2]}]
    set y [expr {$y + [lindex $item 1] * [lindex $item 2]}]
  }
  list [expr {$x / $total}] [expr {$y / $total}]
}

# LEAVES
# Free sinks are cut into compact groups (CLOCK_LEAF_LIMIT flip-flop loads within
# CLOCK_LEAF_SPAN um of half-perimeter), each driven by a leaf cell (CLOCK_LEAF_MASTER) at its
# centre. Each clock gate is copied once for every smaller group of its own sinks
# (CLOCK_GATE_LIMIT within CLOCK_GATE_SPAN um), for its weaker output.
set leaf_limit $::env(CLOCK_LEAF_LIMIT)
set leaf_span [expr {$::env(CLOCK_LEAF_SPAN) * $dbu}]
set gate_limit $::env(CLOCK_GATE_LIMIT)
set gate_span [expr {$::env(CLOCK_GATE_SPAN) * $dbu}]
# Every clock gate on clk_dsp is found among the sinks by its cell.
set gated {}
foreach iterm $sinks {
  set gate [$iterm getInst]
  if {![string match *dlclkp* [[$gate getMaster] getName]]} continue
  set gate_name [$gate getName]
  set gated_net [[$gate findITerm GCLK] getNet]
  set items {}
  foreach gated_pin [$gated_net getITerms] {
    if {[$gated_pin getIoType] ne "INPUT"} continue
    lappend items [list {*}[iterm_point $gated_pin] [sink_weight $gated_pin] $gated_pin]
  }
  dict set gated $gate_name $items
}

set leaves {}
set free {}
foreach iterm $sinks {
  if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} continue
  lappend free [list {*}[iterm_point $iterm] [sink_weight $iterm] $iterm]
}
foreach group [bisect_to_limit $free $leaf_limit $leaf_span] {
  set cell [tree_cell $::env(CLOCK_LEAF_MASTER) leaf "" {*}[centroid $group]]
  set net [[$cell getFirstOutput] getNet]
  foreach item $group { [lindex $item 3] connect $net }
  lappend leaves [list {*}[centroid $group] 1 [$cell findITerm A]]
}

set gate_leaves {}
dict for {gate_name items} $gated {
  set gate [$block findInst $gate_name]
  set gated_net [[$gate findITerm GCLK] getNet]
  set enable_net [[$gate findITerm GATE] getNet]
  set test_net [[$gate findITerm SCE] getNet]
  [$gate findITerm CLK] disconnect
  set copy 0
  foreach group [bisect_to_limit $items $gate_limit $gate_span] {
    if {$copy == 0} {
      set cell $gate
      set net $gated_net
    } else {
      set cell [odb::dbInst_create $block [$gate getMaster] ${gate_name}_$copy]
      set net [odb::dbNet_create $block ${gate_name}_gclk_$copy]
      [$cell findITerm GATE] connect $enable_net
      [$cell findITerm SCE] connect $test_net
      [$cell findITerm GCLK] connect $net
      foreach item $group {
        [lindex $item 3] disconnect
        [lindex $item 3] connect $net
      }
    }
    $net setSigType CLOCK
    $cell setLocation {*}[legal_point {*}[centroid $group]]
    $cell setPlacementStatus PLACED
    lappend tree_nets $net
    lappend gate_leaves [list {*}[centroid $group] 1 [$cell findITerm CLK]]
    incr copy
  }
  puts "Clock gate $gate_name: [llength $items] sinks, $copy copies"
}

# GATE COPIES AMONG THE LEAVES
# The copies are cut into groups with the leaves. Where the leaves are inverters, a clock
# gate, which does not invert, needs a clock one inversion earlier: its copy then hangs on
# the net into its column beside the column driver (see build_column), and the balance
# step pads it to the leaves' time.
set leaf_inverting [string match clkinv* $::env(CLOCK_LEAF_MASTER)]
if {$leaf_inverting && $::env(CLOCK_COLUMN_DEPTH) != $::env(CLOCK_TAP_DEPTH)} {
  error "inverting leaves need columns at the depth of the taps"
}
lappend leaves {*}$gate_leaves

# BRANCHES
# The leaves are cut at the median into 2^CLOCK_TAP_DEPTH groups of equal count. Above them,
# CLOCK_COLUMN_DEPTH levels of the cut are branches that each start with an inverter at the
# branch point, and each node at that depth gets a column driver at the centre of its
# leaves, which drives the taps below it, or the leaves themselves where the column depth is
# the tap depth. Every sub-tree of one level therefore drives the same number of leaves,
# wherever the sinks crowd.
set tap_depth $::env(CLOCK_TAP_DEPTH)
set column_depth $::env(CLOCK_COLUMN_DEPTH)
set tree [bisect_to_depth $leaves $tap_depth]
proc flatten {node depth} {
  if {$depth == 0} { return [list $node] }
  concat [flatten [lindex $node 0] [expr {$depth - 1}]] [flatten [lindex $node 1] [expr {$depth - 1}]]
}
proc node_items {node depth} {
  concat {*}[flatten $node $depth]
}

proc build_column {net node} {
  set below [expr {$::tap_depth - $::column_depth}]
  # A group of gate copies alone needs no column driver: the copies hang on the net into it.
  if {$below == 0 && $::leaf_inverting} {
    set copies_only 1
    foreach item $node {
      if {[[[lindex $item 3] getMTerm] getName] ne "CLK"} { set copies_only 0 }
    }
    if {$copies_only} {
      foreach item $node { [lindex $item 3] connect $net }
      return
    }
  }
  set column [tree_cell clkinv_16 column $net {*}[centroid [node_items $node $below]]]
  set column_net [[$column findITerm Y] getNet]
  # A column at the depth of the taps drives its leaves itself.
  # With inverting leaves the net into the column has the polarity of the sinks, and the
  # clock gate copies hang on it beside the column.
  if {$below == 0} {
    foreach item $node {
      set iterm [lindex $item 3]
      if {$::leaf_inverting && [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $net
      } else {
        $iterm connect $column_net
      }
    }
    return
  }
  foreach group [flatten $node $below] {
    set tap [tree_cell $::tap_master tap $column_net {*}[centroid $group]]
    set tap_net [[$tap getFirstOutput] getNet]
    foreach item $group { [lindex $item 3] connect $tap_net }
  }
}
# Each branch stage descends CLOCK_BRANCH_STEPS bisection levels at once: a stage of one step
# puts an inverter for each of two children at the branch point, a stage of two steps one
# for each of four grandchildren, which saves a stage for a heavier load.
# The point of a node: a column group stands at the centre of its leaves, and a node above
# at the centre of the box around its two children's points, so that the way from a branch
# point to its farthest column is as short as the way to its nearest.
proc node_point {node depth} {
  if {$depth >= $::column_depth} {
    return [centroid [node_items $node [expr {$::tap_depth - $depth}]]]
  }
  lassign [node_point [lindex $node 0] [expr {$depth + 1}]] x0 y0
  lassign [node_point [lindex $node 1] [expr {$depth + 1}]] x1 y1
  list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

proc build_branch {net node depth x y stages} {
  if {$depth == $::column_depth} {
    build_column $net $node
    return
  }
  set steps [lindex $stages 0]
  set stage [expr {[llength $::branch_stages] - [llength $stages]}]
  foreach child [flatten $node $steps] {
    set cell [tree_cell [lindex $::branch_masters $stage] branch $net $x $y]
    lassign [node_point $child [expr {$depth + $steps}]] child_x child_y
    build_branch [[$cell findITerm Y] getNet] $child [expr {$depth + $steps}] $child_x $child_y \
      [lrange $stages 1 end]
  }
}
if {[info exists ::env(CLOCK_BRANCH_STEPS)] && $::env(CLOCK_BRANCH_STEPS) ne ""} {
  set branch_stages $::env(CLOCK_BRANCH_STEPS)
} else {
  set branch_stages [lrepeat $column_depth 1]
}
# The inverter of each branch stage, clkinv_16 unless CLOCK_BRANCH_MASTERS names them: a
# stage whose children are many gives its net a heavy load of inputs.
if {[info exists ::env(CLOCK_BRANCH_MASTERS)] && $::env(CLOCK_BRANCH_MASTERS) ne ""} {
  set branch_masters $::env(CLOCK_BRANCH_MASTERS)
} else {
  set branch_masters [lrepeat [llength $branch_stages] clkinv_16]
}
if {[llength $branch_masters] != [llength $branch_stages]} {
  error "CLOCK_BRANCH_MASTERS ($branch_masters) needs one master for each of the stages ($branch_stages)"
}
if {[tcl::mathop::+ {*}$branch_stages] != $column_depth} {
  error "CLOCK_BRANCH_STEPS ($branch_stages) does not add up to CLOCK_COLUMN_DEPTH ($column_depth)"
}

# Polarity: the root run, the branch levels and the column driver are inverters, and so are
# the leaves where CLOCK_LEAF_MASTER is an inverter; the taps are buffers for an even count
# of these and inverters for an odd one.
set tap_master [expr {(2 + [llength $branch_stages] + 1 + $leaf_inverting) % 2 ? "clkinv_16" : "clkbuf_16"}]
if {$column_depth == $tap_depth && (2 + [llength $branch_stages] + 1 + $leaf_inverting) % 2} {
  error "a tree without taps needs an even count of inversions above the sinks"
}

# ROOT RUN
# Two inverters carry the clock from the multiplexer along mid-height to the centre of all
# leaves, one beside the multiplexer and one halfway.
lassign [node_point $tree 0] centre_x centre_y
set start_x [expr {[[$root_inst getBBox] xMax] + 5 * $dbu}]
set trunk_y [expr {([$core yMin] + [$core yMax]) / 2}]
set first [tree_cell clkinv_16 root $root_net $start_x $trunk_y]
set second [tree_cell clkinv_16 root [[$first findITerm Y] getNet] [expr {($start_x + $centre_x) / 2}] $trunk_y]
build_branch [[$second findITerm Y] getNet] $tree 0 $centre_x $trunk_y $branch_stages
global_connect

# SPACING RULE
# The nets above the taps get twice the spacing of met3 and met4. They keep the plain width,
# since their stages are set by capacitance: at twice the width the branches into the second
# level reached 0.54 ns at ss, over the SDC's 0.5.
set ndr_width [expr {[info exists ::env(CLOCK_NDR_WIDTH)] ? $::env(CLOCK_NDR_WIDTH) : 1}]
if {$ndr_width == 1} {
  create_ndr -name clock_trunk -spacing {met3 *2 met4 *2}
} else {
  create_ndr -name clock_trunk -spacing {met3 *2 met4 *2} -width [list met3 *$ndr_width met4 *$ndr_width]
}
set_dont_touch [$root_net getName]
foreach cell $tree_cells {
  set_dont_touch [$cell getName]
  set net [[$cell getFirstOutput] getNet]
  if {![string match clk_dsp_leaf_* [$cell getName]] && ![string match clk_dsp_tap_* [$cell getName]] \
    && ![string match clk_dsp_gate_* [$cell getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
foreach net $tree_nets {
  if {[string match clk_dsp_* [$net getName]]} { set_dont_touch [$net getName] }
}

# BUILDER NETS
# The builder makes only the ring clock's tree. The flow reads CTS_ARGS after this hook, so
# the list is added to it here.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [[[$block findBTerm clk_ring] getNet] getName]]]
puts "Clock tree: [llength $sinks] sinks, [llength $leaves] leaves, $tree_count tree cells"
