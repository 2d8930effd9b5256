# The ECO must find in this netlist what the layout added to the base netlist, or it takes
# those cells for changes: without the chains it rewired 7,286 register inputs, and without
# the tree's gate copies it removed 1,527 cells.
set flow_dir [file dirname [file normalize [info script]]]
read_lef $::env(ECO_TECH_LEF)
read_lef $::env(ECO_CELL_LEF)
read_lef $::env(ECO_SRAM_LEF)
foreach lib $::env(ECO_LIBS) { read_liberty $lib }
read_verilog $::env(ECO_NEW_NETLIST)
link_design $::env(ECO_TOP)
set db [ord::get_db]
set block [ord::get_db_block]
proc clean {name} { string map {\\ {}} $name }

# Clock nets before the copy
set clock_before [dict create]
foreach inst [$block getInsts] {
  set clk [$inst findITerm CLK]
  if {$clk ne "NULL"} { dict set clock_before [clean [$inst getName]] [$clk getNet] }
}

source [file join $flow_dir scan_swap.tcl]

# Chain order of the base
set renames [dict create]
set inserts [dict create]
set f [open $::env(ECO_CHAIN_CHANGES)]
while {[gets $f line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  lassign [split $line \t] kind first second
  switch -- $kind {
    rename { dict set renames $first $second }
    after { dict lappend inserts $first $second }
    default { error "unknown chain change '$line'" }
  }
}
close $f
set chains [dict create]
set f [open $::env(ECO_BASE_CHAINS)]
gets $f
while {[gets $f line] >= 0} {
  lassign [split $line \t] chain position flop
  if {[dict exists $renames $flop]} { set flop [dict get $renames $flop] }
  dict lappend chains $chain $flop
  if {[dict exists $inserts $flop]} { foreach new [dict get $inserts $flop] { dict lappend chains $chain $new } }
}
close $f

# Stitch
set record [open $::env(ECO_TARGET_CHAINS) w]
puts $record "chain\tposition\tflop"
set stitched 0
dict for {chain names} $chains {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block "scan_in\[$chain\]"]; $input connect $net }
  set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] scan_in_buffer_$chain]
  set buffered [odb::dbNet_create $block scan_in_buffer_${chain}_out]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  set net $buffered
  set position 0
  foreach name $names {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} { error "chain $chain: the new netlist has no register $name" }
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [[$flop findITerm Q] getNet]
    puts $record "$chain\t$position\t$name"
    incr position
    incr stitched
  }
  # The output was tied low until now; its tie cell goes with the old net.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  $output disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  $output connect $net
}
close $record
set loose 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SCD] getNet] eq [[$inst findITerm Q] getNet]} { puts "NOT IN A CHAIN [clean [$inst getName]]"; incr loose }
}
if {$loose} { error "$loose scan flip-flops are in no chain" }
puts "Scan: $stitched flip-flops in [dict size $chains] chains"
# The equivalence checks take this one as the placed netlist.
write_verilog $::env(ECO_SCAN_NETLIST)

# Clock network of the base
set rows {}
set f [open $::env(ECO_CLOCK_TRACE)]
while {[gets $f line] >= 0} { lappend rows [split $line \t] }
close $f
set sink_masters [dict create]
foreach row $rows { if {[lindex $row 0] eq "SINK"} { dict set sink_masters [lindex $row 1] [lindex $row 3] } }

# Gate copies
set copies 0
foreach row $rows {
  lassign $row kind net how name pin
  if {$kind ne "ROOT" || $how ne "pin" || [$block findInst $name] ne "NULL"} continue
  if {![regexp {^(.*/u_cell)_\d+$} $name -> original]} { error "the new netlist has no clock driver $name" }
  set gate [$block findInst $original]
  if {$gate eq "NULL"} { error "the new netlist has no clock gate $original for its copy $name" }
  set copy [odb::dbInst_create $block [$db findMaster [dict get $sink_masters $name]] $name]
  foreach p {GATE SCE} { [$copy findITerm $p] connect [[$gate findITerm $p] getNet] }
  incr copies
}
# Roots
set map [dict create]
foreach row $rows {
  lassign $row kind net how name pin
  if {$kind ne "ROOT"} continue
  if {$how eq "port"} {
    set target [[$block findBTerm $name] getNet]
  } else {
    set iterm [[$block findInst $name] findITerm $pin]
    set target [$iterm getNet]
    if {$target eq "NULL"} {
      set target [odb::dbNet_create $block ${name}_[string tolower $pin]]
      $iterm connect $target
    }
  }
  dict set map $net $target
}
# Buffers and inverters
set cells 0
foreach row $rows {
  lassign $row kind name master input output
  if {$kind ne "CELL"} continue
  if {[$block findInst $name] ne "NULL"} { error "the new netlist has a cell $name of the base layout's clock tree" }
  set net_name [expr {[$block findNet $output] eq "NULL" ? $output : "clock_copy_$output"}]
  dict set map $output [odb::dbNet_create $block $net_name]
}
foreach row $rows {
  lassign $row kind name master input output
  if {$kind ne "CELL"} continue
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  [$inst findITerm A] connect [dict get $map $input]
  [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] connect [dict get $map $output]
  incr cells
}
# Sinks
set placed [dict create]
set absent {}
foreach row $rows {
  lassign $row kind name pin master net
  if {$kind ne "SINK"} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { lappend absent $name; continue }
  dict set placed $name 1
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [dict get $map $net]
}
foreach name $absent {
  if {![dict exists $renames $name]} { error "the new netlist lacks the clock sink $name of the base layout" }
}
# A new register takes the clock net of the register ahead of it in its chain, in rounds,
# since that one may be new too.
set fresh {}
foreach inst [$block getInsts] {
  set name [clean [$inst getName]]
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] || [dict exists $placed $name]} continue
  set scan_data [[$inst findITerm SCD] getNet]
  set ahead ""
  foreach iterm [$scan_data getITerms] { if {[$iterm isOutputSignal]} { set ahead [$iterm getInst] } }
  if {$ahead eq ""} { error "$name has no register ahead of it in its chain" }
  if {[dict get $clock_before [clean [$ahead getName]]] ne [dict get $clock_before $name]} {
    error "$name and [clean [$ahead getName]], ahead of it in its chain, have other clocks"
  }
  lappend fresh [list $inst $ahead]
}
foreach round $fresh {
  foreach pair $fresh {
    lassign $pair inst ahead
    set iterm [$inst findITerm CLK]
    set net [[$ahead findITerm CLK] getNet]
    if {[$iterm getNet] ne $net} { $iterm disconnect; $iterm connect $net }
  }
}
foreach pair $fresh {
  puts "New register [clean [[lindex $pair 0] getName]] on [[[[lindex $pair 0] findITerm CLK] getNet] getName]"
}
puts "Clock network: $copies gate copies, $cells buffers and inverters, [dict size $placed] sinks, [llength $fresh] new registers"

write_verilog $::env(ECO_TARGET_NETLIST)
puts "DONE target netlist"
