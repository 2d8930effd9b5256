# CLOCK TREE
# laypnr's tree builder spends skew on setup slack unless -max_skew bounds it. The bound is
# 0.1 ns inside the 0.6 ns target, for the SRAM clock pins and routing. -no_tree_balance
# stops it delaying whole taps to spare hold buffers, which costs insertion.
export CTS_TOOL_ARGS = -max_skew 0.5 -no_tree_balance

# PLACEMENT
# Settings of laypnr's own that the setup repair at placement reads.
export PLACE_REPAIR_SETTINGS = $(CURDIR)/tools/place_repair.tcl
