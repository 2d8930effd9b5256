# LIBRARIES AND LAYOUT
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib $::env(GESSO_BUILD)/runtime/sky130_sram_1kbyte_1rw1r_32x256_8.lib
define_corners ss tt ff
read_liberty -corner ss $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ss $sram_lib
read_liberty -corner tt $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty -corner tt $sram_lib
read_liberty -corner ff $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner ff $sram_lib
read_db $::env(DESIGN_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# A sign-off run's parasitics, one extraction for each corner, take the place of the flow's
# single one: the flow reads the clock nets up to a quarter faster than the sign-off
# extraction at ss, which judges the limits.
proc parasitics {} {
  if {[info exists ::env(SIGNOFF_SPEF_DIR)] && $::env(SIGNOFF_SPEF_DIR) ne ""} {
    foreach {corner file} {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95} {
      read_spef -corner $corner $::env(SIGNOFF_SPEF_DIR)/$file.spef
    }
  } elseif {[info exists ::env(DESIGN_SPEF)] && $::env(DESIGN_SPEF) ne ""} {
    foreach corner {ss tt ff} { read_spef -corner $corner $::env(DESIGN_SPEF) }
  } else {
    estimate_parasitics -placement
  }
}

# ARRIVALS
# Rising-edge arrival at a pin, midway between early and late, without the derates that the
# mode constraints carry. Each corner is read from the report of the arrival.
proc rise_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

# SINKS
# Every register and SRAM clock pin behind the scan multiplexer. The select flip-flops of
# both multiplexers sit on the pin clocks ahead of it and are left out, and so are the
# clock gates, which are no sinks.
proc dsp_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {[string match u_clkmux_* $name]} continue
    if {[string match *dlclkp* [get_property $inst ref_name]]} continue
    lappend sinks $pin
  }
  return $sinks
}

# MODE
# One mode a session, since constraints read later add to those read before.
set mode $::env(MODE)
set clock [dict get {func_a clk_a func_b clk_b shift clk_scan} $mode]
set ::clock_tree_built 1
set ::sta_recovery_removal_checks_enabled 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
parasitics

# SLACK
# Setup at ss and hold at ff, with the derates of the mode.
puts [format "SLACK %-6s setup ss wns %.3f tns %.3f  hold ff wns %.3f tns %.3f" $mode \
  [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss] \
  [sta::worst_slack -min -scene ff] [sta::total_negative_slack -min -scene ff]]

# The clock figures are taken without derates.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# INSERTION AND SKEW
set sinks [dsp_sinks $clock]
# LIMITS
# The specification holds clk_dsp to 4.0 ns of insertion from the pin and 0.6 ns of skew at
# the slow corner in each mode.
set insertion_limit 4.0
set skew_limit 0.6
set failed 0
if {[llength $sinks] == 0} {
  puts "CHECK $mode no clock sinks found: FAIL"
  exit 1
}
foreach corner {ss tt ff} {
  set values {}
  set macro_values {}
  set latest ""
  set earliest ""
  foreach pin $sinks {
    set arrival [rise_arrival $pin $clock $corner]
    if {$arrival eq ""} continue
    lappend values $arrival
    if {[string match sky130_sram_* [get_property [$pin instance] ref_name]]} { lappend macro_values $arrival }
    if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival [get_full_name $pin]] }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival [get_full_name $pin]] }
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "CLOCK %-6s %-2s %-8s sinks %5d  insertion %.3f ns  earliest %.3f  mean %.3f  skew %.3f ns" \
    $mode $corner $clock [llength $values] $high $low $mean [expr {$high - $low}]]
  if {[llength $macro_values]} {
    puts [format "SRAM  %-6s %-2s pins %d  %.3f to %.3f ns" $mode $corner [llength $macro_values] \
      [tcl::mathfunc::min {*}$macro_values] [tcl::mathfunc::max {*}$macro_values]]
  }
  puts "  latest   [lindex $latest 1]"
  puts "  earliest [lindex $earliest 1]"
  if {$corner eq "ss"} {
    foreach {figure value limit} [list insertion $high $insertion_limit skew [expr {$high - $low}] $skew_limit] {
      set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
      if {$verdict eq "FAIL"} { set failed 1 }
      puts [format "CHECK %-6s ss %-9s %.3f ns, at most %.1f: %s" $mode $figure $value $limit $verdict]
    }
  }
}
exit $failed
