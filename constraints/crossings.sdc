# CLOCK CROSSINGS
# Every path between two pin clocks enters a two-stage synchronizer, or is a handshake word
# held stable while its request is synchronized (clk_ring and the data path), or a leg
# enable of a clock multiplexer (clk_a, clk_b and clk_scan). The bound of one clk_a period
# lets a held word settle before the second stage samples its request. Hold does not apply.
foreach launch {clk_a clk_b clk_ring clk_scan} {
  foreach capture {clk_a clk_b clk_ring clk_scan} {
    if {$launch eq $capture} continue
    set_max_delay -ignore_clock_latency 9.0 -from [get_clocks $launch] -to [get_clocks $capture] ;# asynchronous crossing, bounded as above
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture] ;# asynchronous crossing, no common edge for hold
  }
}
