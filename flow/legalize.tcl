# TIE CELL PADDING
# A conb_1 that abuts some cells (o21ai_0, and3_1) breaks npc.2, so it keeps one site free
# on each side at every legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# SLICES
# The tree and the repairs add cells that belong to no slice, and the legalizer would push
# every one of them out of the slice that it stands in. Each legalization of the stage
# therefore takes the slice members anew first.
set ::slices_script [file join [file dirname [file normalize [info script]]] slices.tcl]
if {[info commands detailed_placement_unheld] eq ""} {
  rename detailed_placement detailed_placement_unheld
  proc detailed_placement {args} {
    source $::slices_script
    detailed_placement_unheld {*}$args
  }
}
