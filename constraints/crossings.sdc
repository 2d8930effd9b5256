# CLOCK CROSSINGS
# Every path between two pin clocks enters a two-stage synchronizer, or is an answer word
# held stable while its acknowledge is synchronized (the data path to clk_ring), or a leg
# enable of a clock multiplexer (clk_a, clk_b and clk_scan). The request words into the
# data path have synchronizers of their own and are loaded a clk_ring cycle before their
# request rises. The bound of one clk_a period keeps each request word ahead of its request
# and lets an answer word settle before the second stage samples its acknowledge. Hold does
# not apply.
foreach launch {clk_a clk_b clk_ring clk_scan} {
  foreach capture {clk_a clk_b clk_ring clk_scan} {
    if {$launch eq $capture} continue
    set_max_delay -ignore_clock_latency 9.0 -from [get_clocks $launch] -to [get_clocks $capture] ;# asynchronous crossing, bounded as above
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture] ;# asynchronous crossing, no common edge for hold
  }
}
