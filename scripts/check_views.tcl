set part $::env(VIEW_CHECK)
set views $::env(VIEWS)
set out $::env(VIEW_CHECK_OUT)
set design gesso_tcc
set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram sky130_sram_1kbyte_1rw1r_32x256_8

proc microns {value} {
  format %.3f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc box {shape} {
  list [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]
}

# ABSTRACT
# The block's LEF over the kit's technology LEF, as the top reads it. Python judges the
# size, pin edges and layers, and the obstructions.
if {$part eq "lef"} {
  read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
  read_lef -library $platform/lef/sky130_fd_sc_hd_merged.lef
  read_lef -library $views/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    puts "MISSING macro $design"
    exit 1
  }
  set output [open $out w]
  puts $output "SIZE [microns [$master getWidth]] [microns [$master getHeight]]"
  foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
      foreach shape [$pin getGeometry] {
        set layer [expr {[$shape getTechLayer] eq "NULL" ? "none" : [[$shape getTechLayer] getName]}]
        puts $output "PIN [$term getName] [$term getSigType] [$term getIoType] $layer [box $shape]"
      }
    }
  }
  foreach shape [$master getObstructions] {
    set layer [expr {[$shape getTechLayer] eq "NULL" ? "none" : [[$shape getTechLayer] getName]}]
    puts $output "OBS $layer [box $shape]"
  }
  close $output
  puts "DONE lef"
  exit
}

# LIBRARIES
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set cell_lib [dict get {ss sky130_fd_sc_hd__ss_100C_1v60 ff sky130_fd_sc_hd__ff_n40C_1v95} $corner]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$cell_lib.lib

# Worst setup and hold check of every data port, each as a JSON report and as a line with
# the slack in seconds, whose digits the report rounds.
proc port_report {file side direction port} {
  report_checks $direction $port -path_delay $side -format json >> $file
  set output [open $file.slack a]
  foreach end [find_timing_paths $direction $port -path_delay $side] {
    puts $output "SLACK $side [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] [$end slack]"
  }
  close $output
}

proc port_reports {file} {
  file delete $file $file.slack
  foreach port [all_inputs -no_clocks] {
    foreach side {max min} { port_report $file $side -from $port }
  }
  foreach port [all_outputs] {
    foreach side {max min} { port_report $file $side -to $port }
  }
}

# FLAT TIMING
# The routed netlist with the parasitics of the corner and the flat constraints alone. The
# clock arrival at each reference pin of the port budgets goes out as well, since the
# model's session must place the same budgets against its clock pin.
if {$part eq "flat"} {
  read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
  read_lef -library $platform/lef/sky130_fd_sc_hd_merged.lef
  read_lef -library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram.lef
  read_liberty $::env(SRAM_LIB)
  read_verilog $views/$design.v
  link_design $design
  read_spef $views/${design}_$corner.spef
  read_sdc $views/${design}_$mode.sdc

  set constraints [open $views/${design}_$mode.sdc]
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [read $constraints]]]
  close $constraints
  set output [open $out.arrivals w]
  foreach reference $references {
    regexp {\{([^\}]*)\}} $reference whole name
    set pin [get_pins $name]
    puts $output "REFERENCE $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
  }
  close $output

  port_reports $out
  puts "DONE flat $mode $corner"
  exit
}

# MODEL TIMING
# The timing model as a black box under a top that wires each of its pins to a port of
# the same name, with the port budgets and clocks of the mode. The abstract gives the
# block its place in the layout database.
if {$part eq "model"} {
  read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
  read_lef -library $platform/lef/sky130_fd_sc_hd_merged.lef
  read_lef -library $views/$design.lef
  read_liberty $views/${design}_${mode}_$corner.lib
  set widths [dict create]
  set directions [dict create]
  foreach pin [get_lib_pins -of_objects [get_lib_cells */$design]] {
    set name [get_name $pin]
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name whole name bit
    dict set directions $name [get_property $pin direction]
    if {![dict exists $widths $name] || [dict get $widths $name] < $bit + 1} { dict set widths $name [expr {$bit + 1}] }
  }
  set declarations {}
  set connections {}
  dict for {name width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend declarations "[dict get $directions $name] $range$name;"
    lappend connections ".$name\($name\)"
  }
  set top [open $out.top.v w]
  puts $top "module ${design}_top ([join [dict keys $widths] {, }]);"
  puts $top "  [join $declarations "\n  "]"
  puts $top "  $design u_block ([join $connections {, }]);"
  puts $top "endmodule"
  close $top
  read_verilog $out.top.v
  link_design ${design}_top
  read_sdc $::env(VIEW_BUDGETS)

  port_reports $out
  puts "DONE model $mode $corner"
  exit
}

puts "unknown part $part"
exit 1
