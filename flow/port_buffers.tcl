# PORT BUFFERS
# Every port that switches gets a buffer beside its pin, once the slices are gone. Before
# that a port buffer joined no slice and was pushed out of its pickup slice, and repair
# left some ports with none.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
