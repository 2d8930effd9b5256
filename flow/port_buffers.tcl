# PORT BUFFERS
# Every port that switches gets a buffer beside its pin, once the slices are gone. Before
# that a port buffer joined no slice and was pushed out of its pickup slice, and repair
# left some ports with none.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# A port that placement repair had already given a buffer (rebuffer*, load_slew*) gets none
# here, and repair after the tree then took that buffer out on one layout (dig_p1_a_i[8],
# rst_ring_n). Every buffer at a pin, and the net from the pin, is therefore held.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match {sky130_fd_sc_hd__*buf_*} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      $net setDoNotTouch 1
    }
  }
}
