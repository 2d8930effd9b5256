# deliberate test bug: the kick_valid net loses its wires, u_est/u_snap0 is turned by 180 degrees and the driver of kick_valid loses its VPWR
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

# UNROUTED NET
set net [$block findNet kick_valid]
odb::dbWire_destroy [$net getWire]

# SRAM TURNED IN PLACE
# A half turn keeps the footprint, so only the orientation is wrong.
set macro [$block findInst {u_est\/u_snap0\/u_macro}]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setOrient R180
$macro setLocation $x $y
$macro setPlacementStatus FIRM

# DRIVER OFF ITS SUPPLY
foreach term [$net getITerms] {
  if {[$term isOutputSignal]} { set driver [$term getInst] }
}
# The driver is a port buffer, which the flow holds against repair.
$driver setDoNotTouch 0
[$driver findITerm VPWR] disconnect

puts "route fault: kick_valid unrouted, [$macro getName] [$macro getOrient], VPWR of [$driver getName] disconnected"
write_db $::env(FAULT_DB)
