# CLOCK TREE BALANCE
# The tree of clock_tree.tcl gives every sink the same number of stages, but its sub-trees
# differ in wire: a group in the dense centre spans a tenth of one at the west end, and the
# clock gate copies hang one inversion earlier than the leaves. Here each sub-tree with a
# sink earlier than a window before the latest sink gets a slower head cell or a delay cell
# in front of its head, level by level from the root down, as long as its own latest sink
# stays a guard before the latest of the whole tree. A sub-tree only ever gets slower, so
# the latest sink, and with it the insertion, stays where it was; padding only as far as
# the window leaves the routed tree room for the error of the placement parasitics.
#
# Head cells are swapped only where they drive sinks themselves. Each swap is timed on the
# sub-tree's sinks and the one that lifts the earliest sink furthest towards the floor,
# without passing the cap or the slew limit of its role, is kept. Arrivals come from the
# timing graph of the session, so the caller sets the constraints and parasitics first.

set ::balance_db [ord::get_db]

# A tree cell is one of the clk_dsp_* cells of clock_tree.tcl or a copy of a clock gate.
proc balance_is_tree {inst} {
  set master [[$inst getMaster] getName]
  if {[string match *sdlclkp* $master]} { return 1 }
  expr {[string match clk_dsp_* [$inst getName]] && [string match {sky130_fd_sc_hd__clk*} $master]}
}

# The tree below a cell: its child tree cells and the sink pins that it drives itself.
proc balance_walk {inst depth} {
  global balance_children balance_own_sinks balance_depth
  set balance_depth($inst) $depth
  set balance_children($inst) {}
  set balance_own_sinks($inst) {}
  set net [[$inst getFirstOutput] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set load [$iterm getInst]
    if {[balance_is_tree $load] && [[$iterm getMTerm] getName] in {A CLK}} {
      lappend balance_children($inst) $load
      balance_walk $load [expr {$depth + 1}]
    } else {
      lappend balance_own_sinks($inst) [sta::db_to_sta_pin $iterm]
    }
  }
}

proc balance_sinks {inst} {
  global balance_children balance_own_sinks
  set pins $balance_own_sinks($inst)
  foreach child $balance_children($inst) { lappend pins {*}[balance_sinks $child] }
  return $pins
}

proc balance_out_slew {inst} {
  set pin [sta::db_to_sta_pin [$inst getFirstOutput]]
  get_property $pin slew_max
}

# Masters from fast to slow for each kind of head cell, and the highest output slew at ss
# that each kind may have: 0.20 ns where a cell drives registers, which keeps their clock
# slew inside sign-off's 150 ps at tt, and 0.40 ns inside the tree (the SDC allows 0.5).
proc balance_ladder {inst} {
  set master [[$inst getMaster] getName]
  set drives_sinks [expr {[llength $::balance_own_sinks($inst)] > 0}]
  if {[string match *sdlclkp* $master]} {
    return [list {sdlclkp_4 sdlclkp_2 sdlclkp_1} 0.20]
  }
  if {[string match *clkinv* $master]} {
    return [list {clkinv_16 clkinv_8 clkinv_4 clkinv_2 clkinv_1} [expr {$drives_sinks ? 0.20 : 0.40}]]
  }
  if {$drives_sinks} {
    return [list {clkbuf_16 clkbuf_8 clkbuf_4 clkbuf_2 clkdlybuf4s18_2 clkdlybuf4s15_2 clkdlybuf4s25_2 clkdlybuf4s50_2} 0.20]
  }
  return [list {clkbuf_16 clkbuf_8 clkbuf_4 clkbuf_2 clkdlybuf4s18_2 clkdlybuf4s15_2 clkdlybuf4s25_2} 0.40]
}

proc balance_range {pins} {
  set earliest 1e9
  set latest -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  list $earliest $latest
}

