# Clock network of the routed base layout, read by flow/eco_target.tcl
read_db $::env(BASE_DB)
set block [ord::get_db_block]
proc clean {name} { string map {\\ {}} $name }
set out [open $::env(CLOCK_TRACE) w]
set seen [dict create]

proc walk {net out} {
  upvar #0 seen seen
  while {![dict exists $seen [$net getName]]} {
    dict set seen [$net getName] 1
    set driver ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set driver $it } }
    if {$driver eq ""} {
      set ports [lmap b [$net getBTerms] { $b getName }]
      if {[llength $ports] != 1} { error "clock net [$net getName] has no driver and [llength $ports] ports" }
      puts $out "ROOT\t[clean [$net getName]]\tport\t[lindex $ports 0]"
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clkbuf|buf|clkdlybuf4s\d+|dlygate\w+|dlymetal\w+|clkinv|inv|clkinvlp)_\d+$} $master]} {
      set input [[$inst findITerm A] getNet]
      puts $out "CELL\t[clean [$inst getName]]\t$master\t[clean [$input getName]]\t[clean [$net getName]]"
      set net $input
    } else {
      puts $out "ROOT\t[clean [$net getName]]\tpin\t[clean [$inst getName]]\t[[$driver getMTerm] getName]"
      return
    }
  }
}

set sinks 0
foreach inst [$block getInsts] {
  foreach it [$inst getITerms] {
    if {!([[$it getMTerm] getName] in {CLK CLK_N clk0 clk1}) || ![$it isInputSignal]} continue
    set net [$it getNet]
    if {$net eq "NULL"} continue
    puts $out "SINK\t[clean [$inst getName]]\t[[$it getMTerm] getName]\t[[$inst getMaster] getName]\t[clean [$net getName]]"
    walk $net $out
    incr sinks
  }
}
close $out
puts "DONE clock network of the base: $sinks sinks, [dict size $seen] nets"
