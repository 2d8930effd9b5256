# Rows are cut at the SRAM halos, and every row piece gets taps at most 14 um from any cell.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $::env(FLOOR_SRAM_HALO) -halo_width_y $::env(FLOOR_SRAM_HALO)