# One cell: try the masters slower than its own and keep the one that brings the earliest
# sink of its sub-tree closest to the floor, while its latest sink stays under the cap. Of
# masters that do equally well the fastest is kept.
proc balance_cell {inst floor cap} {
  lassign [balance_ladder $inst] ladder slew_limit
  set pins [balance_sinks $inst]
  set original [$inst getMaster]
  set best $original
  lassign [balance_range $pins] earliest latest
  set best_score $earliest
  set own [lsearch $ladder [string map {sky130_fd_sc_hd__ {}} [$original getName]]]
  if {$own < 0} { return 0 }
  # Masters are swapped only where the cell drives sinks, whose loads sit close by; a
  # weaker cell on a long branch was up to 0.14 ns later after routing than the placement
  # parasitics had said, so branches get a delay cell in front instead.
  if {[llength $::balance_own_sinks($inst)] == 0} { set ladder [lrange $ladder 0 $own] }
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach name [lrange $ladder [expr {$own + 1}] end] {
    set master [$::balance_db findMaster sky130_fd_sc_hd__$name]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    lassign [balance_range $pins] earliest latest
    set score [expr {min($earliest, $floor)}]
    if {$latest <= $cap && $score > $best_score + 0.005 && [balance_out_slew $inst] <= $slew_limit} {
      set best $master
      set best_score $score
    }
  }
  $inst swapMaster $original
  $inst setDoNotTouch $touch
  set changed [expr {$best ne $original}]
  if {$changed} { balance_apply_swap [$inst getName] [string map {sky130_fd_sc_hd__ {}} [$best getName]] }
  # Where the slowest master still leaves the sub-tree early, a delay cell goes in front of
  # the head cell, since a weaker head would break the slew limit. The pads of one level
  # go in together once the level is decided.
  if {$best_score < $floor - 0.03} {
    set pad [balance_pad $inst $floor $cap $best_score]
    if {$pad ne ""} {
      lappend ::balance_level_pads [list [$inst getName] $pad]
      set changed 1
    }
  }
  return $changed
}

set ::balance_pads 0
set ::balance_changes {}
if {![info exists ::balance_pad_prefix]} { set ::balance_pad_prefix clk_dsp_pad }

# A delay cell of the given master in front of a cell's clock input, beside it.
proc balance_insert_pad {inst master_name name} {
  set block [ord::get_db_block]
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] in {A CLK}} { set input $iterm }
  }
  set net [$input getNet]
  set inst_touch [$inst isDoNotTouch]
  set net_touch [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set pad [odb::dbInst_create $block [$::balance_db findMaster sky130_fd_sc_hd__$master_name] $name]
  set pad_net [odb::dbNet_create $block ${name}_out]
  $pad_net setSigType CLOCK
  $input disconnect
  [$pad findITerm A] connect $net
  [$pad findITerm X] connect $pad_net
  $input connect $pad_net
  $pad setLocation {*}[$inst getLocation]
  $pad setPlacementStatus PLACED
  $inst setDoNotTouch $inst_touch
  $net setDoNotTouch $net_touch
  return $pad
}

