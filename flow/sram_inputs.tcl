# SRAM INPUT BUFFERS
# The SRAM view is characterised for input transitions up to 0.04 ns only. Every switching
# input other than the clocks gets a buf_8 of its own just outside the halo in front of
# its pin, so that the pin sees a strong driver over a few microns of wire instead of the
# logic's own gate over up to 500 um. This runs after the clock tree, because buffers
# placed at placement were pushed up to 110 um from their pins by the tree's cells, and
# holding them there spoiled the tree. The buffers and their nets are kept from the
# repairs at global route, which would size them down or put hold buffers before the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set offset [expr {($::env(FLOOR_SRAM_HALO) + 3) * $dbu}]
set buffer_cell sky130_fd_sc_hd__buf_8

set buffers {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin_name [[$iterm getMTerm] getName]
    if {[string match clk* $pin_name]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue

    # Tied pins never switch
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {[string match *conb* [[[$driver getInst] getMaster] getName]]} continue

    # Nearest macro edge, then straight out from it
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set gaps [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $offset}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $offset}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $offset}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $offset}]]]
    lassign [lindex [lsort -integer -index 0 $gaps] 0] gap bx by

    set load [get_pins [$macro getName]/$pin_name]
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $load \
      -location [list [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]] \
      -buffer_name sram_input -net_name sram_input]
    set buffer_inst [$block findInst [get_full_name $buffer]]
    $buffer_inst setDoNotTouch 1
    [$iterm getNet] setDoNotTouch 1
    lappend buffers $buffer_inst
  }
}
puts "SRAM inputs: [llength $buffers] buffers at the pins"

# LEGALIZATION
# Only the new buffers move, each to the nearest free sites. Every other cell is held while
# they are legalized, since cells pushed aside near the columns left nets over the slew limit.
set new {}
foreach buffer $buffers { dict set new [$buffer getName] 1 }
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $new [$inst getName]]} continue
  $inst setPlacementStatus FIRM
  lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement
