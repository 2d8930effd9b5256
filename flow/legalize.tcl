# TIE CELL PADDING
# A conb_1 that abuts some cells (o21ai_0, and3_1) breaks npc.2, so it keeps one site free
# on each side at every legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# SLICES
# The slices have done their work once the design is placed. Their regions are removed
# before the tree and the repairs add cells, since the legalizer keeps every cell that is
# not a member out of a region: new buffers were pushed out of all slices to the edge of
# the centre, up to 1.5 mm from the nets that they serve.
foreach region [[ord::get_db_block] getRegions] {
  foreach inst [$region getRegionInsts] { $region removeInst $inst }
  odb::dbRegion_destroy $region
}
