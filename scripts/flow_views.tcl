set view $::env(VIEW)
set design gesso_tcc

# ABSTRACT
if {$view eq "abstract"} {
  read_db $::env(DESIGN_DB)
  write_abstract_lef $::env(VIEW_FILE)
  puts "DONE abstract"
  exit
}

# LIBRARIES AND LAYOUT
# One corner a session: with several corners loaded, a model can take the slow corner's
# clock-to-output for the fast one.
set corner $::env(VIEW_CORNER)
set cell_lib [dict get {ss sky130_fd_sc_hd__ss_100C_1v60 ff sky130_fd_sc_hd__ff_n40C_1v95} $corner]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$cell_lib.lib
read_liberty $::env(GESSO_BUILD)/runtime/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_db $::env(DESIGN_DB)
read_spef $::env(DESIGN_SPEF)

# CONSTRAINTS
# The flat constraints keep the driving cells of the inputs. The timing model is written
# without them, because the model would count the driver into every arc from an input.
set mode $::env(VIEW_MODE)
set ::clock_tree_built 1
if {$view eq "timing"} {
  rename set_driving_cell ""
  proc set_driving_cell {args} {}
}
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

if {$view eq "constraints"} {
  write_sdc -no_timestamp $::env(VIEW_FILE)
  puts "DONE constraints $mode"
  exit
}

# TIMING MODEL
write_timing_model -library_name ${design}_${mode}_${corner} -cell_name $design $::env(VIEW_FILE)
puts "DONE timing $mode $corner"
