# PORT BUFFERS
# Every port that switches gets a buffer beside its pin, once the slices are gone. Before
# that a port buffer joined no slice and was pushed out of its pickup slice, and repair
# left some ports with none.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# Repair at global route later took two of them out again on one layout (dig_p1_a_i[8],
# rst_ring_n), so the buffers and the nets at the pins are held.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sky130_fd_sc_hd__buf_4 [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      $net setDoNotTouch 1
    }
  }
}
