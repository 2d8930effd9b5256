set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN REPLACEMENT
# Every flip-flop becomes the scan flip-flop of the same kind and size, under the same name.
# The clock multiplexer enables stay plain, since they are no part of any chain. Until the
# chains are stitched, each scan input holds the flip-flop's own output.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(df\w+)$} $master -> kind]} continue
  if {[string match u_clkmux_* $name]} continue
  set scan_master [$db findMaster sky130_fd_sc_hd__s$kind]
  if {$scan_master eq "NULL"} { error "no scan flip-flop for $name ($master)" }

  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections { [$scan findITerm $pin] connect $net }
  [$scan findITerm SCE] connect $scan_enable
  set output [[$scan findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan]
    [$scan findITerm Q] connect $output
  }
  [$scan findITerm SCD] connect $output
  incr swapped
}
puts "Scan replacement: $swapped flip-flops"