proc balance_remove_pad {pad} {
  set pad_net [[$pad findITerm X] getNet]
  set net [[$pad findITerm A] getNet]
  set loads {}
  foreach iterm [$pad_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
  }
  set net_touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm $loads {
    set inst [$iterm getInst]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $touch
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
  $net setDoNotTouch $net_touch
}

# The delay that a pad of a master adds in front of a head of a master, measured once on the
# first head of each kind and kept: each insertion changes the timing graph, which the
# session then levels again, so trying every pad on every head would take an hour.
proc balance_pad_shift {inst master_name} {
  set key [list [[$inst getMaster] getName] $master_name]
  if {![info exists ::balance_shift($key)]} {
    set pins [balance_sinks $inst]
    lassign [balance_range $pins] earliest_before latest_before
    set pad [balance_insert_pad $inst $master_name clk_dsp_pad_trial]
    lassign [balance_range $pins] earliest latest
    set slew [balance_out_slew $pad]
    balance_remove_pad $pad
    set ::balance_shift($key) [list [expr {$latest - $latest_before}] $slew]
  }
  return $::balance_shift($key)
}

# The pad that brings the earliest sink closest to the floor while the latest stays under
# the cap, or none.
proc balance_pad {inst floor cap score} {
  lassign [balance_range [balance_sinks $inst]] earliest latest
  set best ""
  foreach master_name {clkbuf_2 clkdlybuf4s18_2 clkdlybuf4s15_2 clkdlybuf4s25_2 clkdlybuf4s50_2} {
    lassign [balance_pad_shift $inst $master_name] shift slew
    set try_score [expr {min($earliest + $shift, $floor)}]
    if {$latest + $shift <= $cap && $try_score > $score + 0.005 && $slew <= 0.40} {
      set best $master_name
      set score $try_score
    }
  }
  return $best
}

# CHANGES
# Each change is kept in order, so that a session of its own can find them (one corner
# loaded, which times the trials about ten times faster than the flow's two) and the flow
# can make them again on its own database.
proc balance_apply_swap {name master_name} {
  set inst [[ord::get_db_block] findInst $name]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [$::balance_db findMaster sky130_fd_sc_hd__$master_name]
  $inst setDoNotTouch $touch
  lappend ::balance_changes [list swap $name $master_name]
}

proc balance_apply_pad {name master_name} {
  set inst [[ord::get_db_block] findInst $name]
  set pad [balance_insert_pad $inst $master_name ${::balance_pad_prefix}_$::balance_pads]
  $pad setDoNotTouch 1
  [[$pad findITerm X] getNet] setDoNotTouch 1
  incr ::balance_pads
  lappend ::balance_changes [list pad $name $master_name]
}

proc balance_write_changes {path} {
  set file [open $path w]
  foreach change $::balance_changes { puts $file $change }
  close $file
}

proc balance_read_changes {path} {
  set file [open $path r]
  set count 0
  while {[gets $file line] >= 0} {
    lassign $line kind name master_name
    switch $kind {
      swap { balance_apply_swap $name $master_name }
      pad { balance_apply_pad $name $master_name }
      default { error "clock balance: unknown change '$line' in $path" }
    }
    incr count
  }
  close $file
  return $count
}

# The whole tree below the multiplexer: every sink should arrive within the window before
# the latest one, and no slowed sub-tree may come closer than the guard to the latest.
proc balance_tree {root_inst guard window} {
  global balance_depth
  array unset balance_depth
  set heads {}
  foreach iterm [[[$root_inst getFirstOutput] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [balance_is_tree [$iterm getInst]]} {
      lappend heads [$iterm getInst]
      balance_walk [$iterm getInst] 0
    }
  }
  set all_pins {}
  foreach head $heads { lappend all_pins {*}[balance_sinks $head] }
  set depths [lsort -integer -unique [lmap inst [array names balance_depth] { set balance_depth($inst) }]]
  lassign [balance_range $all_pins] earliest latest
  set floor [expr {$latest - $window}]
  set cap [expr {$latest - $guard}]
  puts [format "Clock balance: %d sinks, %.3f to %.3f ns, floor %.3f ns, cap %.3f ns" \
    [llength $all_pins] $earliest $latest $floor $cap]
  foreach depth $depths {
    set changed 0
    set cells 0
    set level {}
    foreach inst [array names balance_depth] {
      if {$balance_depth($inst) == $depth && ![string match clk_dsp_root_* [$inst getName]]} {
        lappend level [list [$inst getName] $inst]
      }
    }
    set ::balance_level_pads {}
    foreach pair [lsort -index 0 $level] {
      set inst [lindex $pair 1]
      incr cells
      if {[lindex [balance_range [balance_sinks $inst]] 0] >= $floor} continue
      incr changed [balance_cell $inst $floor $cap]
    }
    foreach pad $::balance_level_pads { balance_apply_pad {*}$pad }
    lassign [balance_range $all_pins] earliest latest
    puts [format "Clock balance: level %d, %d cells, %d slowed, sinks %.3f to %.3f ns" \
      $depth $cells $changed $earliest $latest]
  }
}

# TRIM
# The latest sinks set the insertion. A cell that drives sinks of its own and holds one of
# the latest among them gets a faster master where that brings the latest sink of its parent
# net, its siblings included, earlier; the balance then pads the rest to the new latest.
proc balance_trim {root_inst window} {
  global balance_depth
  array unset balance_depth
  set heads {}
  foreach iterm [[[$root_inst getFirstOutput] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [balance_is_tree [$iterm getInst]]} {
      lappend heads [$iterm getInst]
      balance_walk [$iterm getInst] 0
    }
  }
  set all_pins {}
  foreach head $heads { lappend all_pins {*}[balance_sinks $head] }
  lassign [balance_range $all_pins] earliest latest
  set limit [expr {$latest - $window}]
  set trimmed 0
  foreach inst [array names balance_depth] {
    if {[llength $::balance_own_sinks($inst)] == 0} continue
    lassign [balance_range [balance_sinks $inst]] first last
    if {$last < $limit} continue
    lassign [balance_ladder $inst] ladder slew_limit
    set original [$inst getMaster]
    set own [lsearch $ladder [string map {sky130_fd_sc_hd__ {}} [$original getName]]]
    if {$own <= 0} continue
    # The parent net's sinks: the siblings feel the larger input of a faster master.
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] in {A CLK}} { set input $iterm }
    }
    set pins {}
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      if {[info exists ::balance_own_sinks($load)]} { lappend pins {*}[balance_sinks $load] } else { lappend pins [sta::db_to_sta_pin $iterm] }
    }
    lassign [balance_range $pins] parent_first parent_last
    set best $original
    set best_last $parent_last
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach name [lreverse [lrange $ladder 0 [expr {$own - 1}]]] {
      set master [$::balance_db findMaster sky130_fd_sc_hd__$name]
      if {$master eq "NULL"} continue
      $inst swapMaster $master
      lassign [balance_range $pins] try_first try_last
      if {$try_last < $best_last - 0.005} {
        set best $master
        set best_last $try_last
      }
    }
    $inst swapMaster $original
    $inst setDoNotTouch $touch
    if {$best ne $original} {
      balance_apply_swap [$inst getName] [string map {sky130_fd_sc_hd__ {}} [$best getName]]
      incr trimmed
    }
  }
  lassign [balance_range $all_pins] earliest latest
  puts [format "Clock trim: %d cells faster, sinks %.3f to %.3f ns" $trimmed $earliest $latest]
}
