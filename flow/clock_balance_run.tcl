# CLOCK BALANCE SESSION
# Run by flow/cts_repair.tcl on the database that it has just written, with the flow's
# placement parasitics, and by flow/clock_eco.tcl on the routed database with its
# extraction: one corner (the slow Liberty of SLOW_LIB_FILES) and the constraints of the
# built tree. It writes the changes that clock_balance.tcl finds, one a line, for the flow
# to make again on its own database.
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(BALANCE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set ::sta_recovery_removal_checks_enabled 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(BALANCE_SPEF)]} {
  read_spef $::env(BALANCE_SPEF)
  set ::balance_pad_prefix $::env(BALANCE_PAD_PREFIX)
} else {
  estimate_parasitics -placement
}
source [file join [file dirname [file normalize [info script]]] clock_balance.tcl]
set root [[ord::get_db_block] findInst u_clkmux_scan/u_join]
if {[info exists ::env(CLOCK_TRIM_WINDOW)]} { balance_trim $root $::env(CLOCK_TRIM_WINDOW) }
balance_tree $root $::env(CLOCK_BALANCE_GUARD) $::env(CLOCK_BALANCE_WINDOW)
balance_write_changes $::env(BALANCE_CHANGES)
puts "Clock balance: [llength $::balance_changes] changes written to $::env(BALANCE_CHANGES)"
