# CONSTRAINTS OF THE BUILT TREE
# Port budgets count from the mean clock arrival at the registers, which exists only once the
# tree is built, so the constraints are read again here.
set ::clock_tree_built 1
# Reset removal is timed as sign-off times it, so that repair sees the reset tree too.
set ::sta_recovery_removal_checks_enabled 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
