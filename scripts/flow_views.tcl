set view $::env(VIEW)
set design gesso_tcc

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

# ABSTRACT
# Every layer that the block uses is blocked over the whole outline, so the top routes
# nothing across it and reaches the pins at the edges only.
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
  puts "DONE abstract"
  exit
}

# NETLIST
# Fill, tap and decap cells have no signal pin and are left out. The antenna diodes stay,
# because the extracted nets end on their pins.
if {$view eq "netlist"} {
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal [lsearch -exact [lmap term [$master getMTerms] { $term getSigType }] SIGNAL]
    if {$signal < 0 && [$master getName] ni $physical} { lappend physical [$master getName] }
  }
  write_verilog -remove_cells $physical $::env(VIEW_FILE)
  puts "DONE netlist, without [join [lsort $physical] {, }]"
  exit
}

# PARASITICS
# The slow corner takes the kit's maximum RC rules and the fast corner its minimum ones.
# The rules carry no via resistance, so each cut layer gets the kit's value in ohms.
set corner $::env(VIEW_CORNER)
if {$view eq "parasitics"} {
  set rules [dict get {ss max ff min} $corner]
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $::env(VIEW_FILE)
  puts "DONE parasitics $corner"
  exit
}

# LIBRARIES
# One corner a session: with several corners loaded, a model can take the slow corner's
# clock-to-output for the fast one.
set cell_lib [dict get {ss sky130_fd_sc_hd__ss_100C_1v60 ff sky130_fd_sc_hd__ff_n40C_1v95} $corner]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$cell_lib.lib
read_liberty $::env(GESSO_BUILD)/runtime/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_spef $::env(DESIGN_SPEF)

# FLAT CONSTRAINTS
# The clock ports lose their driving cell. A timing model counts that cell into every arc
# of its clock, and the top drives the clock pins with its own tree.
set mode $::env(VIEW_MODE)
if {$view eq "constraints"} {
  set ::clock_tree_built 1
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set kept {}
    foreach port [get_ports [lindex $args end]] {
      if {[get_full_name $port] ni $clock_ports} { lappend kept $port }
    }
    if {[llength $kept]} { sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept }
  }
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $::env(VIEW_FILE)
  puts "DONE constraints $mode"
  exit
}

# TIMING MODEL
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name ${design}_${mode}_${corner} -cell_name $design $::env(VIEW_FILE)
puts "DONE timing $mode $corner"
