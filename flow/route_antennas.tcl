# ANTENNAS
# The flow's own repair meets the rule with no margin. Diodes are added until every net
# meets it with 30% to spare, for the antenna area that the SRAM view only estimates.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
