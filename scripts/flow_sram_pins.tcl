# LIBRARIES AND LAYOUT
set corner $::env(CORNER)
set cell_lib [dict get {
  ss sky130_fd_sc_hd__ss_100C_1v60.lib
  tt sky130_fd_sc_hd__tt_025C_1v80.lib
  ff sky130_fd_sc_hd__ff_n40C_1v95.lib
} $corner]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$cell_lib
read_liberty $::env(GESSO_BUILD)/runtime/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_db $::env(DESIGN_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# MODE
set ::clock_tree_built 1
read_sdc constraints/func_a.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(DESIGN_SPEF)] && $::env(DESIGN_SPEF) ne ""} {
  read_spef $::env(DESIGN_SPEF)
} else {
  estimate_parasitics -placement
}

# PIN GROUPS
# The characterised input transitions of the SRAM view end at 0.04 ns.
set characterised 0.04
set groups {clk0 clk1 csb0 csb1 web0 wmask0 addr0 addr1 din0}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach group $groups {
  set worst 0
  set worst_pin ""
  set outside 0
  set count 0
  set far 0
  set shared 0
  foreach pin [get_pins -hierarchical */u_macro/$group*] {
    set name [get_full_name $pin]
    if {![regexp "/${group}(\\\[\[0-9\]+\\\])?\$" $name]} continue
    set slew [get_property $pin slew_max]
    incr count

    # Drivers over 50 um away, and nets that reach more than one SRAM
    set iterm [$block findITerm $name]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [$iterm getAvgXY] ok sx sy
      lassign [$driver getAvgXY] ok dx dy
      if {abs($sx - $dx) + abs($sy - $dy) > 50 * $dbu} { incr far }
    }
    set macros 0
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} { incr macros }
    }
    if {$macros > 1} { incr shared }
    if {$slew > $characterised} { incr outside }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
  }
  if {$worst_pin eq ""} {
    puts "GROUP $group no pins found"
    continue
  }

  # Driver of the worst pin, its distance and the net's fanout
  set pin [get_pins $worst_pin]
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  set driver_cell [get_property [$driver instance] ref_name]
  set sink [$block findITerm $worst_pin]
  set source [$block findITerm [get_full_name $driver]]
  set distance 0
  if {$sink ne "NULL" && $source ne "NULL"} {
    lassign [$sink getAvgXY] ok sx sy
    lassign [$source getAvgXY] ok dx dy
    set distance [expr {(abs($sx - $dx) + abs($sy - $dy)) / double($dbu)}]
  }
  set fanout [expr {[llength [get_pins -of_objects $net]] - 1}]
  puts [format "GROUP %-6s %s pins %3d outside %3d worst %.3f ns at %s driver %s fanout %d distance %.0f um" \
    $group $corner $count $outside $worst $worst_pin $driver_cell $fanout $distance]
  puts [format "CAUSE %-6s %s driver over 50 um away %3d, net shared by SRAMs %3d" $group $corner $far $shared]
}
