# SETUP REPAIR
# Setup only, since hold waits for the clock tree. The tool's price of area against period
# stands in its own settings, where given.
estimate_parasitics -placement
if {[info exists ::env(PLACE_REPAIR_SETTINGS)]} { source $::env(PLACE_REPAIR_SETTINGS) }
repair_timing -setup -verbose
