# ANTENNAS
# The flow's own repair meets the rule with no margin, and nets into the SRAMs then broke
# it in the GDS. Diodes are added until every net meets it with 30% to spare.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
